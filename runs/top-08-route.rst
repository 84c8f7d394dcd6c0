Top: fifth pass, late leaves re-parented, tile chains at the clock pin
=====================================================================

The fifth top pass was first made in the previous session with the flow
of ``cf85fc8`` on the tile views of ``runs/tile-08-port-hold.rst``, from
the clock tree on (placement unchanged), and its build folder was lost
with the machine before the whole sign-off run had ended. It was made
again here from an empty build folder, from synthesis to GDS, with the
same flow files (``grt_post.tcl`` and ``vt_recover.tcl`` were reshaped in
``05b2aef`` without a change to what they do), four threads and eight for
detailed routing, on the tile rebuilt in ``runs/tile-09-leakage.rst``,
whose Liberty views and LEF are byte-identical to those of
``tile-08-port-hold``. Every figure up to global routing below came out
the same as in the first make of this pass.

What changed against the fourth pass (``runs/top-07-route.rst``):

* Register-tree leaves more than 40 ps after the tree's median at SS are
  hung from the tree net that brings them nearest the median
  (``flow/lundy_alu/cts_leaves.tcl``).
* Each tile's delay chain is placed over the tile's ``clk`` pin, not at
  the tile's corner 29 um away, and the tiles' target arrival is fixed
  once a call of the balance.
* The delay step of a chain is measured on its second buffer.
* Vt recovery judges the slew at the far end of a driven net.

Clock tree and global routing
-----------------------------

::

    [INFO FLW-0950] leaves: clk_regs, 12 leaves, median 680.5 ps, latest 919.9 ps at SS
    [INFO FLW-0953] leaves: clkbuf_leaf_11_clk_regs from 919.9 to 676.5 ps at SS, now from clk_regs (342 um away), 2 cells of the old branch removed
    [INFO FLW-0953] leaves: clkbuf_leaf_7_clk_regs from 789.5 to 625.5 ps at SS, now from net9172 (125 um away), 1 cells of the old branch removed
    [INFO FLW-0953] leaves: clkbuf_leaf_10_clk_regs from 763.6 to 628.6 ps at SS, now from clknet_0_clk_regs (145 um away), 2 cells of the old branch removed
    [INFO FLW-0951] leaves: clkbuf_leaf_9_clk_regs at 724.2 ps (median 680.5), no earlier net (best 721.0 ps)
    [INFO FLW-0942] boundary: BUFx6f_ASAP7_75t_SL chain before a tile, first -0.6 ps, then 13.1 ps a buffer
    [INFO FLW-0947] boundary round 1: tiles 782.1 to 789.8 ps at SS, target 787.1 ps
    [INFO RSZ-0032] Inserted 416 hold buffers.

    lundy_alu 4_cts
    clock clk slow  4359 registers  mean 789.4 ps  earliest 760.6 ps  latest 818.0 ps  skew 57.4 ps

    lundy_alu 5_1_grt
    setup slow  worst     -7.4 ps  total      -31.5 ps
    hold  fast  worst     -1.4 ps  total       -1.4 ps
    electrical violations  slew 0  capacitance 0
    clock clk slow  4359 registers  mean 789.9 ps  earliest 754.8 ps  latest 823.3 ps  skew 68.5 ps

The latest register, 173 ps after the mean in the fourth pass, is now
28.6 ps after it at the tree stage. Global routing added 7 hold buffers
(506 in the fourth pass), and Vt recovery there found nothing to swap.

After routing
-------------

Detailed routing ended with 0 violations after 2 h 39 min (8 threads,
14.8 GB), with three stubborn-tile iterations at 5 to 3 violations; the
first make of this pass had routed in 1 h 29 min (18.1 GB), while this
one shared the machine with the tile's sign-off runs for its first hour.

The clock ECO on extracted parasitics, then the hold and setup ECO::

    [INFO FLW-0962] eco clock: 45 port-register groups, mean arrival of 4359 registers 788.5 ps at SS
    [INFO FLW-0965] eco clock: 82 clock cells swapped, mean arrival 793.8 ps
    [INFO FLW-0960] hold eco: 20 endpoints miss hold, worst -12.9 ps at SS, -19.9 ps at FF
    [INFO FLW-0963] hold eco: 109 swaps kept, 57 undone (setup slow 5), 1 cells skipped; setup SS WNS -105.3 -> -34.6 ps, TNS -1216.0 -> -53.9 ps; ...
    [INFO FLW-0965] hold eco: still missing u_const_store/g_entry[1].value[12]$_DFFE_PN_/SI -19.9 ps

Hold at FF is left on one scan-shift endpoint (the 59 endpoints at
``u_tile_7``'s pins of the fourth pass are gone, with the tile chains now
at the pins). Setup at SS came out of routing at -105.3 ps on the
``ld_valid`` paths to the load-return clock gates' enables and the
constant store, and the ECO's swaps took it to -34.6 ps on its own
extraction.

Sign-off
--------

