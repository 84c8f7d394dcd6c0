Integration notes
=================

Lundy-ALU is placed in the GPU top level as one hard macro in each shader
core, between the scheduler to the north and the load and texture unit to
the south. These notes give what the GPU top level needs to place the macro,
power it, time its ports and drive its resets and scan. The bundle encoding
and the execution rules are in :doc:`spec`, and the ports and registers in
:doc:`interface`.

The macro is not signed off. The tile passes sign-off after its leakage
recovery (``runs/tile-09-leakage.rst``). The top's figures are from its
sixth pass (``runs/top-09-route.rst``), which adds an ECO in the router's
session and recovers leakage in the final stage. Its sign-off (signoff
1.6d, ``build/signoff/lundy_alu/report.json``) ends OPEN: slack, clocks,
IR, DRC and LVS pass, and the electrical check is open on signal slew
(`Open items`_). Figures that are still the fifth pass's
(``runs/top-08-route.rst``) are marked as such where they appear. The
outline, the pin map, the power pins and the keep-outs come from floorplan
scripts that neither pass changes (``flow/lundy_alu/geometry.tcl``,
``pins.tcl`` and ``pdn.tcl``).

Views
-----

``make handoff`` writes the views into ``build/handoff``, with a
``MANIFEST`` that gives every file's SHA-256, its source and run, and each
level's database and sign-off verdict. The views of the sixth pass are
built, and their ``MANIFEST`` gives the top's verdict as OPEN and the
tile's as PASS (``runs/top-09-route.rst``).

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

Sign-off extracts one set of parasitics for all three corners (80.85 pF of
wire capacitance at each in the sixth pass), so the three SPEF files of a
level are identical.

``tools/check_views.tcl`` reads the LEF and Liberty back in a fresh session,
places the macro alone in a die of its own and times its ports. On the sixth
pass it found LEF and Liberty pins for all 2,485 ports, and its 22,512 arcs
over the three corners (7,504 at each) differed by at most 0.0001% (on arcs
over 1 ps) from the routed database timed the same way with sign-off's
parasitics. Each hand-off SDC gives the same worst setup and hold slack on
the routed database as the project's SDC at SS, TT and FF
(``runs/top-09-route.rst``).

DRC and LVS of the sixth pass are clean as far as the kit's decks go
(``runs/top-09-route.rst``). The DRC deck ran 258 rules on
340 of the die's 1,700 windows. LVS traces metal to pins only, because the
kit has no LVS deck (``runs/top-04-route.rst``).

Outline
-------

The macro is a 6:1 rectangle derived by ``flow/lundy_alu/geometry.tcl`` from
the tile's view, the channels, the strips and the edge margin. The figures
were read from the fifth pass's hand-off LEF and routed layout, and are the
same as the fourth pass's. The sixth pass's sign-off gives the same die
(996.3 x 166.05 um).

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

The positions below were read from the fifth pass's hand-off LEF and are
the same as the fourth pass's. The sixth pass's LEF has the same 2,487
pins, and the end pins of each group that were checked in it (``clk``,
``hclk``, ``iss_valid``, ``iss_bundle[95]``, ``ld_lane_mask[0]`` and
``[15]``, ``scan_in[87]`` and ``scan_out[87]``) are at the same positions.
The east edge has no pins.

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
power at TT (121.8 mW for the macro in the sixth pass's sign-off).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum (limit 2%)
   * - VDD
     - 0.3529%
     - 1.1889%
     - 1.5418%
   * - VSS
     - 0.2289%
     - 1.1706%
     - 1.3995%

The tile's figures are from the recovered tile's sign-off report
(``build/signoff/lundy_tile/report.json``) and equal those of
``runs/tile-08-port-hold.rst``. The top's are from the sixth pass's
sign-off report (``runs/top-09-route.rst``), in which both
rails pass the top's 1.4% with the worst drop at ``u_tile_15`` (8.32 mV on
VDD, 8.19 mV on VSS). They equal the fifth pass's. No ``make check-ir`` is
found in the sixth pass's logs, so the sums were added by hand, and they
equal those of ``runs/top-09-route.rst``.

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

