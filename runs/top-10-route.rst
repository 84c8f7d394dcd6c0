Top: seventh pass, slew repair with margin in the routing session
=================================================================

The seventh pass starts from the same global route as the fifth and sixth
(``runs/top-08-route.rst``). It reruns the route stage with the flow of
``cab1985`` and the eco and final stages with the flow of ``d18bc87``.

Cause
-----

The sixth pass (``runs/top-09-route.rst``) ended SIGNOFF OPEN on slew
alone: 20 pins at SS, worst 381.4 ps against 320 ps. They are four nets:
three broadcast decode nets (``u_broadcast/decode_ctrl[68]``, ``[69]``,
``[71]``, 150 to 190 um, an ``INVx5`` driving two buffers) and the 20-load
net of ``place8685`` (123 um, 16 constant-store registers). The
in-session ECO had resized their drivers until they read just under
320 ps on the first route's extraction, and the route after the ECO, which
routes every net again, put them over. Read on the sixth pass's
sign-off parasitics, SLVT drivers would take those nets down by 2 to 9%
(381.4 to 360.1 ps on the worst), too little for the worst two.

Fix
---

- ``flow/eco_route.tcl`` (``cab1985``): with ``ECO_ROUTE_SLEW_MARGIN``
  the slew repair counts against the limit less that many percent, by a
  design-wide ``set_max_transition`` that is put back afterwards. The top
  sets 25% of 320 ps, an aim of 240 ps. On ``gcd`` with the aim forced to
  19 ps it resized 17 drivers and placed 5 repeaters, and the session
  routed to 0 violations.
- ``flow/lundy_alu/eco_slew.tcl`` (``d18bc87``), in the eco stage after
  the hold and setup swaps: the driver of each signal net over the limit
  on the stage's extraction gets a lower threshold voltage, kept only if
  the net's violations go and no timing or capacitance figure gets worse.
  On the sixth pass's routed top it took the flow's count from 27 to 9
  pins (three drivers to SLVT) with timing unchanged.

Route stage
-----------

The first route repeated the earlier passes' iteration for iteration
(13,296 violations after the first iteration, 0 after the eighth). The
in-session ECO then made the same clock, hold and setup decisions as the
sixth pass (8 clock leaves split, 41 delay cells, the repeater on
``ld_valid``'s stage, -34.6 to +27.7 ps on the lane 15 gate's enable), and
the slew repair against 240 ps::

    [INFO FLW-0904] eco route: 38 slew violations at the limit, repair aims at 240.0 ps (25% under 320 ps)
    [INFO FLW-0899] eco route: 1551 slew violations, 459 drivers to try
    [INFO FLW-0903] eco route: 133 repeaters on slew nets
    [INFO FLW-0904] eco route: 133 slew violations at 240.0 ps after the repair
    [INFO FLW-0884] eco route: 41 delay cells and 134 repeaters added (8 repeater trials), 350 cells resized, 0 swapped to another threshold voltage
    [INFO FLW-0885] eco route: 1055 nets to route again
    [INFO FLW-0874] eco route: timing took 1448 s
    [INFO FLW-0874] eco route: detailed_route took 6131 s

Resizing took the pins over 240 ps from 1,551 to 372, and 133 repeaters
the rest to 133. The route after the ECO started from 23,243 violations
(6,868 in the sixth pass) and reached 0 after its eighth iteration
(1,816, 1,137, 114, 47, 32, 23, 0), in 1 h 42 min. The stage took 4 h 00
min at 14 threads.

Eco and final stages
--------------------

::

    [INFO FLW-0960] hold eco: 5 endpoints miss hold, worst 5.7 ps at SS, -11.4 ps at FF
    [INFO FLW-0963] hold eco: 25 swaps kept, 0 undone (), 0 cells skipped; setup SS WNS -61.1 -> -5.8 ps, TNS -392.8 -> -5.8 ps; setup FF WNS 165.5 -> 165.5 ps, TNS 0.0 -> 0.0 ps; hold SS WNS 5.7 -> 5.9 ps, TNS 0.0 -> 0.0 ps; hold FF WNS -11.4 -> -3.1 ps, TNS -19.7 -> -5.7 ps
    [INFO FLW-0965] hold eco: still missing u_const_store/g_entry[13].value[53]$_DFF_P_/D -3.1 ps
    [INFO FLW-0965] hold eco: still missing u_const_store/g_entry[13].value[54]$_DFF_P_/D -1.6 ps
    [INFO FLW-0965] hold eco: still missing u_const_store/g_entry[1].value[12]$_DFFE_PN_/SI -1.0 ps
    [INFO FLW-0983] slew eco: 2 slew violations on 2 signal nets with a driving cell
    [INFO FLW-0987] slew eco: net u_broadcast/decode_const\[10\], u_broadcast/_1423_ INVx5_ASAP7_75t_R left, load slew 421.1 ps
    [INFO FLW-0987] slew eco: net u_handshake/net8624, u_handshake/place8625 BUFx3_ASAP7_75t_L left, load slew 336.2 ps

