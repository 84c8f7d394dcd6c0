Top: twelfth pass, core-reset mends
===================================

The twelfth pass lays out the top once for the two core-reset faults of
the RTL at ``48f53be``. The tile's RTL and flow did not change.

- ``iss_ready`` and ``ld_ready`` register the reset distribution level
  (``rst_next_n``) beside their own reset, so both are low in the cycle
  that ends at the first edge at which the logic behind them is in reset
  (edge ``A+4``). Before, a bundle and a load return were accepted at
  ``A+4`` and lost.
- The handshake clears ``taken_sequence_core`` under reset only at an edge
  after ``acknowledge_core`` is low, so the two never change at one edge,
  and the SDC bounds both paths into their synchronizers to half a core
  period (``b5361c4``, ``e561384``). Before, the AHB side could sample a
  stale acknowledge with the next sequence bit and complete an access that
  the core never took with OKAY.

The tests that find both faults are in the bench (``test=resets``, reset at
sixteen phases of the cycle) and in ``make check-crossing`` (a sweep of the
AHB crossing with unequal delays); each fails on the RTL of ``038ab35``
(``doc/verification.rst``). The build machine had been replaced, so both
levels were built from an empty build folder at ``9388454`` (four threads,
fourteen for the top's route, eight for the tile's), from 05:26 UTC on
2026-12-25. The top's route stage hash no longer holds the checkout's path
(``b5361c4``).

Tile
----

``make tile-views`` ended at 06:39. The tile's inputs are those of the
release run, and its sign-off gave the release's figures::

    SIGNOFF PASS lundy_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

with setup +17.9 ps at SS, hold +7.6 ps at FF and cell area 3,999 um2.

Placement and global route
--------------------------

Synthesis, floorplan, placement and the clock tree ended at 06:40, 06:47
and 06:52. The placement repeaters and the clock tree's boundary chains
came out close to the eleventh pass::

    [INFO FLW-0907] place repeaters: 1875 nets over 100 um of bounding box (longest 311.457 um), 137 pins over the slew limit, 21102 cells
    [INFO FLW-0948] boundary: 619 delay buffers, 6 insertions on leaves over 30 um split into 12 stretches

Global route ended at 07:07 with no overflow. Hold buffers, counted by
name at every level of the hierarchy, number 5,265 at the tree and 5,688
after global route.

.. list-table::
   :header-rows: 1

   * - Figure (``5_1_grt_top.rpt``)
     - Eleventh pass
     - Twelfth pass
   * - setup, SS
     - +23.7 ps, 0
     - -18.1 ps, 4 endpoints (``iss_valid`` to ``u_issue/credit[1:4]`` and the issue clock gate)
   * - hold, FF
     - -2.7 ps
     - +2.1 ps
   * - clk registers at SS, mean and skew
     - 816.8 ps, 78.3 ps
     - 810.8 ps, 69.3 ps
   * - standard cells, area
     - 31,516, 4,285.7 um2
     - 31,570, 4,288.9 um2
   * - global-route wire length
     - 529,252 um
     - 521,309 um

The four setup misses start at ``iss_valid``, whose 480 ps budget counts
from the mean clock arrival, pass two hold buffers of the port's register
paths, and end at the credit counter, whose clock arrives 104 ps before that of
the register the budget counts from. The two handshake paths under the new bound had 43.6 ps
(acknowledge) and 50.3 ps (sequence bit) to spare against 533.3 ps.

Route
-----