The routed layout of the sixth pass has signal wire on M2 to M7 and none on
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
that needs the core domain then ends with ERROR after 16 ``hclk`` cycles.

The clock pins drive the block's own trees. The insertion delay below is
the clock arrival at the registers, midway between early and late, counted
from the edge at the pin, on the routed sixth pass with sign-off's
extracted parasitics. The SS and FF figures are from flat timing
(``runs/flat-05-top-09.rst``), whose top means equal the final stage's
report (``6_final_top.rpt``). The TT means of the top's registers are from
the sixth pass's sign-off report (``runs/top-09-route.rst``),
which gives no range. Flat timing timed SS and FF only. The top's own
registers set the reference for the port budgets in `Port timing`_. The
tiles' registers are listed because the block balances the top's registers
to them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers, mean (range)
     - Tile registers, mean (range)
   * - ``clk``
     - SS
     - 794.1 ps (752.2 to 849.3 ps, 4,359 registers)
     - 800.0 ps (760.1 to 826.1 ps, 44,000 registers)
   * - ``clk``
     - TT
     - 633.0 ps
     - not recorded
   * - ``clk``
     - FF
     - 548.2 ps (516.2 to 576.7 ps)
     - 555.9 ps (518.6 to 584.4 ps)
   * - ``hclk``
     - SS
     - 108.2 ps (98.9 to 113.5 ps, 167 registers)
     - none
   * - ``hclk``
     - TT
     - 82.2 ps
     - none
   * - ``hclk``
     - FF
     - 69.1 ps (63.5 to 73.1 ps)
     - none

The hand-off Liberty also carries ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``hclk``, which
``tools/check_views.tcl`` does not compare, because it times the views with
propagated clocks. In the sixth pass's hand-off Liberty the rising-edge
figures of ``clk`` at FF are 504.3 ps for the minimum and 468.4 ps for the
maximum, the maximum below the minimum and
both below the earliest register in the table. The macro should therefore be
timed with propagated clocks, and its insertion delay taken from the table
above.

Port timing
-----------

Every port other than the clocks, the resets and ``scan_en`` goes to or
comes from a flip-flop next to its pin. The SDC counts every budget from the
mean clock arrival at the top's own registers, which the sign-off procedure
``at_mean_arrival`` gives as the register nearest that mean. The tiles'
registers are not in that mean. Sign-off picks the register at each corner
(in the sixth pass ``u_const_store/g_entry[0].value[29]$_DFFE_PN_/CLK`` at
SS, ``u_const_store/g_entry[11].value[49]$_DFF_P_/CLK`` at TT and
``u_load_return/g_lane[12].lane_data[9]$_DFF_P_/CLK`` at FF for ``clk``,
and ``u_ahb_slave/hrdata[16]$_DFF_P_/CLK`` for ``hclk``). The hand-off SDC
names the TT register for all three corners. Every one of the 2,196 ``clk``
port registers must be clocked within 53.3 ps of the mean. In the sixth
pass the worst is 41.9 ps at SS, 37.0 ps at TT and 32.0 ps at FF.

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
     - 1,274.1
     - 1,380.8
     - 794.1
   * - load return
     - SS
     - 1,224.1
     - 1,430.8
     - 794.1
   * - export
     - SS
     - 1,324.1
     - 1,330.8
     - 794.1
   * - issue
     - TT
     - 1,113.0
     - 1,219.7
     - 633.0
   * - load return
     - TT
     - 1,063.0
     - 1,269.7
     - 633.0
   * - export
     - TT
     - 1,163.0
     - 1,169.7
     - 633.0
   * - issue
     - FF
     - 1,028.2
     - 1,134.9
     - 548.2
   * - load return
     - FF
     - 978.2
     - 1,184.9
     - 548.2
   * - export
     - FF
     - 1,078.2
     - 1,084.9
     - 548.2
   * - AHB-Lite
     - SS
     - 1,708.2
     - 2,508.2
     - 108.2
   * - AHB-Lite
     - TT
     - 1,682.2
     - 2,482.2
     - 82.2
   * - AHB-Lite
     - FF
     - 1,669.1
     - 2,469.1
     - 69.1

