Top: sixth pass, ECO inside the routing session
===============================================

The sixth pass starts from the global route of the fifth
(``runs/top-08-route.rst``), whose clock tree, hold buffers and global
routes it keeps. It changes the route stage and the final stage only, with
the flow of ``fc9e134`` and ``608f54a``.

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
them, into 21 buffers, and 41 delay cells went to the 45 hold endpoints
under 3 ps that the splits left (four are output ports, which the repair
leaves alone). The setup repair was still running on the two clock-gate
enables when the session landed, so the incremental route has not run and
the stage has no result. Its line above shows a fault: the endpoint's name
is empty and its slack after the move reads as infinite, so the repair
judges the move on the other figures alone. It is not fixed yet.

Not done
--------

The second run was stopped with the session. Nothing after the route
stage ran: no eco stage, final stage, leakage recovery or sign-off on the
sixth pass, and no figure of the pass can be compared with the fifth yet.
Because the stage did not finish, the next make runs the whole route stage
again (about 2 h 15 min at 14 threads, then the ECO).
