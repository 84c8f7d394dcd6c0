Top: sixth pass, ECO inside the routing session
===============================================

The sixth pass starts from the global route of the fifth
(``runs/top-08-route.rst``), whose clock tree, hold buffers and global
routes it keeps. It changes the route stage and the final stage only, with
the flow of ``fc9e134`` and ``608f54a`` (first and second runs) and of ``8029341`` (third run).

Cause
-----

Four attempts to add delay cells after routing on a database read back
from disk did not route clean (``runs/top-07-route.rst``,
``runs/top-08-route.rst``): the router routed every net again from the
stored guides, found hundreds of markers that it had not counted in its own
run, and stopped on DRT-1231. The fifth pass was left with one hold
endpoint, two setup endpoints and five long clock leaves that threshold-
voltage swaps alone cannot mend.

Fix
---

The route stage now ends with an ECO in the router's own session, as a
``POST_DETAIL_ROUTE_TCL`` hook (``flow/lundy_alu/route_eco.tcl``):

1. The routed database is written as ``5_2_route_drt.odb``.
2. Extraction and the post-route swap scripts (``eco_extract.tcl``,
   ``eco_clock.tcl``, ``eco.tcl``) run on it in sessions of their own,
   because an extraction in the routing session drops the router's patch
   wires.
3. Their 180 swaps are applied in the routing session.
4. ``flow/eco_route.tcl`` (step ``session``) reads the extracted SPEF and
   splits clock leaves with a sink over 50 ps into 30 um stretches, each
   with a buffer of the driver's master, adds delay cells to hold
   endpoints under 3 ps at FF, gives setup endpoints under 0 ps at SS
   faster or larger cells, and gives the drivers of signal nets over their
   slew limit larger cells. Every change that leaves another figure worse
   is undone.
5. Only the new and resized cells are legalized, their nets lose their
   wires, and global and detailed routing run incrementally in the same
   session.

The route itself runs at 14 threads (8 in the fifth pass). It came out the
same iteration for iteration, 13,296 violations after the first and 0
after the eighth, in 1 h 45 min against 2 h 33 min. The final stage
recovers leakage again (``flow/leakage.tcl``), as tried on a copy of the
fifth pass.

On ORFS's ``gcd`` example the in-session route took 20 delay cells and 7
resized cells to 0 violations in three iterations, and the result, read
back in a fresh session, had no checker marker (the stored first route had
5). A run with the slew limit cut to 30 ps exercised the slew and setup
parts, and a run with every clock leaf over 1 um split exercised the
clock part, with splits undone through ``remove_buffers``: undoing them by
odb alone crashed the timer in its clock-path search.

First run
---------

The first run stopped in the setup repair, on the input port ``ld_valid``
among the drivers of a path, after its other parts had run::

    [INFO FLW-0853] route eco: 180 threshold-voltage swaps applied
    [INFO FLW-0876] eco route: 21 hold endpoints under 3 ps at fast, 2 setup endpoints under 0 ps at slow
    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_3815208 (102.7 ps, 6 sinks over 115 um) split among 3 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_4115211 (109.5 ps, 30 sinks over 79 um) split among 3 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0900] eco route: clock leaf clk_skew_3449518 (138.4 ps) not split: hold fast total
    [INFO FLW-0881] eco route: round 1 u_const_store/g_entry[1].value[12]$_DFFE_PN_/SI -25.7 -> 12.2 ps with HB3xp67_ASAP7_75t_R
    Error: detail_route.tcl, 73 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

Seven of the nine leaves over 50 ps were undone on the hold total at FF
alone, which the hold repair after them would have taken up. The setup
repair now skips drivers that are ports, the splits may lower the hold
totals, and the hold targets are read after the splits (``608f54a``).

Second run
----------

The route repeated the first run's, and the in-session ECO made these
decisions before the session had to land at 04:31::

    [INFO FLW-0900] eco route: 9 clock leaves with a sink over 50 ps
    [INFO FLW-0900] eco route: clock leaf clk_skew_3449518 (138.4 ps, 13 sinks over 93 um) split among 4 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0900] eco route: clock leaf clk_skew_3529526 (104.4 ps, 24 sinks over 66 um) split among 3 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0900] eco route: clock leaf clk_skew_5009674 (115.5 ps, 28 sinks over 61 um) split among 3 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_3815208 (102.7 ps, 6 sinks over 115 um) split among 3 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0900] eco route: clock leaf clk_skew_grt_4115211 (109.5 ps, 30 sinks over 79 um) split among 3 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0876] eco route: 45 hold endpoints under 3 ps at fast, 2 setup endpoints under 0 ps at slow
    [INFO FLW-0883] eco route: setup  -34.6 -> inf ps, u_load_return/place9018 BUFx5_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL

