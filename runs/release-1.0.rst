Release run
===========

``make signoff`` was run in a clean clone of ``cb6c096`` with an empty
build folder (``build`` a link to a new folder), four threads for every
stage but the routers (eight for the tile, fourteen for the top), from
11:20 UTC on 2026-12-24. Before its sign-off stage the clone was brought to
``18a1a4b``. The commits between change ``runs/signoff.csv`` (recorded from
the eleventh pass, ``runs/top-12-route.rst``), ``doc/vt_report.rst`` and
other documents only, and no stage reads them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
   * - tile synthesis
     - 11:22
   * - tile placement, clock tree, global route
     - 11:28, 11:30, 11:34
   * - tile detailed route, final and views
     - 12:11, 12:22, 12:23
   * - top synthesis and floorplan
     - 12:24
   * - top placement, clock tree, global route
     - 12:30, 12:33, 12:45
   * - top route (first route, session ECO, route after it)
     - 15:31
   * - top eco and final stages
     - 15:35, 15:49
   * - sign-off of both levels
     - 16:47

The run repeated the eleventh pass's build exactly. The tile's
``1_2_yosys.v``, ``6_final.v`` and ``6_final.def`` and the top's
``3_place.odb``, ``4_cts.odb``, ``6_final.v`` and ``6_final.def`` have the
same SHA-256 sums as that build's, and the first route gave the same
violation counts (12,640 to 0 in seven iterations). GDS, SPEF and
routed databases differ only where they hold a date.

Sign-off
--------

``make signoff`` ran both levels' sign-off (signoff 1.6d, ``-j 8``)::

    SIGNOFF PASS lundy_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS lundy_alu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed at the top with 18 items, against the figures
recorded from the eleventh pass. Beside it, ``signoff run ... --release``
on the same databases (``-j 6``, ``build/signoff/release-lundy_tile`` and
``build/signoff/release-lundy_alu``) gave the same verdicts, 27 and 30
checks passed, with nothing open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack, SS
     - +17.9 ps
     - +10.7 ps
   * - hold slack
     - +7.6 ps (FF)
     - +4.7 ps (FF)
   * - port-register skew, SS / TT / FF
     - 8.2 / 8.1 / 8.5 ps
     - 39.3 / 33.8 / 28.2 ps
   * - cell area, power
     - 3,999 um2, 6.60 mW
     - 4,263.4 um2 of own cells, 123.0 mW
   * - die area
     - 8,062.2 um2
     - 165,436 um2

Project checks
--------------

``make signoff-checks`` followed (16:47 to 17:05) and passed: the scan
shift of every chain at both levels, the reset check from an all-X start,
the Vt mix, the IR sum (1.542% on VDD and 1.399% on VSS, 2% each), the
counter bench with its stuck-bit case, the floorplan checks of both routed
databases, and ``make check-flat``, whose record equals
``runs/flat-06-top-12.rst`` in every figure (flat setup +10.74 ps at SS,
hold +9.94 ps at SS and +5.65 ps at FF, in both modes).

``make signoff`` ended with exit status 0 at 17:05.

Hand-off
--------

``make handoff HANDOFF_CORES=3`` on the release databases (17:05 to 17:21)
wrote 20 files to ``build/handoff``. Its ``MANIFEST`` names commit
``18a1a4b`` with no uncommitted change and PASS for both levels' sign-off
reports. The read-back check::

    PASS: 2485 ports with LEF and Liberty pins, 22512 arcs and 24 clock-tree latencies within 2.0% of the routed database
    PASS: 304 ports with LEF and Liberty pins, 3192 arcs and 12 clock-tree latencies within 2.0% of the routed database

``make check-views-cases`` failed every damaged-view case as named, for
``lundy_alu`` and then for ``lundy_tile`` (``HANDOFF_CASE_LEVEL``). The
views are not committed. They are the hand-off of release 1.0, which is
tagged ``v1.0``.

Not checked here
----------------

The hand-off Liberty carries no derate, and its outputs have the late
clock-to-output table only (``doc/integration.rst``). The closure aim of
35 ps of port-register skew is missed at SS (39.3 ps), inside the limit of
53.3 ps. The top's route stage hash holds the checkout's absolute path in
its settings (``POST_DETAIL_ROUTE_TCL``), so a checkout at another path
reruns the route with unchanged inputs.
