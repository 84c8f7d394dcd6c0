Top: fourth pass, clock balanced on fitted global routes, clock ECO
===================================================================

The fourth top pass, made with the flow of e9e608b (ECO setup target of
this record's commit) on the views of ``runs/tile-08-port-hold.rst``, from
synthesis (the D1 RTL change of 70e74d8 is in it) to GDS, four threads and
eight for detailed routing, 2026-12-22.

What changed against the third pass (``runs/top-05-route.rst``):

* The wire parasitics fitted to the routed third pass
  (``runs/top-06-wire-fit.rst``), and a second balance of the clock on the
  first global route with the fitted layer values (``grt_pre.tcl``), before
  the flow routes again and repairs timing with a 10 ps hold margin.
* The tile's new views: its inputs hold for a top register clocked up to
  53.3 ps early, its outputs for one clocked up to 53.3 ps late.
* Clock leaves kept to 50 um, port buffers placed at their pins, slew
  repaired 30% under the limit, boundary window 10 to 20 ps.
* A post-route clock ECO on extracted parasitics (``eco_clock.tcl``):
  threshold-voltage swaps on the clock cells that serve only an early
  port-register group; then the hold and setup ECO (``eco.tcl``).

Clock tree and global routing
-----------------------------

The tree stage inserted 5,211 hold buffers (2,579 in the third pass) and
balanced the tiles to 765.5 to 775.2 ps at SS on placement estimates. The
first global route with the fitted values read the tile pins and registers
anew, and the balance added 22 tile and 61 group delay buffers there::

    5_0_grt_tree      clock clk slow  4359 registers  mean 759.9 ps  earliest 712.7 ps  latest 907.4 ps  skew 194.8 ps
    5_0_grt_balanced  clock clk slow  4359 registers  mean 777.6 ps  earliest 746.8 ps  latest 907.4 ps  skew 160.6 ps
    slow tiles 770.5 to 783.4 ps  launch +5.6 to +112.1 ps  capture -23.7 to -9.1 ps
    fast tiles 513.9 to 531.8 ps  launch -13.1 to +93.1 ps  capture -23.9 to +1.0 ps

The flow's repair then added 483 and 23 hold buffers (506 in all at
global route) and ended with setup +4.5 ps at SS, hold +9.7 ps at FF, no
slew pin and no overflow, so detailed routing started. It ended with 0
violations after 1 h 52 min (8 threads, 18.5 GB).

After routing
-------------

On the extracted routed database, before the ECO::

    setup slow  worst  -77.9 ps   total -614.1 ps
    hold  fast  worst  -28.1 ps   total -929.9 ps
    violating endpoints  setup 17  hold 112
    clock clk slow  4359 registers  mean 786.1 ps  earliest 722.6 ps  latest 978.4 ps

The setup misses are the issue register's paths through the constant store
to ``decode_const``, which carry three ``HB4xp67`` hold cells of about
108 ps each from the tree stage's repair.

The clock ECO found 45 port-register groups. The earliest were a
``clk_regs`` leaf at -63.3 ps, whose buffer also drives other registers
(no swap), and the export lanes at -23 to -51 ps; 84 swaps brought most
export lanes to -5 to -20 ps, lanes 5, 10 to 13 and 15 stay at -27 to
-41 ps where the gate's slew cap stopped them.

The hold and setup ECO (``eco.tcl``, extracting in its own session) then
swapped 181 cells: setup at SS from -77.9 to +1.2 ps (the three hold cells'
neighbours and the hold cells themselves to lower threshold voltages), hold
at FF from -28.1 to -24.6 ps and its TNS from -930 to -399 ps; 71
endpoints still missed hold at FF, all at ``u_tile_7``'s ``scan_in`` and
``ld_data`` pins. A first ECO round had aimed setup at 0 ps; the round
used here aims at +10 ps, and ended at the same +1.2 ps with no further
move. Its extraction does not set the cut resistances that sign-off sets,
which is why sign-off reads one path 8.5 ps worse (below).

Sign-off
--------