The latest input is the mean arrival plus the budget, the latest output the
mean arrival plus the period less the budget, and the earliest time is the
mean arrival. The table uses the sixth pass's mean arrivals from its
sign-off report (794.1, 633.0 and 548.2 ps for ``clk``, 108.2, 82.2 and
69.1 ps for ``hclk``).

The hand-off Liberty is written from the flow's constraints, in which
``scan_en`` is free, so one view serves both modes. It models each port by
its worst arcs against the clock pin. Every input has a setup and a hold
constraint, and every output a clock-to-output table against its load. The
33 inputs that the block does not read (``haddr[31:12]``, ``hburst``,
``hprot``, ``htrans[0]`` and ``iss_bundle[95:91]``) have no arc. The worst
arcs of each interface are given below in ps against the clock edge at the
pin, so a negative setup lets the input arrive after that edge. They were
read from the fifth pass's Liberty and have not yet been read again from the
sixth pass's views.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, SS / TT / FF
     - Hold, SS / TT / FF
     - Clock to output at 4 fF, SS / TT / FF
   * - issue
     - -374.5 / -341.3 / -320.2
     - 616.5 / 518.7 / 468.1
     - 997.9 / 786.4 / 673.7
   * - load return
     - -270.4 / -199.1 / -165.7
     - 628.8 / 512.3 / 452.0
     - 1,062.5 / 835.8 / 714.4
   * - export
     - -491.6 / -422.1 / -391.4
     - 552.1 / 467.0 / 428.2
     - 980.7 / 762.9 / 644.2
   * - AHB-Lite
     - 268.4 / 178.2 / 131.5
     - 22.9 / 22.5 / 27.1
     - 244.9 / 175.9 / 138.1
   * - ``clk`` chains
     - -360.0 / -295.0 / -267.4
     - 590.1 / 505.0 / 462.7
     - 1,269.9 / 1,025.8 / 889.4
   * - ``hclk`` chain
     - 75.9 / 69.4 / 66.7
     - -13.2 / -27.1 / -30.8
     - 401.0 / 312.4 / 260.5

The Liberty is written as ``write_timing_model`` times the block, with no
derate and no driving cell, so it reads looser than sign-off. In the fifth
pass at SS it let ``ld_valid`` arrive 1,337.1 ps after the launching edge at
the pin, while sign-off, with its derates, driver and 30 ps uncertainty,
needed it by 1,204.7 ps. The GPU top level must apply its own derates and
uncertainty to the macro's arcs. Each output has a single clock-to-output
table, the late one, so a hold check at the receiving register must use the
earliest output time above rather than the Liberty.

Every input and output meets its budget in the sixth pass. The worst setup
path is still ``ld_valid`` to the clock-gate enable of load-return lane 15
(``u_load_return/g_lane[15].u_lane_gate/u_icg/ENA``), at +7.5 ps at SS
after a repeater on its stage across the north strip
(``runs/top-09-route.rst``). The fifth pass missed it by 19.1 ps.

``rst_n`` is asynchronous. It is bounded inside the block to one core
period from the pin to its synchronizer and has no hold check, so the GPU
top level needs no timing on it. ``scan_en`` is held constant by case
analysis in both modes, so no path from it is timed, and it must be
changed only between shift and capture with time for it to settle through
the block. That time has not been signed off. The only figure so far is
the fifth pass's hand-off Liberty setup arc on ``scan_en``, by which a
change must reach the pin 5,521 ps before the ``clk`` edge at SS (4,499 ps
at TT and 4,003 ps at FF).

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain, and the two
are independent. Every flip-flop with a reset uses a synchronous reset, so
each reset must be held for at least four cycles of its clock with the
clock running. Outputs are unknown at
power-up until the clock has run through a reset. The top's ``scan_out``
ports are known after reset in functional mode on the sixth pass
(``make check-reset-top``, ``runs/top-09-route.rst``).