The new route left setup at -61.1 ps at SS on the flow's extraction (the
swaps took it to -5.8 ps), hold at FF at -11.4 ps, of which the swaps
mended all but three constant-store endpoints, and two nets over the slew
limit that SLVT drivers cannot bring under it. The final stage's leakage
recovery kept 937 swaps: TT leakage of the top's own cells 124.27 to
118.82 uW, SLVT 20.3% to 18.2%, RVT 43.2% to 46.6%, no new violation in
either mode at SS, TT or FF. The final report reads 29,266 standard cells,
3,958.3 um2, 2 slew violations.

Sign-off
--------

A run of the slack and electrical checks alone (``--only``, its own
``--out``) on the final database::

    OPEN  electrical   7 of 13 items passed, 132 s
            fail slew/func/SS: 2 pins over; worst u_broadcast/place7665/A 0.4211 ns (at most 0.32), u_handshake/place8624/A 0.3362 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst u_broadcast/place7665/A 0.3934 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst u_broadcast/place7665/A 0.3804 ns (at most 0.32)
    FAIL  slack        28 of 30 items passed, 133 s
            fail hold/func/FF: -0.003052 ns (at least 0), u_handshake/access_data[21]$_DFF_P_/QN to u_const_store/g_entry[13].value[53]$_DFF_P_/D; 3 of 12715 endpoints miss, by 0.005726 ns in all
    figures: period_ns=1.0667 setup_slack_ns=0.009461 hold_slack_ns=-0.003052

Setup is met by +9.5 ps at SS. ``signoff/pending`` then got a hold row
beside the slew row, and the whole run went on with ``--record``
(results below).

``signoff run signoff/lundy_alu.toml -j 12 --record`` (signoff 1.6d) on
the final database::

    OPEN  electrical   7 of 13 items passed, 178 s
    OPEN  slack        28 of 30 items passed, 182 s
    PASS  power        4 of 4 items passed, 580 s
    PASS  clocks       16 of 16 items passed, 756 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  lvs          7 of 7 items passed, 931 s
    PASS  drc          3 of 3 items passed, 3037 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=3901.5 wire_length_um=4.6941e+05 power_mw=121.79 setup_slack_ns=0.009461 hold_slack_ns=-0.003052
    SIGNOFF OPEN lundy_alu (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``make check-flat`` on the slack-only run's SPEF fails on the top's own
hold misses (func and shift FF: -3.05 ps at 3 endpoints), as the
hierarchical figures do.

Diagnosis
---------

The margin mended every net that the first route showed over 240 ps, but
the route after the ECO, with 134 repeaters and 350 larger cells to fit
and 23,243 violations to clear, moved other nets further than the margin:

- ``u_broadcast/decode_const[10]`` (``_1423_``, 190 um, two loads) was
  over 240 ps on the first route, was resized from ``INVx4`` to
  ``INVx5`` and read under 240 ps on that extraction; on the new route its
  resistance is 8.75 kOhm for 46 fF (its neighbour ``decode_const[0]``,
  5.49 kOhm for 45 fF), so it came out at 421 ps at SS, 75% over. The net
  was routed on the lower, more resistive layers for more of its length.
- Three constant-store endpoints that had over 3 ps of hold at FF on the
  first route came out at -1.0 to -3.1 ps; the eco stage's swaps reach
  no further on them.

Resizing and repeaters judged on one route cannot bound what a full new
route does to a long net, whatever the margin. The fix that holds is at
the cause: no signal net of the north strip that long. Repeaters planned
before routing (a maximum wire length in the placement-stage repair, or a
script that buffers the broadcast and decode nets from the data flow) keep
every stage under about 100 um, so that no layer assignment can take it
over the limit, and the in-session ECO then has little to do. That needs
the top's flow again from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass (``top-09-route``)
     - Seventh pass
   * - setup, SS (sign-off)
     - +7.5 ps
     - +9.5 ps
   * - hold, FF (sign-off)
     - +0.5 ps
     - -3.1 ps, 3 endpoints
   * - slew, SS / TT / FF
     - 20 / 1 / 9 pins, worst 381.4 ps
     - 2 / 1 / 1 pins, worst 421.1 ps
   * - cells added in the routing session
     - 41 delay cells, 23 clock buffers, 8 repeaters, 14 resized
     - 41 delay cells, 23 clock buffers, 134 repeaters, 350 resized
   * - route after the ECO
     - 6,868 violations after its first iteration, 1 h 06 min
     - 23,243, 1 h 42 min
   * - Vt mix, TT leakage of the top's cells
     - 18.6% SLVT, 45.3% RVT, 121.05 to 118.41 uW
     - 18.2% SLVT, 46.6% RVT, 124.27 to 118.82 uW
   * - standard cells, area
     - 29,140, 3,874.6 um2 (sign-off)
     - 29,266, 3,958.3 um2 (flow report)

The layout picture ``runs/lundy_alu_routed.png`` is of this pass's
``6_final.gds``.
