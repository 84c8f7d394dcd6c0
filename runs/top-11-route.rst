Top: eighth and ninth passes, repeaters planned at placement
=============================================================

The eighth pass reruns the top from placement (synthesis and floorplan of
the fifth pass, ``runs/top-08-route.rst``) with the flow of ``f1d92db``,
on the same recovered tile views (``runs/tile-09-leakage.rst``). It was
stopped in its routing session, after the first route, when the session
left two clock leaves unsplit (below); the ninth pass reruns the route
stage from the same global route with the flow of ``3f22c39``. It is
the third approach to the top's slew misses, after repair to the limit in
the routing session (sixth pass) and repair to 25% under it with
threshold-voltage swaps on the routed database (seventh pass).

Cause
-----

The seventh pass (``runs/top-10-route.rst``) ended SIGNOFF OPEN on two
slew pins (worst 421.1 ps at SS against 320 ps) and three hold endpoints
at FF (worst -3.1 ps). Both came from the route after the in-session ECO,
which routes every net again:

- the worst slew net, ``u_broadcast/decode_const[10]``, is 190 um long
  with two loads. It read under 240 ps on the first route's extraction and
  421 ps on the new route, which put it on the lower layers (8.75 kOhm
  against 5.49 kOhm on its neighbour). A wire's delay and slew grow with
  the square of its length, so a stage that long has no margin against
  the layers the router picks;
- the ECO itself was large because the placement left 1,878 signal nets
  over 100 um (longest 310 um): the repair at global route resized 561
  cells and placed 135 buffers, and the session then resized 350 more and
  placed 134 repeaters, all of which the new route had to fit in
  (23,243 violations at its start);
- the three hold endpoints had over 3 ps at FF on the first route's
  extraction, the session's hold goal, and -11.4 ps on the new route
  before the eco stage's swaps took them to -3.1 ps.

Fix (``f1d92db``)
-----------------

- ``flow/lundy_alu/place_repeaters.tcl``, run before legalization
  (``PRE_DETAIL_PLACE_TCL``, after the port buffers return to their pins):
  ``repair_design -max_wire_length 100 -slew_margin 25`` on the fitted
  placement parasitics (``wire_rc.tcl``). No signal stage is longer than
  100 um, which at the worst layer's resistance has about a quarter of the
  190 um net's wire delay.
- ``ECO_ROUTE_HOLD_MARGIN`` 3 -> 8 ps: the session repairs hold at FF to
  8 ps, and its slew and setup moves may not take a hold worst slack
  under that goal. The seventh pass's misses moved by up to 14.4 ps on
  the new route, of which the eco stage's swaps took back 8.3 ps.

Placement
---------

::

    [INFO FLW-0905] 14393 cells released from their placement regions
    [INFO FLW-0906] 2448 port buffers placed at their pins
    [INFO FLW-0907] place repeaters: 1878 nets over 100 um of bounding box (longest 310.117 um), 190 pins over the slew limit, 21096 cells
    [INFO RSZ-0034] Found 846 slew violations.
    [INFO RSZ-0037] Found 1811 long wires.
    [INFO RSZ-0039] Resized 616 instances.
    [INFO RSZ-0038] Inserted 2810 buffers in 1841 nets.
    [INFO FLW-0908] place repeaters: 235 nets over 100 um of bounding box (longest 192.594 um, multi-load nets are measured by their whole box), 0 pins over the slew limit, 2810 cells added

Legalization moved cells by 0.7 um on average (70.2 um at most, a port
buffer), with no placement violation. The same step run on the seventh
pass's resized placement in a scratch folder gave the same lines.

Clock tree
----------

The tree made the same decisions as in the fifth pass (three late leaves
re-parented, the tiles balanced to 782.3 to 790.0 ps at SS) and hold repair
placed 416 buffers (416 before).

Global route
------------

