Tile fourth routing run: SLVT clock gates, slew repair with margin
===================================================================

The tile of ``runs/tile-05-outline.rst`` was signed off open on 50 slew
pins of two table-select nets, and its clock tree took 154 to 194 ps from
the pin against the plan's 150 ps. This run keeps its placed database and
changes two things, both in the flow of commit ``6de6766``:

- ``flow/lundy_tile/cts_wire.tcl`` swaps the 84 clock gates from
  ``ICGx1_ASAP7_75t_R`` to ``ICGx2_ASAP7_75t_SL`` before the tree is built,
  the best trial of ``runs/tile-06-clock-study.rst`` (t1);
- ``flow/lundy_tile/route.mk`` sets ``SLEW_MARGIN = 30``, so that repair
  after global routing aims 30% under the 320 ps limit. On the run before,
  the global-route estimate put the farthest load of ``u_xcu/u_table/_1842_``
  at 248 ps against 333 ps at sign-off, 25% low, so repair has to aim under
  239 ps. A 10% margin (tried first in this run, then stopped) buffered no
  net at all.

``make tile-views`` ran from the clock tree to the views (4 threads, the
detailed router 8). Stage reports are the flow's own (``report.tcl``); the
clock columns include the port's driving cell.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS
     - Hold at FF
     - Slew misses
     - DRC
     - Cells
     - Clock mean / skew, SS
     - Utilization
   * - clock tree
     - +161.2 ps
     - +9.7 ps
     - 0
     -
     - 31,582
     - 192.5 / 26.4 ps
     - 51.6%
   * - global route (131 slew buffers in 72 nets)
     - +125.6 ps
     - +10.0 ps
     - 0
     -
     - 31,759
     - 202.1 / 24.6 ps
     - 51.9%
   * - detailed route, 8 threads, 2,859 s, 4 iterations
     -
     -
     -
     - 0
     - 31,759
     -
     -
   * - final, parasitics per corner
     - +120.9 ps
     - +7.2 ps
     - 38 pins
     - 0
     - 31,759
     - 185.3 / 26.2 ps
     - 51.9%

Clock tree
----------

Measured on the routed tile with its extracted parasitics and no port
driver (``build/tileclock/measure.sh``, as in the study): registers at SS
mean 156.0 ps, earliest 141.1 ps, latest 167.3 ps, skew 26.2 ps, against
174.9, 160.8, 186.6 and 25.8 ps on the run before. The views give 136.3 to
183.0 ps (``min_clock_tree_path`` rise to ``max_clock_tree_path`` fall at
SS) against 153.8 to 194 ps. The plan's 150 ps is still missed by the
latest registers; the study found the floor of this tree builder near
150 ps. Clock slew at TT is at most 44.6 ps.

Slew
----

The two table-select nets are now within the limit. One register-file
select net is not: ``u_regfile/_02454_``, an ``AND3x1_ASAP7_75t_SL`` driving
38 loads (24 to 30 fF), reaches 322.1 ps at its farthest loads at SS after
routing (38 pins, 0.7% over). The global-route estimate put it at 305 ps,
above the 224 ps that repair aimed for, yet ``repair_design`` left it
alone; run again by hand on the globally routed database with the same
margin, it found one other net and again passed this one over. Why is not
known.

A post-route ECO was tried on a copy of the routed database
(``5_2_route.odb``): extraction as in the final report, the driver resized
in place to ``AND3x2_ASAP7_75t_SL`` (one site wider, the site to its right
free, no other cell moved), then the detailed router on the loaded
database, once after an incremental global route and once without. Both
times the router reported 416,869 violations at 30% of its first iteration,
so it does not take up a routed database read from disk, and both trials
were stopped. The ECO is not in the flow. The miss stands in
``signoff/pending``; the next tile run needs the driver sized before
detailed routing (for example by a scripted upsizing of drivers over the
margin after global routing, as ``grt_post.tcl`` already does for constant
nets).

Sign-off
--------

``signoff run signoff/lundy_tile.toml -j 4 --record`` (signoff 1.6d, both
modes), against the run before:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-05-outline``
     - This run
   * - setup slack, SS
     - +97.9 ps
     - +120.9 ps
   * - hold slack, FF
     - +7.0 ps
     - +7.2 ps
   * - slew misses at SS
     - 50 pins, 333.4 ps
     - 38 pins, 322.1 ps
   * - clock insertion at the registers, SS (port driver included)
     - 203.3 ps
     - 185.3 ps
   * - clock skew
     - 25.8 ps
     - 26.2 ps
   * - clock slew, TT
     - 41.7 ps
     - 44.6 ps
   * - port-register skew
     - 12.0 ps
     - 9.2 ps
   * - static IR drop
     - 0.292%
     - 0.291%
   * - power (workload, TT)
     - 6.59 mW
     - 6.59 mW
   * - cell area (sign-off, no taps) / sign-off utilisation
     - 3,910.2 um2 / 51.7%
     - 3,925.8 um2 / 51.9%
   * - DRC, router violations
     - 0, 0
     - 0, 0

::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 38 pins over; worst u_regfile/_13652_/A2 0.3221 ns (at most 0.32)
            fail slew/shift/SS: 38 pins over; worst u_regfile/_13652_/A2 0.3221 ns (at most 0.32)
    SIGNOFF OPEN lundy_tile (not signed off): 25 passed; open: electrical

A first run of the same sign-off without ``--record`` failed ``record`` only
because setup had moved by more than its tolerance from the figures of
``runs/tile-05-outline.rst`` (+120.9 against +97.9 ps); the second run wrote
``runs/signoff.csv`` anew. Coverage is 100% of lines and branches; the
mutant bars are met (96.7% of all, 95.0% of control).

On the routed tile, ``make check-vt-tile`` gives 26.4% SLVT, 17.8% LVT and
55.7% RVT (117.75 uW of leakage at TT; the bars are SLVT at most 35%, RVT at
least 30%), ``make check-scan-tile`` shifts all five chains (2,750 scan
flops) and ``make check-reset-tile`` passes, with every ``scan_out`` at 1
from edge 2 of the reset.

The top's third pass (``runs/top-05-route.rst``) stands on these views.
