Runs
====

Each row is one run of a level at 937.5 MHz. Timing is at SS in func mode
(estimated parasitics and ideal clocks before the clock tree), hold is the
worst hold slack at that stage, area is the placed cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``tile-01-first-placement``
     - ``897ab15``
     - tile, ``NUM_REGS`` = 16
     - detailed placement
     - +134.0 ps
     - 0
     - +9.4 ps
     - not routed
     - not routed
     - 4,111 um2 scan netlist, 44.1% placed
   * - ``tile-02-placement``
     - ``3c7cd75``
     - tile, ``NUM_REGS`` = 12
     - detailed placement
     - +214.0 ps
     - 0
     - +9.3 ps
     - not routed
     - not routed
     - 3,799 um2 scan netlist, 43.8% placed
   * - ``top-01-placement``
     - ``9b3532c``
     - top on the placed tile's views
     - detailed placement
     - +22.8 ps
     - 0
     - +8.5 ps
     - not routed
     - not routed
     - 2,868 um2 of the top's own cells
   * - ``tile-03-route``
     - ``15507a5``
     - tile, ``NUM_REGS`` = 12
     - routed, sign-off run
     - +121.1 ps
     - 0
     - +1.1 ps (FF)
     - 0
     - 0
     - 3,899 um2, 45.9% of the core
   * - ``top-02-clock-tree``
     - working tree after ``ec23fe5``
     - top on the routed tile's views
     - clock tree, failed
     - -199.0 ps
     - -652 ps
     - -131.0 ps (SS), -90.6 ps (FF)
     - not routed
     - not routed
     - 4,358 ``clk`` registers, 209 ps skew
   * - ``tile-04-route-slew``
     - ``7f77406``
     - tile, ``NUM_REGS`` = 12
     - routed, sign-off run
     - +108.9 ps
     - 0
     - +5.3 ps (FF)
     - 0
     - 0
     - 3,963 um2 with taps, 46.6% of the core
   * - ``tile-05-outline``
     - ``25e3515``
     - tile, outline from the measured growth
     - routed, sign-off run
     - +97.9 ps
     - 0
     - +7.0 ps (FF)
     - 0
     - 0
     - 3,954 um2 with taps, 51.7% of the core
   * - ``top-03-route``
     - ``290f98f``, ``5d0354e``
     - top on the views of ``tile-05-outline``
     - global route; detailed route stopped
     - -65.5 ps
     - -286.5 ps
     - +1.9 ps (FF)
     - 0
     - 2,740 markers at iteration 5
     - 26,621 own cells after repair, 5,748 hold buffers
   * - ``top-03-route``, second pass
     - ``7c544df``
     - top on the views of ``tile-05-outline``, M6 straps moved
     - global route; detailed route running at landing
     - -16.3 ps
     - -16.3 ps
     - +3.6 ps (FF)
     - 0
     - 13,338 markers after the first iteration
     - 26,486 own cells after repair, 3,282 hold buffers
   * - ``top-04-route``
     - ``7c544df``
     - second pass of ``top-03-route``, routed
     - routed, GDS, sign-off run (FAIL)
     - +41.3 ps
     - 0
     - -93.6 ps (SS), -62.5 ps (FF)
     - 0
     - 0
     - 3,776 um2 of own cells, 467.1 mm of wire
   * - ``tile-07-clock-slew``
     - ``6de6766``
     - tile, SLVT clock gates, slew margin 30%
     - routed, sign-off run (OPEN)
     - +120.9 ps
     - 0
     - +7.2 ps (FF)
     - 0
     - 0
     - 3,970 um2 with taps, 51.9% of the core
   * - ``top-05-route``
     - ``d61872a``
     - top on the views of ``tile-07-clock-slew``, post-route ECO
     - routed, GDS, sign-off run (OPEN)
     - +34.6 ps
     - 0
     - -26.3 ps (SS), -41.2 ps (FF)
     - 0
     - 0
     - 3,870 um2 of own cells, 464.6 mm of wire
   * - ``tile-08-port-hold``
     - ``3f4a2b5``
     - tile, port hold margins from the top's skew limit, fanout 32
     - routed, sign-off run (PASS)
     - +106.3 ps
     - 0
     - +7.6 ps (FF)
     - 0
     - 0
     - 3,999 um2 with taps, 52.9% of the core
   * - ``top-07-route``
     - ``e9e608b``
     - top on the views of ``tile-08-port-hold``, clock balanced on fitted global routes, clock and hold ECO
     - routed, GDS, sign-off run (OPEN)
     - -7.3 ps
     - -7.3 ps
     - +12.9 ps (SS), -18.9 ps (FF)
     - 0
     - 0
     - 3,806 um2 of own cells, 468.2 mm of wire
   * - ``tile-09-leakage``
     - ``582d183``
     - tile rebuilt on a new machine, leakage recovery in the final stage
     - routed, sign-off run (PASS)
     - +17.9 ps
     - 0
     - +7.6 ps (FF)
     - 0
     - 0
     - 3,999 um2 with taps, 52.9% of the core, 5.7% SLVT
   * - ``top-08-route``
     - ``324c255``
     - fifth pass, rebuilt from synthesis: late leaves re-parented, tile chains at the clock pin
     - routed, GDS, sign-off run (FAIL on record; slack, clocks, electrical OPEN)
     - -19.1 ps
     - -19.1 ps
     - -12.9 ps (SS), -19.9 ps (FF)
     - 0
     - 0
     - 3,864 um2 of own cells, 468.5 mm of wire
   * - ``top-09-route``
     - ``8029341``
     - sixth pass from the fifth's global route: ECO inside the routing session (clock leaves split, delay cells, repeaters), leakage recovery
     - routed, GDS, sign-off run (SIGNOFF OPEN on electrical slew alone; 28 checks pass); two earlier runs stopped (a port in the setup repair, then a session's end)
     - +7.5 ps (sign-off, SS; -8.3 ps in the flow's report)
     - 0
     - +7.3 ps (SS), +0.5 ps (FF)
     - 0
     - 0
     - 3,931 um2 of own cells (29,140 cells)
   * - ``top-10-route``
     - ``d18bc87``
     - seventh pass from the same global route: slew repair to 240 ps in the routing session, Vt swaps on slew drivers in the eco stage
     - routed, GDS, sign-off run (SIGNOFF OPEN on slew, 2 pins, and hold at FF, 3 endpoints; 27 checks pass)
     - +9.5 ps
     - 0
     - +5.9 ps (SS, flow), -3.1 ps (FF)
     - 0
     - 0
     - 3,901.5 um2 of own cells (sign-off), 29,266 cells
   * - ``top-11-route``
     - ``f1d92db``
     - eighth pass from placement: repeaters planned before legalization, hold goal of 8 ps in the routing session
     - first detailed route (0 violations); stopped in the routing session with two clock leaves unsplit
     - +7.6 ps (global route)
     - 0
     - +5.3 ps (FF, global route)
     - 0
     - 0 (first route)
     - 4,275.5 um2 of own cells at global route (31,524 cells)
   * - ``top-11-route``
     - ``3f22c39``
     - ninth pass from the eighth pass's global route: a clock leaf's split may take hold down to -25 ps
     - routed, GDS, short sign-off (slack, electrical, clocks): slew passes; hold at FF misses on 5 scan-shift endpoints and clock slew at TT on 4 pins (63.5 ps); full sign-off lost with the build folder
     - +24.5 ps (sign-off)
     - 0
     - -6.0 ps (FF, sign-off)
     - 0
     - 0 (router)
     - not read (build folder lost)
   * - ``top-12-route``
     - ``fa614e5``
     - tenth pass, both levels rebuilt in an empty build folder: leaf chains in stretches of 30 um, clock ECO at TT, hold goal of 14 ps
     - global route; stopped in the first detailed route for the eleventh pass
     - -14.6 ps (global route)
     - -24.6 ps
     - -14.2 ps (FF, global route)
     - 0
     - not routed
     - 4,330.4 um2 of own cells at global route (31,961 cells)
   * - ``top-12-route``
     - ``7a15b08``
     - eleventh pass from the clock tree: chain buffers legalized before each measurement of the balance
     - routed, whole sign-off: SIGNOFF PASS (29 checks, ``signoff --record`` at ``cb6c096``); project checks and flat timing pass
     - +10.7 ps (SS, sign-off); +23.7 ps at global route
     - 0
     - +4.7 ps (FF, sign-off); -2.7 ps at global route
     - 0
     - clean
     - 4,263.4 um2 of own cells (29,977 cells without taps and fill)
   * - ``release-1.0``
     - ``cb6c096`` (sign-off at ``18a1a4b``)
     - both levels from an empty build folder, ``make signoff``
     - routed, SIGNOFF PASS at both levels, ``--release`` passes, project checks and flat timing pass
     - +10.7 ps (SS, sign-off)
     - 0
     - +4.7 ps (FF, sign-off)
     - 0
     - clean
     - 4,263.4 um2 of own cells, the same as ``top-12-route``
   * - ``top-13-reset``
     - ``9388454`` (RTL ``48f53be``)
     - twelfth pass: both levels from an empty build folder, the top on the core-reset mends
     - routed, SIGNOFF PASS at both levels (top 29 checks, ``signoff --record``); project checks and flat timing pass
     - +15.7 ps (SS, sign-off); -18.1 ps at global route
     - 0
     - +5.8 ps (FF, sign-off); +2.1 ps at global route
     - 0
     - clean
     - 4,313.1 um2 of own cells (30,698 cells without taps and fill)
