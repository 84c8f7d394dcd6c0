Integration notes
=================

Lundy-ALU is placed in the GPU top level as one hard macro in each shader
core, between the scheduler to the north and the load and texture unit to
the south. These notes give what the GPU top level needs to place the macro,
power it, time its ports and drive its resets and scan. The bundle encoding
and the execution rules are in :doc:`spec`, and the ports and registers in
:doc:`interface`.

The figures are those of one build, described in ``runs/top-13-reset.rst``.
The tile was rebuilt from the committed files in an empty build folder
(flow of ``00c4462``) and passes sign-off after its leakage recovery. The
top's figures are from its twelfth pass, which built the top from synthesis
in the same folder, on the RTL of ``48f53be`` in a checkout of ``9388454``.
The top's whole sign-off (signoff 1.6d, ``signoff run --record`` in that
checkout, ``build/signoff/lundy_alu/report.json``) gives SIGNOFF PASS with
29 checks passed, and the tile's sign-off of the same build
(``make signoff-tile`` at ``9388454``) gives SIGNOFF PASS with 27. The
project's scan, reset, Vt, IR, counter and floorplan checks pass on both
routed databases, and flat timing across the hierarchy meets setup and hold
in both modes, with a worst setup of +15.71 ps at SS and a worst hold of
+7.08 ps at FF (``runs/flat-07-top-13.rst``).

This build has not been repeated from a clean clone, and its sign-off was
not run with ``--release``. Release 1.0 (tag ``v1.0``,
``runs/release-1.0.rst``) is the eleventh pass, on the RTL before
``48f53be``, and its views are not those described here.
Figures that are still those of an earlier pass are marked with their pass
where they appear. The outline, the pin map, the power pins and the
keep-outs come from floorplan scripts that no later pass changes
(``flow/lundy_alu/geometry.tcl``, ``pins.tcl`` and ``pdn.tcl``).

Views
-----

``make handoff`` writes the views into ``build/handoff``, with a
``MANIFEST`` that gives every file's SHA-256, its source and run, and each
level's database and sign-off verdict. The views of the twelfth pass are
built in a checkout with no uncommitted change. Their ``MANIFEST`` names
that commit (given in the README), lists 20 files and gives the verdict of
both levels as PASS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - abstract LEF
     - ``lundy_alu/lundy_alu.lef``
     - outline, the 2,485 signal pins, ``VDD`` and ``VSS`` as their M9
       straps, and obstructions on M1 to M9
   * - Liberty
     - ``lundy_alu/lundy_alu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - port arcs at each corner (`Port timing`_), written one corner per
       session because with several corners loaded every view takes the
       slow corner's clock-to-output
   * - SDC
     - ``lundy_alu/lundy_alu_func.sdc``, ``lundy_alu_shift.sdc``
     - each mode's constraints as the timer writes them after reading
       ``constraints/lundy_alu_func.sdc`` or ``_shift.sdc``, so that they
       source nothing and give every budget as a number
   * - gate netlist
     - ``lundy_alu/lundy_alu.v``
     - the top's netlist followed by the tile's, so that it stands alone
   * - SPEF
     - ``lundy_alu/lundy_alu_ss.spef`` and ``lundy_tile_ss.spef``, and the
       same for TT and FF
     - sign-off's extraction of the top and of the tile
   * - GDS
     - ``lundy_alu/lundy_alu.gds``
     - the top's layout with the tile's merged in at all sixteen placements
   * - tile views
     - ``lundy_tile/``
     - the tile's LEF, its Liberty at each corner and its GDS
   * - Vt report
     - ``doc/vt_report.rst``
     - the Vt mix and leakage of each level (`Vt mix and leakage`_)

Sign-off extracts one set of parasitics for all three corners (83.41 pF of
wire capacitance at each in the twelfth pass), so the three SPEF files of a
level are identical.

