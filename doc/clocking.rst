Clocks, modes and timing budgets
================================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 937.5 MHz (1.066667 ns)
     - 100 MHz (10 ns)
     - datapath, decode, constant store, counters
   * - ``hclk``
     - ``hclk``
     - 250 MHz (4 ns), asynchronous to ``clk``
     - 100 MHz (10 ns)
     - AHB-Lite slave only

``clk`` is the LPDDR5-7500 command clock shared with the memory PLL output.
Timing is closed at SS, 0.63 V, 100 C, with a setup uncertainty of 30 ps, a
hold uncertainty of 8 ps and on-chip variation derates of 5%, early and late,
on cells and nets.

The modes are ``func`` and ``shift``. ``scan_en`` is held at 0 in ``func``
and at 1 in ``shift`` by case analysis. Every flip-flop is a scan flip-flop,
and every clock gate passes the clock while ``scan_en`` is high, so shift
clocks every flip-flop. There is no other test port.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the AHB domain. The release
timing and what each reset does alone are defined in :doc:`interface`.
``rst_n`` is synchronized into ``clk`` by a two-flop synchronizer
(``lundy_reset_sync``) and then reaches every part of the core through two
levels of reset registers, so the whole core domain leaves reset at one
edge. ``hresetn`` is used directly as the AHB domain's synchronous reset
because AHB-Lite releases it on an ``hclk`` edge.

Crossings
---------

Every signal that crosses between ``clk`` and ``hclk`` passes a two-flop
synchronizer (``lundy_sync``) or is held data qualified by one:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - handshake request
     - ``clk``
     - synchronizer
   * - handshake payload (operation, address, write data)
     - ``clk``
     - held data, captured on the synchronized request
   * - handshake acknowledge
     - ``hclk``
     - synchronizer
   * - core read data
     - ``hclk``
     - held data, captured on the synchronized acknowledge
   * - core reset status
     - ``hclk``
     - synchronizer
   * - ``rst_n``
     - ``clk``
     - reset synchronizer

The crossings and the asynchronous ``rst_n`` are bounded by
``set_max_delay -ignore_clock_latency`` of one core period (1.066667 ns)
with ``set_false_path -hold``. The bound keeps the payload's skew well below
the two ``clk`` periods that the request needs to pass its synchronizer. No
clock groups are used.

The acknowledge and the sequence bit of the handshake are bounded to half a
core period (533 ps) on their way to their synchronizers. The bit changes
one ``clk`` cycle before the acknowledge rises, and under reset one cycle
after it falls, so the AHB side always samples the earlier change first and
never sees an acknowledge with a bit that changed with it or after it.

Port budgets
------------

The budgets at the top's ports are the specification's. An interface's
budget applies to every port of that interface in both directions, so
``iss_ready`` has 480 ps outside, ``ld_ready`` 430 ps and ``ex_credit``
530 ps. Delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input delay
     - Output delay
   * - issue
     - ``iss_*``
     - 480 ps
     - 480 ps
   * - load return
     - ``ld_*``
     - 430 ps
     - 430 ps
   * - export
     - ``ex_*``
     - 530 ps
     - 530 ps
   * - AHB-Lite
     - ``h*``
     - 1.6 ns
     - 1.6 ns
   * - scan and others
     - ``scan_*``
     - 40% of the period
     - 40% of the period

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

The tile's budgets are the project's own. The top gets 60% of the period
outside the tile on inputs and outputs (640 ps), because every top-to-tile
path is flop to flop over at most about 130 um of wire in the top, and the
tile's own paths from a pin reach a flip-flop next to it.

The tile's minimum delays are set so that a top within its skew limits
cannot break a hold check inside the tile. They count, like the budgets,
from the mean arrival at the tile's registers, which the plan makes the
arrival of every top register too. The top may clock a port register up to
53.3 ps from that mean at SS, TT and FF, and the same bound is taken for
every top register at the boundary.

* Input: a top register that launches into the tile may be clocked 53.3 ps
  before the mean. Its fastest clock-to-output is that of
  ``SDFHx1_ASAP7_75t_SL`` at FF, 22.9 ps, or 21.8 ps with the early derate,
  and the wire in the top adds nothing that is counted. The data can then
  reach a tile pin 31.5 ps before the mean arrival, so the minimum input
  delay is -32 ps on every input but ``clk`` and ``scan_en``.
* Output: a top register that captures from the tile may be clocked 53.3 ps
  after the mean. Its largest hold time in the first row of the tables is
  that of ``SDFHx2_ASAP7_75t_R`` at FF, 30.0 ps. The data must therefore
  stay until 83.3 ps after the mean, so the minimum output delay is -84 ps.

These bounds hold whatever the one-sided boundary skew below achieves. The
tile's hold repair pays for them with delay on its port paths, inside its
40% of the period.

Clock tree
----------