No overflow on any layer. Figures of the flow's report on the fitted
global-route parasitics (``5_1_grt_top.rpt``), fifth pass (the seventh
pass's global route) against this pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth to seventh pass
     - Eighth pass
   * - setup, SS
     - -7.4 ps, 7 endpoints
     - +7.6 ps, 0
   * - hold, FF
     - -1.4 ps, 1 endpoint
     - +5.3 ps, 0
   * - slew repair after global route (30% margin)
     - 708 pins: 561 resized, 135 buffers
     - 12 pins: 19 buffers
   * - hold buffers after global route
     - 7
     - 1
   * - clk registers, mean latency at SS
     - 789.9 ps
     - 820.2 ps
   * - standard cells, area
     - 29,068, 3,920.8 um2
     - 31,524, 4,275.5 um2
   * - global-route wire length
     - 516,879 um
     - 529,803 um

The repeaters add 2,456 cells and 355 um2 (9%) to the top's own cells.

First route and the eighth pass's routing session
-------------------------------------------------

The first detailed route reached 0 violations after its eighth iteration,
as in the earlier passes (10,001 violations after the first iteration,
1,872 after the second). It took 2 h 05 min at 14 threads, beside the
tile's flow of the release run at 8 threads (1 h 40 min alone in the
seventh pass).

Slew on the first route's extraction, counted at both corners as the
session counts it (a scratch session on the first route's database and
SPEF; the seventh pass's counts are the session's own lines):

.. list-table::
   :header-rows: 1

   * - Pins
     - Seventh pass
     - Eighth pass
   * - over the limit of 320 ps
     - 38
     - 47
   * - over 240 ps
     - 1,551
     - 621

The planned repeaters took the pins over 240 ps down by 60%, but not the
pins over the limit: all 47 are loads of three constant-store nets of 26
to 70 loads within 50 to 75 um (``u_const_store/net6929``, a ``BUFx3``
driving 26 loads over 75 um, 358.6 ps; ``net6986``, 70 loads;
``net6924``, 47 loads). They are short and read under 240 ps on the
placement estimate; their routed capacitance is what the estimate misses.
A wire-length limit does not reach them; a fanout limit in the placement
repair would.

The session then found 8 clock leaves with a sink over 50 ps and split
six of them. Two, ``clk_skew_grt_14418188`` (111.0 ps) and
``clk_skew_grt_16018204`` (115.1 ps), stayed unsplit::

    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_14418188 (111.0 ps) not split: hold fast worst
    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_16018204 (115.1 ps) not split: hold fast worst
    [INFO FLW-0876] eco route: 312 hold endpoints under 8 ps at fast, 0 setup endpoints under 0 ps at slow

A split was undone when the worst hold slack fell below where it was or
below its goal, whichever was lower. The seventh pass started its session
at -13.3 ps of hold at FF and could split every leaf; this pass started
at -2.9 ps and could not. Two leaves at 111 and 115 ps at SS would have
failed the clock slew limit of 60 ps at TT, so the pass was stopped
(its first route's database and extraction are kept outside the
repository for the figures above).

Fix (``3f22c39``): a split may take the worst hold slack down to
``ECO_ROUTE_CLOCK_HOLD_FLOOR``, -25 ps at the top, since the delay cells
placed right after mend endpoints that deep (the seventh pass's worst,
-13.3 ps at FF, went to +11.2 ps with one ``HB2xp67``). The rejection
line now gives the figure that stopped a split.

Ninth pass
----------

The route stage reran from the same global route at 21:14 with the flow
of ``3f22c39``. The first route repeated the eighth pass's iteration for
iteration (10,001, 1,872, 1,153, 55, 16, 9, 9, 0 violations) and ended at
about 23:05, 1 h 50 min at 14 threads. With the new floor the session
split all eight leaves::

    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_14418188 (111.0 ps, 28 sinks over 61 um) split among 3 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_16018204 (115.1 ps, 13 sinks over 93 um) split among 4 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0876] eco route: 315 hold endpoints under 8 ps at fast, 0 setup endpoints under 0 ps at slow

