Top: tenth pass, rebuilt in an empty build folder
=================================================

The ninth pass's build folder was lost with the build machine, so the
tenth pass rebuilds both levels from the committed files in a clean clone
of ``00c4462`` (flow of ``fa614e5``), in an empty build folder. It carries
the fixes for the ninth pass's two misses (``runs/top-11-route.rst``):

- a leaf's boundary delay chain is split into stretches of at most 30 um,
  one chain per stretch at its registers' centre (``ALU_LEAF_SPAN``);
- the clock ECO judges clock slew at TT against 55 ps with the typical
  corner loaded, and gives a clock pin over it a faster driver;
- the routing session repairs hold at FF to 14 ps (8 ps before).

Tile and placement
------------------

``make tile-views`` took 59 min on this machine (02:57 to 03:56). The
placement of the top repeated the eighth pass's line for line::

    [INFO FLW-0907] place repeaters: 1878 nets over 100 um of bounding box (longest 310.117 um), 190 pins over the slew limit, 21096 cells
    [INFO RSZ-0038] Inserted 2810 buffers in 1841 nets.
    [INFO FLW-0908] place repeaters: 235 nets over 100 um of bounding box (longest 192.594 um, multi-load nets are measured by their whole box), 0 pins over the slew limit, 2810 cells added

Clock tree
----------

Six of the boundary chains' insertions were on leaves over 30 um and
became 13 stretches::

    [INFO FLW-0948] boundary: 648 delay buffers, 6 insertions on leaves over 30 um split into 13 stretches

The same stage run in a scratch folder with the ninth pass's
``cts_boundary.tcl`` gave 3,217 hold endpoints before repair (3,218 here)
and the same 2,237 hold-buffer instances in the database. Its repair
reported ``Inserted 416 hold buffers``, this one ``Inserted 5346 hold
buffers``: the tool's line is not a count of the buffers left in the
database, so the figure of 416 in the earlier records is that line, not
the design's hold-buffer count, which is 2,237 at the tree here.

Global route
------------

No overflow. Against the eighth pass (same placement, ``runs/top-11-route.rst``):

.. list-table::
   :header-rows: 1

   * - Figure (``5_1_grt_top.rpt``)
     - Eighth pass
     - Tenth pass
   * - setup, SS
     - +7.6 ps
     - -14.6 ps, 2 endpoints (``u_broadcast/decode_const[48]`` and ``[63]``)
   * - hold, FF
     - +5.3 ps
     - -14.2 ps, 10 endpoints
   * - hold-buffer instances (tree, global route)
     - not counted
     - 2,237, 2,286
   * - standard cells, area
     - 31,524, 4,275.5 um2
     - 31,961, 4,330.4 um2
   * - global-route wire length
     - 529,803 um
     - 533,525 um

The worst hold path ends at ``u_const_store/g_entry[13].value[53]``, the
endpoint of the seventh pass's worst hold miss. Its capture clock arrives
160 ps after its launch clock (930 against 768 ps at SS): the eight
``BUFx2`` buffers of the boundary chain ahead of ``g_entry[13]``'s clock
gate were legalized over a box of 20 by 10 um round the gate in the
crowded north strip, and read 28 to 31 ps a step against the 14.5 ps that
the balance measured on its first gate chain, so the group is about
100 ps late. The balance can only add delay, so the global-route round
cannot take it back.

Eleventh pass: the balance measured on legalized chains
--------------------------------------------------------

Fix (``7a15b08``): the clock-tree stage's balance legalizes its chain
buffers before each measurement (``alu_estimate`` runs the detailed
placer before the placement estimate), so that a spread chain is
measured as it stands and the next round counts from there. The eleventh
pass reran the top from the clock tree on the same placement, in a build
folder of its own, while the tenth was in its first detailed route. At
global route:

.. list-table::
   :header-rows: 1

   * - Figure (``5_1_grt_top.rpt``)
     - Tenth pass
     - Eleventh pass
   * - setup, SS
     - -14.6 ps, 2 endpoints
     - +23.7 ps, 0
   * - hold, FF
     - -14.2 ps, 10 endpoints, total -65.0 ps
     - -2.7 ps, 33 endpoints, total -37.3 ps
   * - boundary delay buffers (tree, global route)
     - 648, 212
     - 635, 176
   * - hold endpoints before repair (tree, global route)
     - 3,218, 520
     - 3,238, 248
   * - clk registers at SS, mean and skew
     - 823.5 ps, 83.2 ps
     - 816.8 ps, 78.3 ps
   * - standard cells, area
     - 31,961, 4,330.4 um2
     - 31,516, 4,285.7 um2
   * - global-route wire length
     - 533,525 um
     - 529,252 um

The tenth pass was stopped in its first detailed route (third iteration,
1,695 violations) at 05:22, so that the eleventh's route had the machine.

Eleventh pass: route and short sign-off
---------------------------------------

First route: 12,640, 2,098, 1,501, 63, 26, 26 and 0 violations (05:23 to
06:44). The routing session found 0 clock pins over 55 ps at TT, applied
262 threshold-voltage swaps, split four clock leaves over 50 ps at SS (two
register-tree leaves of 4 sinks over 111 and 115 um, none a boundary
chain), found 1,371 hold endpoints under 14 ps at FF (worst -16.5 ps) and
placed 386 delay cells, 10 repeaters and 35 resized cells; 870 nets were
routed again. The eco and final stages ended at 08:27.