Eight leaves were split, the five over the limit in the fifth pass among
them, into 23 buffers (the first version of this record said 21, a miscount of the lines above), and 41 delay cells went to the 45 hold endpoints
under 3 ps that the splits left (four are output ports, which the repair
leaves alone). The setup repair was still running on the two clock-gate
enables when the session landed, so the incremental route has not run and
the stage has no result. Its line above shows a fault: the endpoint's name
is empty and its slack after the move reads as infinite, so the repair
judges the move on the other figures alone. It was fixed before the third
run.

Third run
---------

Before the third run the in-session ECO got three changes (``ee0884c``,
``03d24e5``, ``8029341``):

- The setup repair kept the endpoint's name. In the second run the loop
  over the path's drivers overwrote it with the last driver pin, which
  for ``ld_valid`` is a port, so the endpoint read as empty with an
  infinite slack and the move was judged on the other figures alone.
- Each setup round reads the endpoint's worst path again and may, besides
  resizing a cell, put a repeater halfway along a stage longer than 60 um
  (``BUFx12f`` or ``BUFx6f``, SLVT), with the loads of the stage's net
  that lie nearer its far end than its driver. The fifth pass's two setup
  misses were ``ld_valid``'s stages across the north strip, 69 to 119 ps
  each at under 42 ps of slew: wire delay, which resizing the drivers
  gains little of. The trial estimates the stage's nets from placement and
  reads its gain against the same estimate without the repeater. The repair
  aims at 5 ps over 0 at SS, in up to 8 rounds.
- A net still over its slew limit after the driver resizing gets a
  repeater halfway to its far loads where they are over 60 um from the
  driver, kept if the estimated slew on the net's loads falls by a fifth
  and no other figure gets worse. The fifth pass's 38 slew pins at SS were
  long nets of the north strip whose routed slew read about 1.9 times the
  placement estimate, so the estimate alone cannot show the miss.

On ``gcd`` the setup part made 1,054 repeater trials and kept none (its
stages are under 15 um), and with the slew limit forced to 18 ps the slew
part kept 7 repeaters; both routed to 0 violations in the session. Two
faults were found on the way and fixed: the timer lists a path's pins from
the endpoint back, and estimating a net before the session's first
inserted cell crashed the estimator (computeAverageCutResistance), so one
buffer is inserted and removed first.

The route repeated the earlier runs' (13,296 violations after the first
iteration, 0 after the last, 1 h 52 min at 14 threads). The in-session ECO
then made these decisions in 255 s of timing work::

    [INFO FLW-0853] route eco: 180 threshold-voltage swaps applied
    [INFO FLW-0900] eco route: 9 clock leaves with a sink over 50 ps
    [INFO FLW-0900] eco route: clock leaf clk_skew_3449518 (138.4 ps, 13 sinks over 93 um) split among 4 BUFx12f_ASAP7_75t_SL
    [INFO FLW-0876] eco route: 45 hold endpoints under 3 ps at fast, 2 setup endpoints under 0 ps at slow
    [INFO FLW-0883] eco route: setup round 1 u_load_return/g_lane[15].u_lane_gate/u_icg/ENA -34.6 -> 27.7 ps, u_load_return/eco_setup_916273 BUFx12f_ASAP7_75t_SL between u_load_return/wire9129/Y and u_load_return/place9016/A (2 loads)
    [INFO FLW-0899] eco route: 38 slew violations, 21 drivers to try
    [INFO FLW-0903] eco route: slew net u_handshake/net8429 (176 um) gets u_handshake/eco_setup_1216276 BUFx6f_ASAP7_75t_SL for 1 loads, estimated load slew 410.4 -> 101.0 ps
    [INFO FLW-0903] eco route: 7 repeaters on slew nets
    [INFO FLW-0884] eco route: 41 delay cells and 8 repeaters added (8 repeater trials), 14 cells resized, 0 swapped to another threshold voltage
    [INFO FLW-0885] eco route: 157 nets to route again

