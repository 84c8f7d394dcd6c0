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
``signoff --record`` to rewrite ``runs/signoff.csv`` and ``make
signoff-checks`` were started at 10:34 and had not ended when this was
written; the design is not yet signed off.