``signoff run signoff/lundy_alu.toml --only slack,electrical,clocks``
(signoff 1.6d, ``build/signoff/quick11``): setup +10.7 ps at SS, hold
+4.7 ps, every slew, capacitance and fanout item passes, clock-pin slew at
most 28.5 ps at TT, port-register skew 39.3 ps. The two rows of
``signoff/pending`` failed only because nothing failed under them, so they
are removed. The whole sign-off (``make signoff``, DRC, LVS, IR and the
project's checks) was started at 08:33 and had not ended at landing.

The whole ``make signoff`` in the clone of ``7a15b08`` (pending rows of the
ninth pass still in place there) ended at about 09:40: the tile gave
SIGNOFF PASS (27 checks); the top gave SIGNOFF FAIL with 27 checks passed,
DRC and LVS among them, and three failures: the two stale pending rows
(nothing failed under them) and ``record`` (cell area 4,263.4 um2 against
the 3,901.5 um2 recorded from the seventh pass in ``runs/signoff.csv``).
``signoff --record`` and ``make signoff-checks`` started at 10:34 were
stopped by the end of that session.

Eleventh pass: whole sign-off
-----------------------------

On the same build folder, in a checkout of ``cb6c096`` (the flow of
``7a15b08``; the later commits change documents and ``signoff/pending``
only), ``signoff run signoff/lundy_alu.toml --record -j 8`` (signoff 1.6d,
11:20 to 12:03 UTC on 2026-12-24) gave::

    SIGNOFF PASS lundy_alu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and wrote ``runs/signoff.csv`` (commit ``f57d58d``). The tile's whole
sign-off of the same build, run at 08:33 by ``make signoff``, gave
SIGNOFF PASS (27 checks). Items of the top's run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +10.7 ps (``u_handshake/access_address[2]`` to ``read_data[7]``)
   * - hold, SS / TT / FF
     - +9.9 / +7.1 / +4.7 ps (FF: ``iss_bundle[46]`` to ``u_issue/issue_bundle[46]``)
   * - port-register skew of ``clk``, SS / TT / FF
     - 39.3 / 33.8 / 28.2 ps (at most 53.3 ps, 2,196 port registers); the closure aim of 35 ps is met at TT and FF and missed by 4.3 ps at SS
   * - clock-pin slew, TT
     - 28.5 ps at most (60 ps), 0 of 4,526 pins over
   * - signal slew, worst corner
     - 304.2 ps at FF (320 ps), 0 pins over at any corner
   * - static IR drop, VDD / VSS
     - 1.189% / 1.171% (1.4% for the top)
   * - DRC, LVS, routing
     - pass; the DRC deck ran on 340 of the die's 1,700 windows, and 186,371 markers in 17 rules that stock blocks break too are not judged (the command's notes); LVS: the kit has no device deck, so metal and vias were traced to the cells' pins
   * - cell area, wire length, power
     - 4,263.4 um2, 476,800 um, 123.0 mW

``make signoff-checks`` on the same build (12:44 to 13:02): the scan,
reset, Vt, IR-sum and counter checks, both floorplan checks on the routed
databases, and ``make check-flat`` pass. The IR sum is 1.542% on VDD and
1.399% on VSS (2% each). Flat timing (``runs/flat-06-top-12.rst``) meets
setup and hold at SS and FF in both modes: setup +10.74 ps at SS, hold
+9.94 ps at SS and +5.65 ps at FF, against +4.67 ps for the top alone at
FF.

Hold-buffer count
-----------------

The figures of 2,237 and 2,286 above counted only instances named
``hold*`` at the top of the hierarchy; the repair also names its buffers
inside the modules (``u_broadcast/hold18299``). Counted by name at every
level with ``openroad`` on the eleventh pass's databases:

.. list-table::
   :header-rows: 1

   * - Database
     - ``hold*`` at the top
     - ``*/hold*`` in modules
     - all
     - cells of master ``HB*``
   * - ``4_cts.odb``
     - 2,235
     - 3,167
     - 5,402
     - 5,359
   * - ``5_1_grt.odb``
     - 2,246
     - 3,402
     - 5,648
     - 5,604
   * - ``6_final.odb``
     - 2,246
     - 3,402
     - 5,648
     - 5,779

The routing session's delay cells carry other names, so they are in the
last column only. The tenth pass's databases are not kept; its figures
above are the top-level names alone. The counts of the earlier passes in
their records are not comparable with these.

Hand-off views
--------------

``make handoff HANDOFF_CORES=3`` on the same build (13:54 to 14:06) wrote
20 files to ``build/handoff`` with a ``MANIFEST`` naming commit
``7fb1bfc``, no uncommitted change, and PASS for both levels' sign-off
reports. The read-back check::

    PASS: 2485 ports with LEF and Liberty pins, 22512 arcs and 24 clock-tree latencies within 2.0% of the routed database
    PASS: 304 ports with LEF and Liberty pins, 3192 arcs and 12 clock-tree latencies within 2.0% of the routed database

It notes 33 top ports with no arc (the unused ``haddr[31:12]``,
``hburst``, ``hprot``, ``htrans[0]`` and ``iss_bundle[95:91]``) and two
tile ports (``bc_ctrl[21:20]``). ``make check-views-cases`` then failed
every damaged-view case as named. The views are not committed.

Release run
-----------

A clean clone of ``cb6c096`` runs ``make signoff`` in an empty build folder
from 11:20 UTC. Its tile synthesis, floorplan and placement and the
top's placement and clock tree are byte for byte those of this build
(``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, and the tile's
``6_final.def`` and ``6_final.v``); its checkout was brought to ``f57d58d``
(``runs/signoff.csv`` and ``doc/vt_report.rst`` only) before its sign-off
stage.