``clk`` enters on the west edge. The tree builder starts at the pin,
repeats the long run to the centre of the die and builds an H-tree over the
top's registers, its clock gates and the sixteen tile ``clk`` pins. It reads
the tile's insertion delay from the tile's Liberty view
(``min_clock_tree_path`` and ``max_clock_tree_path``) and balances the tile
pins against the top's registers with it, so that the top's registers come
out within about 40 ps of the flip-flops inside the tiles.

Every top flip-flop on ``clk`` is then clocked at one latency, equal to the
arrival at the flip-flops inside the tiles (tile pin plus the tile's
insertion delay), port registers included. Every port register must be
within 53 ps of the mean arrival at every corner. On the top-to-tile
boundary the skew is one-sided in the direction that is safe for hold: the
top's launching flip-flops (broadcast, load and reset registers) are clocked
10 to 30 ps after the tile's flip-flops, and the top's export capture
flip-flops 10 to 30 ps before them.

The stock tree of a 6:1 die ends some leaves of the register tree far
from the branch that feeds them, behind several wire repeaters, and the
balance below can only add delay. Before the balance,
``flow/lundy_alu/cts_leaves.tcl`` therefore takes each register leaf more
than 40 ps after the tree's median arrival at SS and connects it to the
tree net that brings it nearest the median, counting the new wire at
0.46 ps/um. The move is kept only where the leaf arrives at least 20 ps
earlier, and the repeaters that served only the old connection are
removed.

A script after the tree (``flow/lundy_alu/cts_boundary.tcl``) sets these
offsets with delay buffers. A group is the registers behind one clock gate,
or the ungated registers of one leaf net, and its delay goes in front of the
gate's clock pin or the registers' own. The script works in this order:

#. The sixteen tile pins are brought to one arrival, late enough for every
   export group to sit 20 ps before its tile. That arrival is fixed once,
   from the latest tile and the export groups' needs, and each tile's chain
   of ``BUFx6f_ASAP7_75t_SL`` is placed over the tile's ``clk`` pin, so that
   the last net of the chain is short.
#. Each group that launches into a tile or captures from it is delayed
   until its mean arrival at SS is 20 ps after or before its tile.
#. Every other group is delayed to the tiles' mean arrival.

A leaf group whose registers spread over more than 30 um gets one chain
for each stretch of 30 um, placed at the centre of its registers, so that
no chain drives a long leaf. The chain buffers are legalized before every
measurement: buffers inserted at one spot beside a crowded clock gate are
spread over several rows by the placer, and measured unlegalized such a
chain delayed its group by twice the planned step.

The windows are set on each group's mean. The registers of one group spread
by about 25 ps, and the hold checks at the top's ports count from the mean
arrival of all registers, so a group set by its earliest register would
push the load registers late and cost a hold buffer on most ``ld_data``
bits.

The tile's own tree starts at its ``clk`` pin at the centre of its north
edge. Its insertion delay is planned below 180 ps at SS and its skew below
30 ps. The tree builder puts one root and one branch buffer below every clock
gate, which sets a floor near 150 ps (``runs/tile-06-clock-study.rst``). The tile's Liberty views are written from an SDC without
``set_driving_cell``, one corner per session, so that the top does not read
hold as better than flat timing does.

The tree is built, balanced and hold-repaired on estimated parasitics, with
every clock wire at M5's resistance and capacitance. Per stage that
estimate is unbiased against the extracted routed tree, but the long nets
behind the repair's wire buffers are up to 37 ps off a stage in either
direction, and end to end the arrival at a register or tile pin is 32 ps
off (one standard deviation, ``runs/top-06-wire-fit.rst``). The values that
placement, the tree and global routing estimate with are therefore fitted
to an extracted routed top (``flow/lundy_alu/wire_rc.tcl``, made by
``tools/fit_wire_rc.tcl`` and ``tools/fit_clock_arrival.tcl``). Global
routes with the platform's layer values scaled by 0.70 in resistance and
0.90 in capacitance are 19 ps off per sink, so the top is routed once with
them before timing repair (``flow/lundy_alu/grt_pre.tcl``), and the
boundary script runs again on those routes. Hold is then repaired on the
same parasitics with a 10 ps margin.

What is left is corrected after detailed routing on extracted parasitics.
``flow/lundy_alu/eco_clock.tcl`` slows each port-register group that is
more than 20 ps early against the mean by giving the clock cells that
serve only that group a higher threshold voltage, which changes no wire;
``flow/lundy_alu/eco.tcl`` then does the same on the data paths of the hold
misses and, the other way, on setup misses. Delay cells after routing need
an ECO route, which is not in the flow.

At both levels the clock gates are swapped to ``ICGx2_ASAP7_75t_SL`` before
the tree is built (the RTL instantiates ``ICGx1_ASAP7_75t_R``): the tile's
tree is about 20 ps shorter with them (``runs/tile-07-clock-slew.rst``), and
the gates' enable setup is about 20 ps less.

``hclk`` has its own small tree at the west end.