First route: 13,272, 1,965, 1,484, 97, 17, 4, 4 and 0 violations in 56
minutes. The routing session applied 88 threshold-voltage swaps, after
which no setup endpoint was under 0 ps at SS. Of three clock leaves with a
sink over 50 ps at SS it split two; ``clknet_leaf_11_clk_regs`` (94.1 ps,
at the input of the reset synchronizer's delay chain 92 um west of its
driver, not a register's clock pin) stayed whole because a split made
setup worse. It placed 1,065 delay cells for the hold endpoints under
14 ps at FF, 7 repeaters on slew nets and 29 resized cells, and routed
2,203 nets again (9,268 violations to 0 in 66 minutes). The stage ended at
10:00, after 2 h 53 min.

The eco stage found nothing to change::

    [INFO FLW-0960] hold eco: 0 endpoints miss hold, worst 22.9 ps at SS, 8.8 ps at FF
    [INFO FLW-0975] eco clock: 4586 clock pins, 0 over 55 ps at TT on 0 drivers
    [INFO FLW-0988] slew eco: 0 drivers swapped, slew violations 0 -> 0; setup slow WNS 11.5 -> 11.5 ps; hold slow WNS 22.9 -> 22.9 ps; setup fast WNS 202.1 -> 202.1 ps; hold fast WNS 8.8 -> 8.8 ps

The final stage ended at 10:19. Leakage recovery took the top's own cells
from 130.20 to 91.86 uW at TT, with 5.9% SLVT and 75.0% RVT
(``doc/vt_report.rst``). ``6_final_top.rpt``: setup +15.7 ps at SS, hold
+7.1 ps at FF, no slew or capacitance violation.

Sign-off
--------

``signoff run signoff/lundy_alu.toml --record -j 8`` (signoff 1.6d, 10:20
to 11:13 UTC) gave::

    SIGNOFF PASS lundy_alu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote ``runs/signoff.csv``. The tile's sign-off of the same build
(``make signoff-tile``, 06:39 to 06:57) gave SIGNOFF PASS with 27 checks.

.. list-table::
   :header-rows: 1

   * - Item
     - Eleventh pass (release 1.0)
     - Twelfth pass
   * - setup, func, SS
     - +10.7 ps
     - +15.7 ps
   * - hold, SS / TT / FF
     - +9.9 / +7.1 / +4.7 ps
     - +22.9 / +16.4 / +5.8 ps
   * - port-register skew of ``clk``, SS / TT / FF
     - 39.3 / 33.8 / 28.2 ps
     - 18.1 / 17.1 / 20.4 ps (at most 53.3 ps, 2,196 port registers)
   * - clock-pin slew, TT
     - 28.5 ps, 0 of 4,526 pins over
     - 28.2 ps, 0 of 4,526 pins over (60 ps)
   * - signal slew, worst corner
     - 304.2 ps at FF
     - 277.4 ps at FF (320 ps), 0 pins over at any corner
   * - static IR drop, VDD / VSS
     - 1.189% / 1.171%
     - 1.189% / 1.171% (1.4%)
   * - DRC, LVS, routing
     - pass
     - pass (the DRC deck on 340 windows)
   * - coverage of the top's bench, lines / branches
     - 100% / 100%
     - 100% / 99.5%
   * - mutants, all / control
     - bars met
     - 29 of 30 / 19 of 20 (bars 85% and 70%)
   * - cell area, wire length, power
     - 4,263.4 um2, 476,800 um, 123.0 mW
     - 4,313.1 um2, 474,435 um, 122.9 mW
   * - cells at synthesis
     - 15,365
     - 15,358

The port-register skew now meets the closure aim of 35 ps at every
corner, and the registers' mean arrival at SS is 817.5 ps. The
half-period bounds of the handshake hold in the sign-off timing
(``slack`` and ``constrained`` pass in both modes).

The ``sdc`` check passes, with the locked ``max_delay_ns`` of 1.066667 ns
among its limits, but the run's figure ``max_delays_ns``, which the
command describes as the longest ``set_max_delay``, reads 1.6 ns in
``runs/signoff.csv``. No ``set_max_delay`` of the SDC is longer than
1.066667 ns; 1.6 ns is the sum of the two bounds (1.066667 + 0.533333 ns).
The figure is the command's, and is recorded as it stands.

Project checks
--------------

``make check-scan check-reset check-vt check-counters check-crossing
tile-check top-check`` with both check stages at ``6_final`` (10:20 to
10:35) passed: scan shift at both levels, the four-state reset check at both
levels, the Vt mix (top 5.9% SLVT, 75.0% RVT), the counters' unit bench, the
crossing sweep (and its one-edge copy failing as named) and both floorplan
checks on the routed databases. ``make check-ir`` passed with 1.542% on VDD
and 1.399% on VSS (2% each). ``make check-flat`` (11:13 to 11:40) passed:
flat timing meets setup and hold at SS and FF in both modes, with setup
+15.71 ps at SS and hold +22.91 ps at SS and +7.08 ps at FF, against
+5.80 ps for the top alone at FF (``runs/flat-07-top-13.rst``).

Not checked here
----------------

``signoff --release``, a second sign-off run that compares the record and
``make check-views-cases`` were not run on this build, and the whole ``make signoff`` from a clean
clone was last run for release 1.0 (``runs/release-1.0.rst``). The
hand-off Liberty carries no derate, and its outputs have the late
clock-to-output table only (``doc/integration.rst``).

Hand-off
--------

``make handoff HANDOFF_CORES=3`` at ``6541cf1`` (11:47 to 11:51) wrote 20
files to ``build/handoff`` with a ``MANIFEST`` that names ``6541cf1``, no
uncommitted change and PASS for both sign-off reports. The read-back
check::

    PASS: 2485 ports with LEF and Liberty pins, 22512 arcs and 24 clock-tree latencies within 2.0% of the routed database
    PASS: 304 ports with LEF and Liberty pins, 3192 arcs and 12 clock-tree latencies within 2.0% of the routed database
