Tile: hold margin at the ports, fanout limit (SIGNOFF PASS)
===========================================================

The fifth tile routing run, made with the flow of 3f4a2b5 from a clean
tile build folder (``make tile-views``, four threads, eight for detailed
routing) on 2026-12-21/22. Two changes against ``tile-07-clock-slew``:

* The tile's minimum input and output delays are derived from the top's
  port-register skew limit (``doc/clocking.rst``, port budgets): -32 ps on
  every input but ``clk`` and ``scan_en``, -84 ps on every output. In the
  flat run of the third top pass (``runs/flat-02-top-05.rst``) hold inside
  the tiles was -38.8 ps at FF against +7.2 ps for the tile alone, because
  the top's registers were clocked early against the tiles. The tile now
  holds what a top within its limits can do to it.
* ``set_max_fanout 32`` in the flow's own constraints (``tile_mode`` flow
  only), so that placement repair splits the register-file select net that
  broke the slew limit (``u_regfile``, 38 loads on an ``AND3x1``).

The clock-tree stage inserted 2,038 hold buffers (980 in the run before),
most of them on the port paths; global routing added 48. The placed cell
area rose by 1%.

Sign-off
--------

``signoff run signoff/lundy_tile.toml -j 6 --record`` (signoff 1.6d, both
modes). The first whole run ended FAIL on one item only: the pending row
for the old slew miss matched nothing any more (``nothing fails under the
pending row lundy_tile:electrical:slew/*: remove the row``). The row was
removed, with the ``tile_insertion`` row (below), and the whole run
repeated::

    SIGNOFF PASS lundy_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-07-clock-slew``
     - This run
   * - setup slack, SS
     - +120.9 ps
     - +106.3 ps
   * - hold slack, FF (SS)
     - +7.2 ps
     - +7.6 ps (+28.6 ps)
   * - output hold slack, FF
     - not recorded
     - +43.2 ps at TT, worst ``scan_out[4]``
   * - slew at SS
     - 38 pins over, 322.1 ps
     - 0 over, worst 316.5 ps (``u_regfile``)
   * - clock at the registers, SS, mean (skew)
     - 185.3 ps with the port driver (26.2 ps)
     - 183.2 ps with the port driver (24.9 ps)
   * - clock tree in the SS view (``min``/``max_clock_tree_path``)
     - 136.3 to 183.0 ps
     - 133.9 to 179.4 ps
   * - clock slew, TT
     - 44.6 ps
     - 42.2 ps
   * - port-register skew, SS
     - 9.2 ps
     - 8.2 ps
   * - static IR drop (VDD, VSS)
     - 0.291%
     - 0.353%, 0.229%
   * - power (workload, TT)
     - 6.59 mW
     - 6.89 mW
   * - sign-off utilization
     - 51.9%
     - 52.9% (3,999.0 um2 over 7,642.3 um2)
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - mutants (all, control)
     - 96.7%, 95.0%
     - 96.7%, 95.0% (1 proved equivalent in each draw)

The plan's tile insertion is now below 180 ps at SS with skew below 30 ps
(``doc/clocking.rst``). The SS view gives 133.9 to 179.4 ps from the
``clk`` pin and the registers spread 24.9 ps, so the ``tile_insertion`` row
is gone from ``signoff/pending``. The margin to 180 ps is 0.6 ps.

Project checks on this database: ``make tile-check TILE_CHECK_STAGE=6_final``
passes every rule (utilization 52.9%, port-register strips with 0 other
cells, 5 chains of 549 to 551 flops); ``make check-scan-tile`` shifts all
five chains; ``make check-reset-tile`` passes; ``make check-vt-tile`` gives
25.3% SLVT, 18.0% LVT and 56.7% RVT (118.07 uW at TT).

Note: the floorplan check was first started with ``NUM_CORES=2``, which is
part of every tile stage's hash, so make rebuilt the tile's synthesis,
floorplan and placement before checking. The routed database and views
were not touched; the stamps were set back by hand, and the tile's
``3_place.odb`` in the build folder is now from that two-thread rebuild.
