Top: wire parasitics fitted to the routed third pass
====================================================

The records of the second and third passes put the top's hold and
port-register misses on the clock estimate: the tree was balanced and
hold-repaired on estimated parasitics, and the routed tree came out
different. This run measures that error on the routed third pass
(``6_final.odb`` of ``runs/top-05-route.rst``, flow of d61872a) against
sign-off's extracted SPEF at SS, and fits the values that placement, the
clock tree and global routing estimate with. Two scripts made the figures:
``tools/fit_wire_rc.tcl`` (stage delays) and ``tools/fit_clock_arrival.tcl``
(arrival at every clock sink), both run through the top's ORFS set-up on
2026-12-21 with the tile views of ``runs/tile-07-clock-slew.rst``.

Stage delays
------------

A clock stage runs from a tree cell's input to a pin that its output net
drives (6,138 stages at SS); a signal stage from the latest input of a
net's driver to one of its loads (5,293 stages, every fifth net). Error is
estimate less extraction::

    clock  M5 (before)        r 0.01930 kohm/um  c 0.17159 fF/um  6138 stages  mean  -0.25 ps  rms 1.57 ps  ratio 0.992
    signal platform (before)  r 0.03232 kohm/um  c 0.17332 fF/um  5293 stages  mean  -3.35 ps  rms 8.13 ps  ratio 0.957
    clock  fit (after)        r 0.03185 kohm/um  c 0.11171 fF/um  6138 stages  mean  -0.22 ps  rms 1.49 ps  ratio 0.992
    signal fit (after)        r 0.03232 kohm/um  c 0.19932 fF/um  5293 stages  mean  -1.36 ps  rms 7.43 ps  ratio 0.983

.. list-table:: Clock stages by load, placement estimate on M5 against extraction, SS
   :header-rows: 1

   * - Load
     - Stages
     - Extracted mean
     - Error mean
     - Error rms
     - Largest error
   * - tree buffer input
     - 1,707
     - 23.4 ps
     - +0.03 ps
     - 2.58 ps
     - 37.5 ps
   * - register or clock gate
     - 4,415
     - 23.9 ps
     - -0.13 ps
     - 0.91 ps
     - 21.1 ps
   * - tile ``clk`` pin
     - 16
     - 33.2 ps
     - +1.60 ps
     - 2.11 ps
     - 4.1 ps

Per stage the clock estimate on M5 is unbiased, and no single resistance
and capacitance does better (the fitted pair is within noise), so the flow
keeps M5 for the clock. The errors sit on the long nets behind the
repair's ``wire`` and ``max_length`` buffers, up to 37.5 ps a stage in both
directions (``max_length9006`` to ``wire9004``: 99.9 ps estimated, 62.4 ps
extracted; ``max_length9000`` to the ``clk_regs`` leaves: 54 ps estimated,
75 ps extracted). Along a path of about 25 stages they do not cancel.
Signal capacitance fits 15% above the platform's value.

Arrival at the clock sinks
--------------------------

The arrival at each of the 4,358 register clock pins and 16 tile pins,
estimated against extracted, at SS (error in ps; the tile columns are lanes
0 to 15)::

    placement M5               mean  +24.7 rms  40.7 min  -33.1 max  +62.4 sd 32.4 | tiles +25 +24 +27 +19 +34 +35 +27 -33 -22 -26 +5 +10 +12 -32 -15 -17
    grt x1.0 x1.0              mean  +82.1 rms  85.8 min  +34.9 max +122.7 sd 24.9 | tiles +63 +68 +69 +63 +76 +75 +65 +78 +64 +66 +53 +58 +53 +41 +50 +54
    grt x0.8 x1.0              mean  +44.1 rms  48.8 min   -2.2 max  +71.6 sd 21.0 | tiles +27 +32 +34 +32 +48 +49 +34 +32 +23 +23 +24 +30 +25 -2 +12 +13
    grt x0.7 x0.9              mean   -4.2 rms  19.8 min  -63.3 max  +25.0 sd 19.4 | tiles -20 -13 -10 -9 +10 +13 -9 -21 -25 -27 -15 -9 -12 -52 -36 -35

On the same routed database the placement estimate puts the tile pins
within 10 ps of each other (631 to 641 ps), where extraction gives 609 to
674 ps. The global-route estimate with the platform's layer values reads
82 ps late on average, which is why hold repaired at global route in the
third pass came out 20 to 40 ps short after routing. With the layer
resistances times 0.70 and capacitances times 0.90 the global-route
estimate is 4 ps early on average and 19 ps off per sink (one standard
deviation); on signal stages the same factors give a mean of -2.7 ps and an
rms of 7.6 ps.

Fix
---

``flow/lundy_alu/wire_rc.tcl`` holds the fitted values. The clock tree
stage uses them as before (clock on M5, signals at the fitted
capacitance). A new step before global routing
(``flow/lundy_alu/grt_pre.tcl``) routes the top once with the fitted layer
values and runs the boundary balance of ``cts_boundary.tcl`` again on those
routes, before the flow routes again and repairs timing, with a hold margin
of 10 ps. The error left (19 ps per sink) is more than the port-register
skew can take, so the last correction is made after detailed routing on
extracted parasitics.

Not done: a per-layer fit (the one factor pair scales every layer), and a
check of the fitted values on a second routed database.