``signoff run signoff/lundy_alu.toml -j 14 --record`` (signoff 1.6d, both
modes, 33 min), after a run of the slack check alone had shown which rows
``signoff/pending`` needs::

    OPEN  slack        27 of 30 items passed
    OPEN  clocks       11 of 16 items passed
    OPEN  electrical   7 of 13 items passed
    SIGNOFF OPEN lundy_alu (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (``top-05-route``)
     - This run
   * - setup, SS
     - +34.6 ps
     - -7.3 ps, 1 endpoint (``ld_valid`` to the lane 15 load gate's enable)
   * - hold, SS / FF
     - -26.3 ps / -41.2 ps, 257 endpoints at FF
     - +12.9 ps / -18.9 ps, 59 endpoints at FF, all at ``u_tile_7``
   * - hold buffers before routing (tree, global route)
     - 2,579
     - 5,211 and 506
   * - threshold-voltage swaps after routing (clock, data)
     - 1,862 (data)
     - 84 and 181
   * - port-register skew, SS / TT / FF
     - 76.7 / 55.8 / 49.1 ps, 944 registers over at SS
     - 173.0 / 158.4 / 151.6 ps, 3, 1 and 1 registers over; every other
       port register within 53.3 ps
   * - clock slew, TT
     - 156.5 ps, 9 pins
     - 125.0 ps, 92 pins
   * - slew, SS
     - 35 pins, 427.8 ps
     - 19 pins, 426.2 ps
   * - static IR drop (VDD, VSS), sum with the tile
     - 1.186%, 1.168%; 1.478%
     - 1.240%, 1.221%; 1.593%, 1.450% (``make check-ir`` PASS)
   * - power (workload, TT)
     - 120.7 mW
     - 125.1 mW
   * - die area (goal 166,000 um2)
     - 165,435.6 um2
     - 165,435.6 um2
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - levels
     - open (tile open)
     - pass (tile signed off, ``runs/tile-08-port-hold.rst``)

The three port registers over the limit are chain ends (``decode_valid[3]``
and its neighbours drive ``scan_out[80]`` to ``[86]``) on a ``clk_regs``
leaf that the tree builder put 173 ps after the mean; the clock ECO cannot
make a group earlier. The clock slew misses are behind the ``BUFx4`` leaf
delay buffers of the boundary balance, which drive 13 to 30 registers each
(``clk_skew_2659437`` drives ``u_wport_arbiter/pending``); the second balance
on global routes added more of them. The slew misses are long nets that
placement buffers repair (``u_handshake/place*``, the broadcast trunks to
group 3), not a planned repeater chain.

Project checks on this database: ``make check-scan-top`` (88 chains, 4,526
scan flops), ``make check-reset-top`` (``scan_out[86:80]`` and ``[87]``
known after reset), ``make check-vt-top`` (19.5% SLVT, 36.9% LVT, 43.5% RVT,
113.49 uW at TT), ``make check-ir`` and ``make top-check
TOP_CHECK_STAGE=6_final`` (every rule, routing layers included) all pass.

Delay cells after routing
-------------------------

An ECO route that takes delay cells on a routed top read from disk was
tried in a scratch folder on the third pass's database while this pass
ran, with a scratch script that is not in the flow. Hold repair there
added 1,043 cells and cleared hold on the ECO's estimate. One trial had
the detailed router route everything again (first iteration 50 min,
12,229 violations); trials that keep the unchanged routes stopped at 2 to 12 violations; the
last, which holds every untouched net as fixed special wiring and routes
only the changed nets, reached 0 router violations in 26 min (4 threads)
and cleared hold on its estimate, but a fresh run of the router's checker
on the result found 139 new corner-spacing markers on M2 and M3 between
held and rerouted wires, so it is not sign-off clean and is not in the
flow. With the tile's trial of the previous session (no
global route, 416,869 violations), these are three different attempts
without a clean result; the hold row in ``signoff/pending`` stays, and the
hold misses are left to the next pass's clock.

Fixes for the next pass (committed after this run, not in it): the ECO's
extraction sets sign-off's cut resistances, and the leaf delay buffer is
``BUFx12f_ASAP7_75t_SL``.
