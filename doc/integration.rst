Integration notes
=================

Lundy-ALU is placed in the GPU top level as one hard macro in each shader
core, between the scheduler to the north and the load and texture unit to
the south. These notes give what the GPU top level needs to place the macro,
power it, time its ports and drive its resets and scan. The bundle encoding
and the execution rules are in :doc:`spec`, and the ports and registers in
:doc:`interface`.

The macro is not signed off. The tile passes sign-off
(``runs/tile-08-port-hold.rst``). The top's figures are from its fourth
pass (``runs/top-07-route.rst``), which ended SIGNOFF OPEN, and the top is
being run again with a changed clock tree. The outline, the pin map and the
power pins come from floorplan scripts that the fifth pass does not change
(``flow/lundy_alu/geometry.tcl``, ``pins.tcl`` and ``pdn.tcl``), so they are
expected to stand. Every timing, clock, Vt and IR figure of the top below is
a fourth-pass figure and will change.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - State
   * - GDS
     - written by the top flow (``6_final.gds``), with the sixteen tiles'
       layout merged in
   * - gate netlist
     - written by the top flow (``6_final.v``)
   * - SPEF
     - extracted by sign-off at SS, TT and FF
   * - SDC
     - ``constraints/lundy_alu_func.sdc`` and
       ``constraints/lundy_alu_shift.sdc``
   * - Liberty
     - not written (the flow writes timing models for the tile only)
   * - abstract LEF
     - not written (the flow writes an abstract for the tile only)

Until the top has a Liberty and an abstract of its own, the GPU top level
takes the outline, pins and blockages from `Outline`_ to `Keep-outs and
routing layers`_ and times the ports from `Port timing`_.

DRC and LVS of the fourth pass are clean as far as the kit's decks go
(``runs/top-07-route.rst``). LVS traces metal to pins only, because the kit
has no LVS deck (``runs/top-04-route.rst``).

Outline
-------

The macro is a 6:1 rectangle derived by ``flow/lundy_alu/geometry.tcl`` from
the tile's view, the channels, the strips and the edge margin. The figures
are those of the routed fourth pass (``runs/top-07-route.rst``).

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