``signoff run signoff/lundy_alu.toml -j 11`` (signoff 1.6d, both modes),
on the final database with the recovered tile's GDS merged::

    OPEN  electrical   7 of 13 items passed, 149 s
    OPEN  slack        23 of 30 items passed, 153 s
    OPEN  clocks       14 of 16 items passed, 750 s
    PASS  drc          3 of 3 items passed, 3386 s
    FAIL  record       17 of 18 items passed, 0 s
            fail power_mw: 121.63, recorded as 125.14 (within 2.5)
    SIGNOFF FAIL lundy_alu (not signed off): 26 passed; failed: record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every other check passed, DRC included (56 min, 340 of the die's 1,700
windows). The ``record`` item fails because the workload power at TT is
121.63 mW against the 125.14 mW that the fourth pass recorded in
``runs/signoff.csv``; the figures of this pass have not been recorded yet,
which takes another whole run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass (``top-07-route``)
     - This run
   * - setup, SS
     - -7.3 ps, 1 endpoint
     - -19.1 ps, 2 endpoints (``ld_valid`` to the lane 15 load-return gate's enable)
   * - hold, SS / TT / FF
     - +12.9 ps / not recorded / -18.9 ps, 59 endpoints at FF
     - -12.9 / -15.7 / -19.9 ps, 1 endpoint (scan shift, ``u_issue/credit[3]`` to
       ``u_const_store/g_entry[1].value[12]``)
   * - hold buffers before routing (tree, global route)
     - 5,211 and 506
     - 416 and 7
   * - threshold-voltage swaps after routing (clock, data)
     - 84 and 181
     - 82 and 99
   * - register skew at SS, tree stage / global route / routed
     - 208.9 ps after the tree
     - 57.4 / 68.5 / 100.5 ps
   * - port-register skew, SS / TT / FF
     - 173.0 / 158.4 / 151.6 ps on 3, 1 and 1 registers
     - within 53.3 ps at every corner (the item passes)
   * - clock slew, TT
     - 125.0 ps, 92 pins
     - 136.5 ps, 62 pins (``u_wport_arbiter/pending``)
   * - slew, SS
     - 19 pins, 426.2 ps
     - 38 pins, worst 410 ps (``u_handshake/place8429``, ``u_broadcast/place7580``)
   * - power (workload, TT)
     - 125.1 mW
     - 121.6 mW
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The setup miss is the ECO's: after routing the ``ld_valid`` paths to the
load-return gates came out 105 ps short and the swaps ran out of cells on
them. The hold miss is a scan-shift path between two top leaves that the
ECO's swaps cannot slow further. The clock slew misses sit on the routed
leaf wires behind the boundary balance's delay chains, which are now
``BUFx12f`` and strong enough, so the leaf's spread is the cause. The
slew misses are long nets across the north strip repaired by placement
buffers, which read about 1.9 times their estimated slew once routed.

Leakage recovery on a copy
--------------------------

The leakage stage of ``runs/tile-09-leakage.rst`` was run on a copy of
this pass's filled database (``6_1_fill.odb``), outside the flow, with 36
and 14 timing checks::

    [INFO FLW-0930] vt recovery of 27120 cells: SLVT 5390 (19.9%) -> 4684 (17.3%), LVT 9959 (36.7%) -> 9562 (35.3%), RVT 11771 (43.4%) -> 12874 (47.5%), 1103 swaps kept, 1606 undone (failed checks: hold fast 19, hold slow 19), 2 cells skipped, 36 timing checks, setup slow WNS -34.6 -> -34.6 ps ...
    [INFO FLW-0999] leakage check, mode func: no new violation at slow, typical, fast after 1129 swaps
    [INFO FLW-0999] leakage check, mode shift: no new violation at slow, typical, fast after 1129 swaps

It took 4 min and moved 1,129 cells, with the top's TT leakage (tiles
left out) from 120.01 to 113.27 uW and the mix at 17.2% SLVT and 47.5%
RVT. Most batches were undone on hold: with one endpoint already under
zero, the hold floor is its starting TNS, and a swap that changes a pin's
capacitance moves paths that sit just above zero after the hold repair.
The check budget ran out before the recovery reached the cells with the
most room. The stage is not in the top's final stage yet, and the
database signed off above is the unrecovered one.

Delay cells after routing: a fourth attempt
-------------------------------------------

A post-route ECO stage that inserts delay cells, resizes and routes the
change incrementally (``flow/eco_route.tcl`` with
``flow/eco_route_extract.tcl``, not in the flow) was written after the
sign-off tool's notes on ECO rounds: fill removed, incremental global
route, only the new and changed cells legalized, the changed nets' wires
destroyed, detailed routing, and a fresh run of the router's checker that
fails on any marker the input did not have. On ORFS's ``gcd`` example
(clock relaxed to 1 ns) it added 20 buffers, routed them in 54 s with 0
violations and no new marker, and its check failed as it should on a run
whose setup target ended 2.8 ps short and on a database with a cell moved
and a metal bar added.

On the routed tile, with a hold margin of 10.5 ps to force 30 delay
buffers, the router did not work incrementally on a database read from
disk: iteration 0 took 20 min and left 499 violations, iteration 1 took
19 min for 448, and iteration 2 stopped with DRT-1231 on two untouched
register pins. The stage destroyed those nets' wires and started again,
and the trial stopped with the session that ran it, at 627 violations
part way through the new iteration 0. The tile's own route, read back in
a fresh session, also shows 484 checker markers (Lef58EolKeepOut, metal
spacing, end-of-line spacing, corner spacing, minimum width on M2 to M4)
although the router ended with 0 violations, so a check that fails on any
marker at all would fail a flow route too; the stage fails on new ones.

With the three trials of ``runs/top-07-route.rst`` this is the fourth
attempt without a clean result. An ECO inside the routing session, with
the router's state in memory, has not been tried yet: the extraction that
times the ECO drops the router's patch wires when it runs in the same
session, so the timing would have to come from the global-route estimate
there.