The same eight clock leaves were split into 23 buffers and the same 41
delay cells placed as in the second run. One repeater on ``ld_valid``'s
stage from ``wire9129`` to ``place9016`` took the lane 15 gate's enable
from -34.6 to +27.7 ps on the estimate, and the lane 14 gate's enable
met with it. Driver resizing took the slew violations from 38 to 7 and
a repeater on each of the last seven nets (140 to 198 um) took their
estimated load slew to between 68 and 111 ps.

The detailed route after the ECO is not incremental: in the session the
router read all 284,790 guides again and routed every net: 6,868
violations after its first iteration (13,296 in the first route), 633,
333, 4, 1, 1 and 0 after the next six, in 1 h 06 min (3,949 s) against
1 h 52 min for the first route. The stage took 3 h 19 min in all. Since
every net is routed again, the ECO's decisions, taken on the first route's
extraction, meet nets that are routed afresh; this is what the slew
figures below show.

Swaps after the route stage and the final stage
------------------------------------------------

The eco stage (``eco_clock.tcl``, ``eco.tcl`` on the stage's extraction)
then swapped 5 clock cells for the port-register groups (mean arrival of
the 4,359 ``clk`` registers 793.8 to 794.1 ps at SS) and 24 cells for hold
and setup::

    [INFO FLW-0960] hold eco: 9 endpoints miss hold, worst 7.3 ps at SS, -7.1 ps at FF
    [INFO FLW-0963] hold eco: 24 swaps kept, 0 undone (), 0 cells skipped; setup SS WNS -9.5 -> -8.3 ps, TNS -17.8 -> -8.3 ps; setup FF WNS 163.6 -> 163.6 ps, TNS 0.0 -> 0.0 ps; hold SS WNS 7.3 -> 7.3 ps, TNS 0.0 -> 0.0 ps; hold FF WNS -7.1 -> 2.2 ps, TNS -16.3 -> 0.0 ps

The final stage recovered leakage on the filled database, with the check
budget of 36 and 14 timing checks::

    [INFO FLW-0930] vt recovery of 27192 cells: SLVT 5416 (19.9%) -> 5157 (19.0%), LVT 9949 (36.6%) -> 9707 (35.7%), RVT 11827 (43.5%) -> 12328 (45.3%), 501 swaps kept, 1613 undone (failed checks: hold fast 20), 2 cells skipped, 36 timing checks, setup slow WNS -8.3 -> -8.3 ps TNS -8.3 -> -8.3 ps, hold slow WNS 7.3 -> 7.3 ps TNS 0.0 -> 0.0 ps, hold fast WNS 2.2 -> 2.2 ps TNS 0.0 -> 0.0 ps
    [INFO FLW-0930] vt recovery of 27192 cells: SLVT 5157 (19.0%) -> 5071 (18.6%), LVT 9707 (35.7%) -> 9793 (36.0%), RVT 12328 (45.3%) -> 12328 (45.3%), 86 swaps kept, 343 undone (failed checks: hold fast 8), 1 cells skipped, 36 timing checks ...
    [INFO FLW-0999] leakage check, mode func: no new violation at slow, typical, fast after 587 swaps
    [INFO FLW-0999] leakage check, mode shift: no new violation at slow, typical, fast after 587 swaps

587 cells moved, the top's own leakage at TT went from 121.05 to 118.41 uW
(-2.2%, tiles left out) and its mix to 18.6% SLVT and 45.3% RVT
(``doc/vt_report.rst``). As on the fifth pass's copy, most batches were
undone on hold at FF, whose worst endpoint sits at 2.2 ps after the
repair, and the budget of checks ran out before the cells with most room.
The final stage's own report (``6_final_top.rpt``) reads setup -8.3 ps at
SS on the lane 15 gate's enable, hold +7.3 ps at SS and +2.2 ps at FF, 27
slew violations and 29,140 standard cells.

The layout picture ``runs/lundy_alu_routed.png`` is of this pass's
``6_final.gds`` (``tools/layout_picture.py``, M1 to M7).

Sign-off
--------

``signoff run signoff/lundy_alu.toml -j 10 --record`` (signoff 1.6d, both
modes) on the final database with the recovered tile's GDS merged, after
the pending rows of setup, hold and clock slew had been taken out (a run of
the slack and clocks checks alone had failed on them as rows with nothing
under them)::

    OPEN  electrical   7 of 13 items passed, 120 s
            fail slew/func/SS: 20 pins over; worst u_broadcast/place7529/A 0.3814 ns (at most 0.32), u_const_store/g_entry[5].value[32]$_DFF_P_/D 0.3359 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_broadcast/place7529/A 0.3562 ns (at most 0.32)
            fail slew/func/FF: 9 pins over; worst u_broadcast/place7529/A 0.3446 ns (at most 0.32), u_perf_counters/_1511_/B 0.3271 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 679 s
    PASS  lvs          7 of 7 items passed, 869 s
    PASS  drc          3 of 3 items passed, 3275 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=3874.6 wire_length_um=4.6905e+05 power_mw=121.76 period_ns=1.0667 setup_slack_ns=0.007467 hold_slack_ns=0.000512 ...
    SIGNOFF OPEN lundy_alu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The reason text of the electrical row in that run's report says the ECO
took the slew pins "from 38 to 0"; that was corrected in
``signoff/pending`` while the run went on, since the session measured 38
to 7 by resizing and then placed seven repeaters without a count of its
own.

The setup worst is the lane 15 gate's enable at +7.5 ps, where the flow's
own report read -8.3 ps (the same 15 to 16 ps between the two extractions
as in the fifth pass). Hold at FF is +0.5 ps, on ``iss_bundle[49]`` to its
port register. The project's checks on this database pass: scan shift (88
chains, 4,526 scan flops), the reset X-check, the Vt mix, the floorplan
check on ``6_final`` and the IR sum (VDD 0.353% + 1.189% = 1.542%, VSS
0.229% + 1.171% = 1.399%). ``make check-flat`` passes
(``runs/flat-05-top-09.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth pass (``top-08-route``)
     - Sixth pass
   * - setup, SS
     - -19.1 ps, 2 endpoints
     - +7.5 ps
   * - hold, SS / TT / FF
     - -12.9 / -15.7 / -19.9 ps, 1 endpoint
     - +7.3 / +3.0 / +0.5 ps
   * - hold buffers before routing, cells added after routing
     - 423, none (Vt swaps only)
     - 423, then 41 delay cells, 23 clock buffers and 8 repeaters
   * - port-register skew, SS / TT / FF
     - 42.9 ps at SS, within 53.3 ps
     - 41.9 / 37.0 / 32.0 ps
   * - clock slew, TT
     - 136.5 ps, 62 pins
     - 52.0 ps, 0 pins over
   * - slew, SS / TT / FF
     - 38 pins at SS, worst 410 ps
     - 20 / 1 / 9 pins, worst 381.4 ps
   * - flat timing
     - FAIL (the top's own misses)
     - PASS
   * - Vt mix, TT leakage of the top's cells
     - 19.9% SLVT, 43.4% RVT, 120.01 uW (not recovered)
     - 18.6% SLVT, 45.3% RVT, 121.05 to 118.41 uW
   * - power (workload, TT)
     - 121.6 mW
     - 121.8 mW
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - sign-off
     - FAIL on record; slack, clocks, electrical open
     - OPEN on electrical slew alone

Hand-off
--------

``make handoff HANDOFF_CORES=3`` then built the views of this pass and of
the recovered tile from the databases signed off above::

    PASS: build/lundy_alu/results/asap7/lundy_alu/base/6_final.gds places 16 copies of lundy_tile; 201 cells hold the shapes of build/lundy_tile/results/asap7/lundy_tile/base/6_final.gds
    PASS: /work/main/build/handoff/lundy_alu/lundy_alu_func.sdc.new times the routed database as the project's SDC does
    PASS: /work/main/build/handoff/lundy_alu/lundy_alu_shift.sdc.new times the routed database as the project's SDC does
    PASS: 2485 ports with LEF and Liberty pins, 22512 arcs within 2.0% of the routed database
    PASS: 304 ports with LEF and Liberty pins, 3192 arcs within 2.0% of the routed database
    PASS: 20 files in build/handoff/MANIFEST

``make check-views-cases`` then failed every damaged copy of these views
as named, at the top and at the tile (both runs exit 0). A second
``make handoff`` after the integration notes were committed wrote a
manifest naming ``51c57d6`` with no uncommitted change. The reset
X-check and the scan-shift simulation above ran on this pass's
``6_final.odb`` (``make check-reset-top``, ``make check-scan-top``).

Not done
--------

Slew is the top's last open class. Its nets were mended on the first
route's extraction, but the session's route routes every net again, so a
fix must hold on a fresh route: a planned repeater chain along the north
strip before routing, or slew margin in the in-session repair. Release 1.0
was not made.