``rst_n`` may be asserted and released at any time. Let edge ``R`` be the
first ``clk`` edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - State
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
Outside an export cycle ``ex_data`` holds its last value.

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
(after 16 ``hclk`` cycles), and while an access that timed out is still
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
     - 4,359 in all, about 623 each
     - south, centre
   * - 1, the top's
     - ``scan_in[87]``, ``scan_out[87]``
     - ``hclk``
     - 167
     - south, west end

The tile chains are from ``runs/tile-08-port-hold.rst``, whose flow files
the recovered tile repeats. The top's eight chains held 4,526 scan
flip-flops in the fourth pass (``make check-scan-top``,
``runs/top-07-route.rst``). On the sixth pass ``make check-scan-top`` shifts
the same 88 chains and 4,526 flip-flops, 4,359 on ``clk`` and 167 on
``hclk`` (``runs/top-09-route.rst``). The kit's scan flip-flop
has only an inverting output, which feeds the next scan input, so the data
inverts from each flip-flop to the next and the pattern generator must be
told so. No chain ends on the first stage of a synchronizer.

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
     - ``runs/tile-09-leakage.rst``
   * - top, own cells
     - 18.6%
     - 36.0%
     - 45.3%
     - 118.41 uW
     - ``runs/top-09-route.rst``

The tile's figures are after its leakage recovery, which left the 6,939
cells on its port paths as they were, so its Liberty views and LEF are
byte-identical to those before the recovery. The top's figures are those of
the sixth pass after the recovery in its final stage, which kept 587 swaps
and took the top's own leakage from 121.05 to 118.41 uW. Most batches were
undone on hold at FF, and the budget of timing checks ran out before the
cells with most room (``runs/top-09-route.rst``). A recovery trial on a
copy of the fifth pass had reached 17.2% SLVT. The macro's leakage at TT is
about 1.07 mW (sixteen tiles and the top's own cells). The Vt figures of
both levels and the paths that still need SLVT are in the
:doc:`Vt report <vt_report>`.

Open items
----------

The top's sign-off of the sixth pass (signoff 1.6d,
``build/signoff/lundy_alu/report.json``) ends OPEN on the electrical check
alone, and ``signoff/pending`` keeps only the top's slew row. Slack and
clocks pass with these margins.

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
     - Limit
   * - setup slack
     - +7.5 ps
     - +118.0 ps
     - +179.8 ps
     - 0
   * - hold slack
     - +7.3 ps
     - +3.0 ps
     - +0.5 ps
     - 0
   * - ``clk`` port-register skew
     - 41.9 ps
     - 37.0 ps
     - 32.0 ps
     - 53.3 ps
   * - clock slew
     - not checked
     - 52.0 ps
     - not checked
     - 60 ps
   * - signal slew, pins over
     - 20
     - 1
     - 9
     - none over 320 ps

The worst setup endpoint is the lane 15 load-return clock-gate enable
(``u_load_return/g_lane[15].u_lane_gate/u_icg`` ENA, from ``ld_valid``),
and the worst hold path, at FF, runs from ``iss_bundle[49]`` to
``u_issue/issue_bundle[49]``. At SS and TT the worst hold is on a scan
input of the export lanes (``u_export/g_lane[6].lane_data``). The setup
figures are those of ``func``, and hold is the same in both modes.

- Signal slew is over 320 ps on 20 pins at SS, worst 381.4 ps at
  ``u_broadcast/place7529/A``, on long nets across the north strip. The
  in-session ECO judged its repeaters on the first route's extraction, and
  the router in that session routes every net again
  (``runs/top-09-route.rst``).
- The Liberty arc figures in `Port timing`_ and the ``scan_en`` setup
  figure are still the fifth pass's.

Flat timing of both levels passes on the sixth pass
(``runs/flat-05-top-09.rst``), with a worst setup of +2.12 ps at SS and a
worst hold of +2.21 ps at FF, and hold inside the tiles meets. The TT
insertion delay of the tiles' registers has not been recorded.