``tools/check_views.tcl`` reads the LEF and Liberty back in a fresh session,
places the macro alone in a die of its own and times its ports. On the
twelfth pass it found LEF and Liberty pins for all 2,485 ports, its 22,512
arcs over the three corners (7,504 at each) differed by at most 0.0002% (on
arcs over 1 ps) from the routed database timed the same way with sign-off's
parasitics, and its 24 clock-tree latencies were within 2.0% of the routed
database. The tile's views passed the same check with 304 ports, 3,192 arcs
and 12 latencies. Each hand-off SDC gives the same worst setup and hold
slack on the routed database as the project's SDC at SS, TT and FF.

DRC and LVS of the twelfth pass are clean as far as the kit's decks go
(``runs/top-13-reset.rst``). The DRC deck ran 258 rules on 340 of the die's
1,700 windows, and 184,660 markers in 17 rules that stock blocks break too
are not judged. The kit has no LVS deck, so LVS traces the metal and vias
of the GDS to the cells' pins and extracts no device. It finds no short, no
open on any of the 32,713 nets and a label on every one of the 2,487 pins.

Outline
-------

The macro is a 6:1 rectangle derived by ``flow/lundy_alu/geometry.tcl`` from
the tile's view, the channels, the strips and the edge margin. The tile
origins were read from the fifth pass's routed layout. The twelfth pass's
hand-off LEF and sign-off give the same die and core, and its floorplan
check gives the same tiles, channels and strips.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (outline)
     - 996.300 x 166.050 um, 165,435.6 um2, ratio 6.0000
   * - core
     - 1.080 to 995.220 um in x, 1.080 to 164.970 um in y
   * - tile instances
     - ``u_tile_0`` to ``u_tile_15`` in R0, 58.320 x 138.240 um each,
       lower left at x = 1.188 + 62.370 i um, y = 9.180 um
   * - tile pitch, channel
     - 62.370 um, 4.050 um
   * - south strip, north strip
     - 8.100 um, 17.550 um (tiles' north edge at y = 147.420 um)

The pin map below is for the macro in R0. No other orientation has been
built or checked.

Pins
----

Signal pins lie on the macro's edge on the kit's routing tracks, which run at
0.048 um from an offset of 0.012 um on M4 (in y) and M5 (in x). The macro's
origin must be placed on a multiple of 0.048 um from the GPU top level's own
M4 and M5 track origins to keep the pins on track. Pins on M5 are 0.024 um
wide and 0.240 um deep, and pins on M4 are 0.240 um deep and 0.024 um wide.
Adjacent pins are never closer than 0.096 um.

The positions below were read from the fifth pass's hand-off LEF. The
twelfth pass's hand-off LEF has the same 2,487 pins, and the end pins of
each group that were checked in it (``clk``, ``hclk``, ``iss_valid``,
``iss_bundle[95]``, ``ld_lane_mask[0]`` and ``[15]``, ``ld_valid``,
``scan_out[86]``, ``scan_in[87]`` and ``scan_out[87]``) are at the same
positions. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Count
     - Position
   * - north
     - M5
     - ``iss_valid``, ``iss_ready``, ``iss_lane_mask[0:15]``,
       ``iss_bundle[0:95]``, in that order from west to east
     - 114
     - x = 481.884 to 514.428 um at a 0.288 um pitch, about the middle of
       the edge (498.150 um)
   * - south
     - M5
     - ``ld_data[64i+b]`` and ``ex_data[64i+b]``
     - 2,048
     - under tile ``i``, each at the x of the tile's ``ld_data[b]`` or
       ``ex_data[b]`` pin, the two bits of a pair side by side, spanning
       x = 2.412 to 993.900 um
   * - south
     - M5
     - ``ld_lane_mask[i]``
     - 16
     - under tile ``i`` at its ``ld_valid`` pin (x = 28.284 um for lane 0
       to 963.852 um for lane 15)
   * - south
     - M5
     - ``scan_in[5i+c]``, ``scan_out[5i+c]``
     - 160
     - under tile ``i`` at its ``scan_in[c]`` and ``scan_out[c]`` pins,
       0.096 um apart
   * - south
     - M5
     - ``ld_valid``, ``ld_ready``, ``ld_reg[0:4]``, ``ld_wmask[0:3]``,
       ``ex_valid``, ``ex_credit``, then ``scan_in[80]``, ``scan_out[80]``
       to ``scan_in[86]``, ``scan_out[86]``, from west to east
     - 27
     - x = 494.412 to 501.900 um, mostly at a 0.288 um pitch
   * - south
     - M5
     - ``scan_in[87]``, ``scan_out[87]``
     - 2
     - x = 1.596 and 1.788 um, at the west end
   * - west
     - M4
     - ``clk``, ``rst_n``, ``scan_en``, ``hrdata[31:0]``, ``hresp``,
       ``hreadyout``, ``hready``, ``hwdata[31:0]``, ``hprot[3:0]``,
       ``hburst[2:0]``, ``hsize[2:0]``, ``hwrite``, ``htrans[1:0]``,
       ``haddr[31:0]``, ``hsel``, ``hresetn``, ``hclk``, in that order from
       south to north
     - 118
     - y = 150.588 (``clk``) to 161.820 um (``hclk``) at a 0.096 um pitch,
       beside the north strip

The 2,485 signal pins and the two supply pins make up the macro's 2,487
pins. Because every lane's load and export bits lie straight under their
tile, the load and texture unit sees lane ``i`` between x = 1.188 + 62.370 i
and 59.508 + 62.370 i um.

Power
-----

The supplies are ``VDD`` and ``VSS``, with one voltage domain. Their pins are
the M9 straps of the macro's mesh. Each rail has 25 vertical straps 1.600 um
wide at a 40 um pitch, with VSS centred at x = 11.080 + 40 k um and VDD at
x = 31.080 + 40 k um (k = 0 to 24). Every strap runs from y = 1.071 to
164.979 um. The GPU top level connects its supply mesh to every strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per VDD and VSS pair
   * - M1, M2
     - horizontal
     - 0.018 um
     - follow-pins on every row (0.540 um)
   * - M5
     - vertical
     - 0.120 um
     - 5.4 um
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
   * - M8
     - horizontal
     - 1.600 um
     - 20 um
   * - M9 (pins)
     - vertical
     - 1.600 um
     - 40 um

The tiles' own grids end in M5 straps, which the top's M6 straps take up.

The block's static IR-drop limit is 2% of the supply per rail, all of it
inside the macro: 0.6% inside a tile and 1.4% in the top, measured to the
tiles' pins. Sign-off feeds each rail along every one of its M9 straps, so
the figures assume that the GPU top level holds the whole length of every
strap at the supply. The drop in the GPU top level's own grid, up to the
straps, is outside the block's 2%. The drop is computed at the workload's
power at TT (122.9 mW for the macro in the twelfth pass's sign-off).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum (limit 2%)
   * - VDD
     - 0.353%
     - 1.189%
     - 1.542%
   * - VSS
     - 0.229%
     - 1.171%
     - 1.399%

The figures are those of ``make check-ir`` (``tools/ir_sum.py``) on the
twelfth pass's build, which adds the drops of the tile's and the top's
sign-off reports (``build/signoff/lundy_tile/report.json`` and
``build/signoff/lundy_alu/report.json``) and passes. Both rails pass the
top's 1.4% with the worst drop at ``u_tile_15`` (8.32 mV on VDD, 8.19 mV on
VSS), and both pass the tile's 0.6% (``runs/top-13-reset.rst``).

Keep-outs and routing layers
----------------------------

.. list-table::
   :header-rows: 1

   * - Use
     - Layers
   * - signal routing
     - M1 to M7 (sign-off limit M7)
   * - clock trunk, broadcast trunks and power over the tiles
     - M6 and M7
   * - power mesh
     - M1, M2 and M5 to M9, with via stacks through M3 and M4
   * - supply pins
     - M9 (sign-off limit for supply pins)

The routed layout of the twelfth pass has signal wire on M2 to M7 and none on
M8 or M9 (sign-off's wire lengths). Every layer from M1 to M9 is therefore
taken inside the outline, and the GPU top level must treat the whole outline
as a routing blockage on M1 to M9 except for its connections to the M9
straps. The abstract LEF carries this as obstructions on M1 to M9 from x = 0
to 995.232 um over the full height, which cover every shape of the macro and
leave a 1.068 um strip along the east edge open. No placement halo is set by
the block. Its rows stop 1.080 um inside the outline on every side, and the
GPU top level chooses its own halo for access to the pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
   * - ``clk``
     - west, y = 150.588 um
     - 937.5 MHz (1.066667 ns)
     - 100 MHz
   * - ``hclk``
     - west, y = 161.820 um
     - 250 MHz (4 ns), asynchronous to ``clk``
     - 100 MHz

The block was closed with a setup uncertainty of 30 ps and a hold
uncertainty of 8 ps on both clocks, and with 5% early and late derates on
cells and nets. The jitter of the clocks that the GPU top level delivers
must fit within those uncertainties. ``clk`` may be stopped. An AHB access
that needs the core domain then ends with ERROR after 16 wait states.

The clock pins drive the block's own trees. The insertion delay below is
the clock arrival at the registers, midway between early and late, counted
from the edge at the pin, on the routed twelfth pass with sign-off's
extracted parasitics. The SS and FF figures are from flat timing
(``runs/flat-07-top-13.rst``), whose top means equal those of the sign-off
report. The TT means of the top's registers are from the twelfth pass's
sign-off report (``build/signoff/lundy_alu/report.json``), which gives no
range. Flat timing timed SS and FF only. The top's own registers set the
reference for the port budgets in `Port timing`_. The tiles' registers are
listed because the block balances the top's registers to them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers, mean (range)
     - Tile registers, mean (range)
   * - ``clk``
     - SS
     - 817.5 ps (799.4 to 850.1 ps, 4,359 registers)
     - 816.6 ps (781.4 to 850.0 ps, 44,000 registers)
   * - ``clk``
     - TT
     - 652.7 ps
     - not recorded
   * - ``clk``
     - FF
     - 566.1 ps (550.6 to 598.3 ps)
     - 568.5 ps (541.2 to 595.2 ps)
   * - ``hclk``
     - SS
     - 108.4 ps (98.8 to 113.7 ps, 167 registers)
     - none
   * - ``hclk``
     - TT
     - 82.3 ps
     - none
   * - ``hclk``
     - FF
     - 69.2 ps (63.4 to 73.1 ps)
     - none

The hand-off Liberty also carries ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``hclk``. They are written from
``report_clock_latency`` with the tiles' internal latency and without
derates, and ``tools/check_views.tcl`` compares every one of them with the
routed database. The rising-edge figures of the twelfth pass's views are
given below.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, min / max
     - TT, min / max
     - FF, min / max
   * - ``clk``
     - 754.4 / 850.0 ps
     - 608.1 / 684.3 ps
     - 527.9 / 600.0 ps
   * - ``hclk``
     - 80.0 / 99.7 ps
     - 63.0 / 78.1 ps
     - 54.4 / 66.9 ps

The port budgets are counted from the mean arrival in the first table, not
from these arcs.

Port timing
-----------

Every port other than the clocks, the resets and ``scan_en`` goes to or
comes from a flip-flop next to its pin. The SDC counts every budget from the
mean clock arrival at the top's own registers, which the sign-off procedure
``at_mean_arrival`` gives as the register nearest that mean. The tiles'
registers are not in that mean. Sign-off picks the register at each corner.
In the twelfth pass it picks
``u_load_return/g_lane[4].lane_data[9]$_DFF_P_/CLK`` at SS,
``u_const_store/g_entry[9].value[26]$_DFFE_PN_/CLK`` at TT and
``u_load_return/g_lane[4].lane_data[32]$_DFF_P_/CLK`` at FF for ``clk``, and
``u_ahb_slave/hrdata[17]$_SDFF_PN0_/CLK``,
``u_ahb_slave/hrdata[21]$_SDFF_PN0_/CLK`` and
``u_ahb_slave/hrdata[13]$_SDFF_PN0_/CLK`` at the same corners for ``hclk``.
The hand-off SDC of each mode is written with all three corners loaded and
names one register for all three (in ``func``,
``u_load_return/g_lane[3].lane_data[11]$_DFF_P_/CLK`` for ``clk`` and
``u_ahb_slave/hrdata[22]$_DFF_P_/CLK`` for ``hclk``). Every one of the
2,196 ``clk`` port registers must be clocked within 53.3 ps of the mean. In
the twelfth pass the worst is 18.1 ps at SS, 17.1 ps at TT and 20.4 ps at
FF.

An input budget is the time the outside may take after that arrival, and an
output budget the time the outside needs before the next one. The minimum
input and output delays are zero from the same point. Every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF in the block's
closure, and a weaker driver or a larger load must be checked again.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``, in and out
     - ``shift``, in and out
   * - issue
     - ``iss_*``
     - ``clk``
     - 480 ps
     - 4 ns
   * - load return
     - ``ld_*``
     - ``clk``
     - 430 ps
     - 4 ns
   * - export
     - ``ex_*``
     - ``clk``
     - 530 ps
     - 4 ns
   * - AHB-Lite
     - ``h*`` except ``hclk``, ``hresetn`` included
     - ``hclk``
     - 1.6 ns
     - 4 ns
   * - tile and top ``clk`` chains
     - ``scan_in[86:0]``, ``scan_out[86:0]``
     - ``clk``
     - 426.7 ps (40%)
     - 4 ns
   * - ``hclk`` chain
     - ``scan_in[87]``, ``scan_out[87]``
     - ``hclk``
     - 1.6 ns (40%)
     - 4 ns

These budgets hold as they stand when the GPU top level clocks its own
interface registers at the block's register arrival, that is, when its
clock tree gives the block's ``clk`` pin the insertion delay of
`Clocks`_ as a sink offset. Referred to the clock pin, the same rules read
as follows, in ps after the launching edge at the pin. An input must arrive
by the latest time and must not change before the earliest. An output is
valid by its latest time and holds until its earliest. The block keeps its
30 ps setup and 8 ps hold uncertainties inside these times.

.. list-table::
   :header-rows: 1

   * - Interface
     - Corner
     - Input, latest
     - Output, latest
     - Input and output, earliest
   * - issue
     - SS
     - 1,297.5
     - 1,404.1
     - 817.5
   * - load return
     - SS
     - 1,247.5
     - 1,454.1
     - 817.5
   * - export
     - SS
     - 1,347.5
     - 1,354.1
     - 817.5
   * - issue
     - TT
     - 1,132.7
     - 1,239.4
     - 652.7
   * - load return
     - TT
     - 1,082.7
     - 1,289.4
     - 652.7
   * - export
     - TT
     - 1,182.7
     - 1,189.4
     - 652.7
   * - issue
     - FF
     - 1,046.1
     - 1,152.8
     - 566.1
   * - load return
     - FF
     - 996.1
     - 1,202.8
     - 566.1
   * - export
     - FF
     - 1,096.1
     - 1,102.8
     - 566.1
   * - AHB-Lite
     - SS
     - 1,708.4
     - 2,508.4
     - 108.4
   * - AHB-Lite
     - TT
     - 1,682.3
     - 2,482.3
     - 82.3
   * - AHB-Lite
     - FF
     - 1,669.2
     - 2,469.2
     - 69.2

The latest input is the mean arrival plus the budget, the latest output the
mean arrival plus the period less the budget, and the earliest time is the
mean arrival. The table uses the twelfth pass's mean arrivals from its
sign-off report (817.5, 652.7 and 566.1 ps for ``clk``, 108.4, 82.3 and
69.2 ps for ``hclk``).

The hand-off Liberty is written from the flow's constraints, in which
``scan_en`` is free, so one view serves both modes. It models each port by
its worst arcs against the clock pin. Every input has a setup and a hold
constraint, and every output a clock-to-output table against its load. The
33 inputs that the block does not read (``haddr[31:12]``, ``hburst``,
``hprot``, ``htrans[0]`` and ``iss_bundle[95:91]``) have no arc. The worst
arcs of each interface are given below in ps against the clock edge at the
pin, so a negative setup lets the input arrive after that edge. They were
read from the twelfth pass's hand-off Liberty (``build/handoff/lundy_alu``),
as the larger of the rise and fall figures, with the clock-to-output table
interpolated at 4 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS / TT / FF
     - Hold, SS / TT / FF
     - Clock to output at 4 fF, SS / TT / FF
   * - issue
     - -400.5 / -355.5 / -334.7
     - 636.7 / 533.0 / 479.1
     - 1,031.7 / 803.3 / 684.9
   * - load return
     - -346.5 / -280.9 / -248.9
     - 626.5 / 515.5 / 458.6
     - 1,185.9 / 920.1 / 781.0
   * - export
     - -502.6 / -436.1 / -406.7
     - 575.2 / 484.7 / 441.2
     - 1,063.1 / 811.8 / 674.3
   * - AHB-Lite
     - 346.6 / 223.8 / 156.8
     - 12.8 / 17.8 / 24.6
     - 254.7 / 181.0 / 140.3
   * - ``clk`` chains
     - -375.2 / -311.9 / -284.7
     - 627.6 / 523.8 / 474.6
     - 1,337.8 / 1,063.8 / 910.6
   * - ``hclk`` chain
     - 132.9 / 100.6 / 76.9
     - -94.6 / -72.6 / -54.3
     - 442.3 / 342.1 / 282.2

The Liberty is written as ``write_timing_model`` times the block, with no
derate and no driving cell, so it reads looser than sign-off. In the fifth
pass at SS, for example, it let ``ld_valid`` arrive 1,337.1 ps after the
launching edge at the pin, while sign-off, with its derates, driver and
30 ps uncertainty, needed it by 1,204.7 ps. The GPU top level must apply its
own derates and uncertainty to the macro's arcs. Each output has a single
clock-to-output table, the late one, so a hold check at the receiving
register must use the earliest output time above rather than the Liberty.

Every input and output meets its budget in the twelfth pass
(``build/signoff/lundy_alu/report.json`` and its ``timing`` reports). At TT
and FF the worst setup path from an input is ``ld_valid`` to the clock-gate
enable of load-return lane 15
(``u_load_return/g_lane[15].u_lane_gate/u_icg/ENA``), at +152.2 ps and
+216.0 ps. At SS the worst setup path is inside the AHB handshake
(+15.7 ps), and the worst path to the same enable has +18.2 ps in the
leakage recovery's timing (``doc/vt_report.rst``). The worst output setup is
+74.0 ps at SS (``scan_out[86]``), the worst hold is +5.8 ps at FF from
``iss_bundle[89]`` and the worst output hold is +29.1 ps at FF
(``ex_data[298]``).

``rst_n`` is asynchronous. It is bounded inside the block to one core
period from the pin to its synchronizer and has no hold check, so the GPU
top level needs no timing on it. ``scan_en`` is held constant by case
analysis in both modes, so no path from it is timed, and it must be
changed only between shift and capture with time for it to settle through
the block. That time has not been signed off. The only figure is the
hand-off Liberty's setup arc on ``scan_en``, by which in the twelfth pass
a change must reach the pin 5,748 ps before the ``clk`` edge at SS
(4,658 ps at TT and 4,115 ps at FF).

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain, and the two
are independent. Every flip-flop with a reset uses a synchronous reset, so
each reset must be held for at least four cycles of its clock with the
clock running. Outputs are unknown at
power-up until the clock has run through a reset. On the twelfth pass
``make check-reset-top`` starts the routed top from all X, with the tiles
as black boxes, and after four edges of reset finds ``iss_ready``,
``ld_ready``, ``ex_valid``, ``hreadyout``, ``hresp`` and the top's
``scan_out[87:80]`` known. ``make check-reset-tile`` finds the tile's
``ex_valid`` and ``scan_out`` known in the same way
(``runs/top-13-reset.rst``).

``rst_n`` may be asserted and released at any time. Let edge ``A`` be the
first ``clk`` edge that samples ``rst_n`` low and edge ``R`` the first that
samples it high.

.. list-table::
   :header-rows: 1

   * - Edge
     - State
   * - ``A+4``
     - the core domain is in reset from this edge (``A+5`` if the
       synchronizer takes one edge more), and ``iss_ready`` and ``ld_ready``
       are low in the cycle that ends at it
   * - up to ``R+3``
     - core domain in reset: ``iss_ready``, ``ld_ready`` and ``ex_valid``
       low, ``ex_credit`` ignored, core-domain AHB accesses end with ERROR
   * - ``R+4``
     - the top's core logic runs
   * - ``R+5``
     - the tiles run, and an ``ex_credit`` pulse in the cycle that ends at
       this edge is the first that is sure to count
   * - ``R+7``
     - earliest acceptance of a bundle, after a first credit at ``R+5``

The synchronizer may take one edge more, so the receiver must not grant
credits earlier. The core reset clears the credit counter, the performance
counters, ``LANE_EN`` (to ``0xFFFF``) and every pipeline valid. The register
file and the constant store are not reset and keep their contents, so
software writes a register or a constant before a bundle reads it.
Bundles, load returns and exports in flight when ``rst_n`` falls may or may
not complete.

``hresetn`` must be released on an ``hclk`` edge, because it is used
directly as the AHB domain's synchronous reset and is timed as an AHB input.
The slave is ready for an address phase in the first cycle after
``hresetn`` rises.

Export receiver
---------------

The export port has no ready. The receiver controls the flow with credits.

- The receiver is reset by the same ``rst_n`` as the block. After reset it
  grants its depth with ``ex_credit`` pulses, one credit for each cycle in
  which ``ex_credit`` is high, starting no earlier than the cycle that ends
  at edge ``R+5``.
- It returns one credit for each export it frees.
- The block holds at most 31 credits, and grants beyond that are lost.
- The block accepts no bundle while it holds no credit, with or without an
  export in the bundle, so the receiver must grant at least one.
- An export bundle accepted at edge ``k`` drives ``ex_valid`` for exactly
  one cycle, the cycle after edge ``k+6``, and takes its credit at ``k``.
- The credit loop is 10 cycles. A receiver at least 10 deep that returns
  each credit from a register one cycle after ``ex_valid`` sustains one
  export per cycle. A shallower receiver limits exports to its depth in
  every 10 cycles.

``ex_data`` of a lane that is not active in the export bundle is zero.
Outside an export cycle ``ex_data`` holds its last value, except that an
export due at the first edge in reset loads ``ex_data`` while ``ex_valid``
stays low.

Scheduler rules
---------------

The scheduler's scoreboard covers every dependency, because the block has
no bypass network.

.. list-table::
   :header-rows: 1

   * - Result read by a bundle
     - Earliest acceptance of the reader
   * - FMA result of the bundle accepted at edge ``j``
     - ``j+6``
   * - transcendental result of the bundle accepted at edge ``j``
     - ``j+8``
   * - load return accepted at edge ``L``
     - ``L-1``

The issue-to-write latencies are 9 cycles for an FMA and 11 for a
transcendental. Two write ports writing one register component at the same
edge are resolved W0 (operation A), then W1 (operation B), then W2
(transcendental or load). The scheduler is expected to avoid this. Load
returns wait while bundles carry transcendentals, because W2 goes to the
transcendental first, and a stream in which every bundle carries one holds
``ld_ready`` low.

Configuration
-------------

The AHB-Lite registers are listed in :doc:`interface`. ``LANE_EN`` is all
ones after reset. A constant entry is written lower word first and then the
upper word of the same entry, before any bundle uses it. A core-domain
access ends with ERROR while the core is in reset, while ``clk`` is stopped
(after 16 wait states), and while an access that timed out is still
outstanding. ``STATUS`` shows the first and last of these.

Scan
----

Every flip-flop is a scan flip-flop, and every clock gate passes the clock
while ``scan_en`` is high, so a shift clocks every flip-flop. There is no
test-mode port. ``scan_en`` is the only test control and is held at 0 in
functional use. The modes are ``func`` (``scan_en`` at 0) and ``shift``
(``scan_en`` at 1, ``clk`` and ``hclk`` at up to 100 MHz). Capture cycles
run with ``scan_en`` at 0 and are timed as ``func``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flip-flops per chain
     - Pins
   * - 80, five per tile
     - ``scan_in[5i+c]``, ``scan_out[5i+c]``, tile ``i``, chain ``c``
     - ``clk``
     - 549 to 551
     - south, under tile ``i``
   * - 7, the top's
     - ``scan_in[86:80]``, ``scan_out[86:80]``
     - ``clk``
     - 620 to 624, 4,359 in all
     - south, centre
   * - 1, the top's
     - ``scan_in[87]``, ``scan_out[87]``
     - ``hclk``
     - 167
     - south, west end

The lengths are those of the twelfth pass's build
(``runs/top-13-reset.rst``). ``make check-scan-tile`` shifts the tile's five
chains (550, 550, 550, 549 and 551 flip-flops), and ``make check-scan-top``
shifts all 88 chains of the top with 4,526 flip-flops, 4,359 on ``clk`` in
chains 80 to 86 (622, 623, 624, 620, 624, 623 and 623) and 167 on ``hclk``
in chain 87. The kit's scan flip-flop has only an inverting output, which
feeds the next scan input, so the data inverts from each flip-flop to the
next and the pattern generator must be told so. No chain ends on the first stage of a synchronizer.

Vt mix and leakage
------------------

The shares are counts of standard cells, without taps, fill, decap and the
tiles, and the leakage is at TT (0.7 V, 25 C), both from
``tools/vt_mix.tcl``. The project's limits are SLVT at most 35% and RVT at
least 30% at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT
     - LVT
     - RVT
     - Leakage at TT
     - Run
   * - tile, one instance
     - 5.7%
     - 12.4%
     - 81.9%
     - 59.20 uW
     - ``doc/vt_report.rst``
   * - top, own cells
     - 5.9%
     - 19.1%
     - 75.0%
     - 91.86 uW
     - ``doc/vt_report.rst``

The tile's figures are after its leakage recovery, which left the 6,939
cells on its port paths as they were, so its Liberty views and LEF are
byte-identical to those before the recovery. The top's figures are those of
the twelfth pass after the recovery in its final stage, which swapped
10,133 cells and took the top's own leakage from 130.20 to 91.86 uW and its
SLVT share from 17.8% to 5.9%. The macro's leakage at TT is about 1.04 mW
(sixteen tiles and the top's own cells). The Vt figures of both levels and
the paths that still need SLVT are in the :doc:`Vt report <vt_report>`.

Open items
----------

The hand-off Liberty carries no derate, and its outputs have the late
clock-to-output table only (`Port timing`_).

The margins of the twelfth pass's sign-off are given below
(``build/signoff/lundy_alu/report.json``, ``runs/top-13-reset.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Limit
   * - setup slack
     - +15.7 ps
     - +152.0 ps
     - +216.0 ps
     - 0
   * - hold slack
     - +22.9 ps
     - +16.4 ps
     - +5.8 ps
     - 0
   * - ``clk`` port-register skew
     - 18.1 ps
     - 17.1 ps
     - 20.4 ps
     - 53.3 ps
   * - clock slew
     - not checked
     - 28.2 ps
     - not checked
     - 60 ps
   * - signal slew, worst pin
     - 269.1 ps
     - 265.1 ps
     - 277.4 ps
     - 320 ps, no pin over

The worst setup path at SS runs from ``u_handshake/access_address[3]`` to
``u_handshake/read_data[31]``. At TT it runs from
``u_handshake/taken_sequence_core`` to its synchronizer
(``u_handshake/u_sequence_sync/capture``), which the constraints bound to
half a core period, and at FF it ends at the lane 15 load-return clock-gate
enable (``u_load_return/g_lane[15].u_lane_gate/u_icg`` ENA, from
``ld_valid``). The worst hold path, at FF, runs from ``iss_bundle[89]`` to
``u_issue/issue_bundle[89]``. At SS and TT the worst hold is on a scan input
of the export lanes (``u_export/g_lane[5].lane_data[45]``). The setup
figures are those of ``func``, and hold is the same in both modes.