The positions below were read from the routed layout of the fourth pass
(``runs/top-07-route.rst``). The east edge has no pins.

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
power at TT (125.1 mW for the macro, ``runs/top-07-route.rst``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile
     - Top
     - Sum (limit 2%)
   * - VDD
     - 0.353%
     - 1.240%
     - 1.593%
   * - VSS
     - 0.229%
     - 1.221%
     - 1.450%

The tile's figures are from ``runs/tile-08-port-hold.rst``, the top's and
the sums (``make check-ir``, PASS) from ``runs/top-07-route.rst``. The top's
figures are not final.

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

The routed layout of the fourth pass (``runs/top-07-route.rst``) has
signal wire on M1 to M7 and none on M8 or M9. Every layer from M1 to M9 is therefore taken inside the outline, and the
GPU top level must treat the whole outline as a routing blockage on M1 to
M9 except for its connections to the M9 straps. No placement halo is set by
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
from the edge at the pin, on the routed fourth pass with sign-off's
extracted parasitics (``runs/flat-03-top-07.rst``). The top's own registers
set the reference for the port budgets in `Port timing`_. The tiles'
registers are listed because the block balances the top's registers to
them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers, mean (range)
     - Tile registers, mean (range)
   * - ``clk``
     - SS
     - 790.1 ps (722.6 to 978.4 ps, 4,359 registers)
     - 810.9 ps (755.6 to 867.1 ps, 44,000 registers)
   * - ``clk``
     - TT
     - not recorded
     - not recorded
   * - ``clk``
     - FF
     - 548.1 ps (508.7 to 714.3 ps)
     - 569.0 ps (520.5 to 626.5 ps)
   * - ``hclk``
     - SS
     - 108.2 ps (98.9 to 113.4 ps, 167 registers)
     - none
   * - ``hclk``
     - TT
     - not recorded
     - none
   * - ``hclk``
     - FF
     - 69.1 ps (63.5 to 73.0 ps)
     - none

These are fourth-pass figures. The fifth pass rebuilds the ``clk`` tree, so
its insertion delay will move. The post-route sign-off database of the
fourth pass read a mean of 786.1 ps at SS before the clock ECO
(``runs/top-07-route.rst``).

Port timing
-----------

Every port other than the clocks, the resets and ``scan_en`` goes to or
comes from a flip-flop next to its pin. The SDC counts every budget from
the mean clock arrival at the top's own registers, which the sign-off
procedure ``at_mean_arrival`` gives as the register nearest that mean. The
tiles' registers are not in that mean. An input budget is the time the
outside may take after that arrival, and an output budget the time the
outside needs before the next one. The minimum input and output delays are
zero from the same point. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 4 fF in the block's closure, and a weaker
driver or a larger load must be checked again.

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
     - 1,270.1
     - 1,376.8
     - 790.1
   * - load return
     - SS
     - 1,220.1
     - 1,426.8
     - 790.1
   * - export
     - SS
     - 1,320.1
     - 1,326.8
     - 790.1
   * - issue
     - FF
     - 1,028.1
     - 1,134.8
     - 548.1
   * - load return
     - FF
     - 978.1
     - 1,184.8
     - 548.1
   * - export
     - FF
     - 1,078.1
     - 1,084.8
     - 548.1
   * - AHB-Lite
     - SS
     - 1,708.2
     - 2,508.2
     - 108.2
   * - AHB-Lite
     - FF
     - 1,669.1
     - 2,469.1
     - 69.1

The latest input is the mean arrival plus the budget, the latest output the
mean arrival plus the period less the budget, and the earliest time is the
mean arrival. The table uses the fourth pass's insertion delays
(``runs/flat-03-top-07.rst``) and is not final. TT is not given, because
the TT insertion delay was not recorded.

``rst_n`` is asynchronous. It is bounded inside the block to one core
period from the pin to its synchronizer and has no hold check, so the GPU
top level needs no timing on it. ``scan_en`` is held constant by case
analysis in both modes, so no path from it is timed, and it must be
changed only between shift and capture with time for it to settle through
the block. That time has not been characterised.

In the fourth pass one input path misses its budget: ``ld_valid`` to the
lane 15 load-return clock gate is -7.3 ps at SS (``runs/top-07-route.rst``),
so ``ld_valid`` must arrive 7.3 ps before the load-return figures above
until a later pass closes it.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain, and the two
are independent. Every flip-flop with a reset uses a synchronous reset, so
each reset must be held for at least four cycles of its clock with the
clock running. Outputs are unknown at
power-up until the clock has run through a reset. The top's ``scan_out``
ports are known after reset in functional mode (``make check-reset-top``,
``runs/top-07-route.rst``).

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

The tile chains are from ``runs/tile-08-port-hold.rst``. The top's eight
chains hold 4,526 scan flip-flops (``make check-scan-top``,
``runs/top-07-route.rst``), split by clock as in ``runs/flat-03-top-07.rst``.
The kit's scan flip-flop has only an inverting output, which feeds the next
scan input, so the data inverts from each flip-flop to the next and the
pattern generator must be told so. No chain ends on the first stage of a
synchronizer.

Vt mix and leakage
------------------

The shares are counts of standard cells, without taps, fill, decap and the
tiles, and the leakage is at TT (0.7 V, 25 C), from ``make check-vt-tile``
and ``make check-vt-top``. The project's limits are SLVT at most 35% and RVT
at least 30% at each level.

.. list-table::
   :header-rows: 1

   * - Level
     - SLVT
     - LVT
     - RVT
     - Leakage at TT
     - Run
   * - tile, one instance
     - 25.3%
     - 18.0%
     - 56.7%
     - 118.07 uW
     - ``runs/tile-08-port-hold.rst``
   * - top, own cells
     - 19.5%
     - 36.9%
     - 43.5%
     - 113.49 uW
     - ``runs/top-07-route.rst``

The macro's leakage at TT is therefore about 2.00 mW (sixteen tiles and the
top's own cells). The top's figures are not final, because the fifth pass
changes the clock tree and the Vt recovery. The Vt mix of both levels is
reported in the :doc:`Vt report <vt_report>`.

Open items
----------

The top's sign-off of the fourth pass is open on slack, clocks and
electrical rules (``runs/top-07-route.rst``, ``signoff/pending``).

- Setup at SS misses by 7.3 ps on ``ld_valid`` to the lane 15 load-return
  clock gate.
- Hold at FF misses on 59 endpoints, worst -18.9 ps, all at the pins of
  ``u_tile_7``, whose clock pin arrives late.
- Three chain-end registers that drive ``scan_out[86:80]`` are clocked
  173 ps after the mean at SS, against a limit of 53.3 ps.
- Clock slew at TT is over the limit on 92 pins (125 ps), and slew at SS on
  19 pins (426 ps).
- Flat timing of both levels fails (``runs/flat-03-top-07.rst``). Hold at
  FF is -26.3 ps inside ``u_tile_7`` (133 endpoints), whose registers are
  clocked 68 ps after the top's mean. Setup at SS is -27.0 ps on three of
  the top's port paths when their budgets count from the mean of every
  register, tiles included (810.9 ps against 790.1 ps at SS).

The Liberty and abstract views of the top, and the TT insertion delays, do
not exist yet. Every figure of the top in these notes is to be replaced
with the signed-off pass's.