The rest of the routing session, the eco and final stages and a short
sign-off ran after this record was first written (23:17). The build
folder of the ninth pass was then lost with the build machine, which was
replaced between sessions, so its logs and reports are not kept; the
figures below are those read from them in the session and noted there.

Routing session, after the splits:

- slew: 47 pins at the limit of 320 ps and 616 over 240 ps on the first
  route's extraction, 215 over 240 ps after the session's repair;
- 253 delay cells for hold, 5 repeaters (on the constant-store nets
  ``net6929``, ``net6924``, ``net9086``, ``net9073``, ``net6937``) and 29
  cells resized; the timing part of the session took 1,236 s;
- 595 nets routed again, with 6,477, 805, 427, 20, 4, 4 and 0 violations
  over the router's iterations, in 6,001 s; the route stage ended at
  01:12 and the eco and final stages at about 01:40.

Short sign-off (``signoff run signoff/lundy_alu.toml --only
slack,electrical`` and then ``--only clocks``, signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass (``runs/top-10-route.rst``)
     - Ninth pass
   * - setup, SS
     - +9.5 ps
     - +24.5 ps
   * - hold, FF
     - -3.1 ps, 3 endpoints (constant store)
     - -6.0 ps, 5 of 12,715 endpoints, worst
       ``u_wport_arbiter/pending[4]$_SDFF_PN0_/QN`` to
       ``u_const_store/g_entry[2].value[14]$_DFFE_PN_/SI`` (scan shift
       paths, in both modes)
   * - slew (electrical)
     - 2 pins at SS, worst 421.1 ps
     - pass at every corner
   * - clock-pin slew, TT
     - pass
     - 63.5 ps at ``u_issue/stall_event$_SDFF_PN0_/CLK`` against 60 ps,
       4 of 4,526 pins over (both modes)
   * - port-register skew
     - pass
     - pass

The planned repeaters closed slew: no pin is over the limit at any corner.
Two misses remain, both new against the seventh pass:

- hold: the session repaired hold at FF to 8 ps on the first route's
  extraction, with the clock as its splits left it; the five scan-shift
  endpoints ended 14 ps lower after the route that follows. The split
  leaves' new nets were judged on placement estimates there, and the
  eco stage's threshold-voltage swaps could not take the rest back;
- clock slew: ``stall_event`` is a port register (it captures
  ``iss_valid``), so the clock ECO may slow its clock cells. It judged
  clock slew at SS against 70 ps, or against the group's own worst where
  that was higher, while sign-off holds clock pins to 60 ps at TT, and a
  wire-bound slew is barely lower at TT than at SS (the clock leaves of
  the fifth pass read the same at both).

A full sign-off and ``make check-flat`` of this pass were started at
01:53 in a clone of ``4e42409``; their results were lost with the build
folder before they were read.

Fix for the tenth pass (``fa614e5``)
------------------------------------

- ``flow/lundy_alu/cts_boundary.tcl``: a leaf's boundary delay chain is
  split into stretches of at most 30 um a side (``ALU_LEAF_SPAN``), one
  chain per stretch at its registers' centre, each as long as the leaf's
  chain was. A chain placed at one register drove the rest of its leaf
  from there, and those leaves were the eight that the routing session
  had to split after the route.
- ``flow/lundy_alu/eco_clock.tcl``: the clock ECO loads the typical corner
  and judges clock slew at TT against 55 ps (``ALU_ECO_CLOCK_SLEW``); a
  group already over it is left alone, and before the groups every clock
  pin over it at TT gets a faster threshold voltage on the cell that
  drives it where that cell has one.
- ``ECO_ROUTE_HOLD_MARGIN`` 8 -> 14 ps, the move that the ninth pass's
  hold misses made on the route after the session.

The tenth pass rebuilds both levels from the committed files in an empty
build folder, since the ninth pass's folder is gone.
