Top third pass: new tile views, reset chain ends, slew and hold ECO
==================================================================

The third pass runs the top from synthesis on the tile views of
``runs/tile-07-clock-slew.rst`` (same LEF, new Liberty: 136 to 183 ps of
insertion at SS against 154 to 194 ps), with the flow of commits
``e25991c`` to ``58accf0``:

- the top's eight chains end on ungated registers with a synchronous
  reset (``flow/lundy_alu/scan_stitch.tcl``): ``decode_valid``,
  ``tile_ld_valid`` or ``bc_valid`` on ``clk``, the AHB slave's ``waiting``
  flag on ``hclk``;
- the 60 clock gates are swapped to ``ICGx2_ASAP7_75t_SL`` before the tree
  (``flow/lundy_alu/cts_wire.tcl``);
- repair of slew after global routing runs again after the incremental
  route, at most twice (``flow/lundy_alu/grt_post.tcl``);
- after detailed routing, the ECO stage ``flow/lundy_alu/eco.tcl`` fixes
  hold, then setup, by threshold-voltage swaps on the routed database.

``make top-final`` ran at 4 threads, the detailed router at 8. The route
stage of this run was started before the ECO stage was in the makefile, so
the copy of the router's database that the stage now makes
(``5_2_route_drt.odb``) was made by hand, once, before ``make top-final``
ran the ECO and final stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS / TNS at SS
     - Hold, FF
     - Slew misses
     - Cells, own
     - Registers, mean / spread at SS
     - Hold buffers added
   * - clock tree, after repair
     - -0.1 ps / -0.1 ps
     - -3.7 ps (12 endpoints)
     - 10
     - 28,105
     - 794.5 / 755.3 to 938.6 ps
     - 1,630
   * - global route, repair
     - -39.8 ps
     -
     -
     -
     -
     - 888
   * - global route, two more slew repairs
     - -7.7 ps / -7.7 ps
     - +5.1 ps
     - 0 (8, then 1, then 0)
     - 29,313
     - 
     - 61
   * - detailed route, 8 threads, 5,878 s
     - -14.0 ps
     - -35.8 ps; -53.5 ps at SS
     -
     - 29,313
     -
     -
   * - ECO: 1,867 hold swaps, 1 setup swap
     - +10.2 ps / 0
     - -29.3 ps; -20.8 ps at SS
     - 35
     - 29,313
     - 771.8 / 695.1 to 951.4 ps
     -

Detailed routing ended with no violation after six iterations (12,534,
2,113, 1,525, 79, 8, 0 markers) in 5,878 s at a peak of 15.0 GB; 464.6 mm
of wire (M2 137.2, M3 56.4, M4 149.7, M5 26.6, M6 84.5, M7 10.2 mm).

As in the second pass, the routed clock arrives earlier than estimated
(mean 771.8 against 794.5 ps at the clock tree) and spreads wider (256.3
against 183.2 ps), and hold misses appear at the tile boundary and on scan
paths: 1,083 endpoints at the ECO's start, worst -53.5 ps at SS. The ECO's
log (``5_2_eco.log``):

::

    hold eco: 1083 endpoints miss hold, worst -53.5 ps at SS, -35.8 ps at FF
    hold eco round 1: 1153 endpoints under 2 ps, 1153 swaps tried, 1153 kept; hold WNS -43.4 ps SS, -29.1 ps FF, TNS -8358.8 ps FF; setup WNS -14.0 ps SS
    hold eco round 2: 978 endpoints under 2 ps, 704 swaps tried, 704 kept; hold WNS -20.8 ps SS, -29.3 ps FF, TNS -5154.1 ps FF; setup WNS -14.0 ps SS
    hold eco round 3: 832 endpoints under 2 ps, 8 swaps tried, 8 kept; ...
    hold eco round 4: 829 endpoints under 2 ps, 1 swaps tried, 1 kept; ...
    hold eco round 5: 829 endpoints under 2 ps, 1 swaps tried, 1 kept; ...
    setup eco round 1: 1 endpoints missing at SS, 1 swaps tried, 1 kept; setup WNS 10.2 ps SS; hold WNS -20.8 ps SS, -29.3 ps FF
    hold eco: 1868 swaps kept, 0 undone (), 0 cells skipped; setup SS WNS -14.0 -> 10.2 ps, TNS -14.0 -> 0.0 ps; ...
              hold SS WNS -53.5 -> -20.8 ps, TNS -139.9 -> -31.7 ps; hold FF WNS -35.8 -> -29.3 ps, TNS -13159.5 -> -5117.8 ps
    hold eco: 691 endpoints still miss hold

The setup miss was ``iss_bundle[20]`` into the issue register, through three
hold cells on the input: its capture clock is 80 ps earlier than the
estimate that sized them. One of those cells went to a faster flavour. The
691 endpoints left (flow count, both corners) are mostly ``u_tile_13``'s
``ld_data`` and ``scan_in`` pins at about -29 ps at FF, whose paths hold no
cell with a slower flavour left; they need delay cells, which this ECO does
not place (``runs/top-04-route.rst``).

Project checks on this database
-------------------------------

- ``make check-vt-top``: 19.4% SLVT, 29.8% LVT, 50.8% RVT (the ECO's swaps
  moved 1,868 cells up), TT leakage 114.45 uW; PASS.
- ``make check-scan-top``: 88 chains, 4,522 scan flops shifted; PASS.
- ``make check-reset-top``: PASS, now with ``scan_out[86:80]`` (``clk``)
  and ``scan_out[87]`` (``hclk``) judged as well (``tools/reset_xcheck.py``
  reads slices of a bus port). Every one is 1 from the first edge after
  reset. On the second pass's database, whose chains end on data
  flip-flops, the same script fails: ``scan_out[86:80] is x11xxxx after clk
  edge 5``, ``scan_out[87] is x after hclk edge 5``.

Sign-off
--------

``signoff run signoff/lundy_alu.toml -j 14 --record`` (signoff 1.6d, both
modes), 1,350 s, on the database with the ECO applied by
``eco_apply.tcl``:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 35 pins over; worst input1260/A 0.4278 ns (at most 0.32), place6968/Y 0.3603 ns
            (1 pin at TT and FF; the same in shift)
    FAIL  slack        24 of 30 items passed
            fail hold/func/SS: -0.026326 ns, ex_credit to u_export/credit_return$_SDFF_PN0_/D; 3 of 12708 endpoints miss
            fail hold/func/TT: -0.02841 ns, (same path); 19 of 12708 endpoints miss
            fail hold/func/FF: -0.041162 ns, scan_in[67] to u_tile_13/scan_in[2]; 257 of 12708 endpoints miss, by 3.253 ns in all
            (the same in shift)
    FAIL  clocks       12 of 16 items passed
            fail port_skew/func/SS/clk: 0.076676 ns (at most 0.053334), u_export/g_lane[15].lane_data[39]$_SDFF_PN0_/CLK
                 at 0.6951, mean 0.7718; 944 of 2196 port registers over
            fail port_skew/func/TT/clk: 0.055795 ns (at most 0.053334); 39 of 2196 port registers over
            fail slew/func/TT: 156.46 ps (at most 60), u_reset_sync/rst_tile_n[11]$_DFF_P_/CLK; 9 of 4522 pins over
    OPEN  levels       lundy_tile: build/signoff/lundy_tile/report.json says OPEN
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lundy_alu (not signed off): 25 passed; failed: slack, clocks, electrical; open: levels

The pending rows for these misses were written while this run was going,
after it had read ``signoff/pending``, so they count as failed here. The
whole run was then repeated on the same database with the rows in place
(``-j 14 --record``, commit ``b625d34``), with the same figures:

::

    OPEN  electrical   7 of 13 items passed
    OPEN  slack        24 of 30 items passed
    OPEN  clocks       12 of 16 items passed
    SIGNOFF OPEN lundy_alu (not signed off): 25 passed; open: slack, clocks, electrical, levels

Before that repeat, a run
of only those three groups (``signoff run signoff/lundy_alu.toml
--only slack,clocks,electrical --out build/signoff-only/lundy_alu``) read
the same figures and found each miss listed:

::

    OPEN  slack        24 of 30 items passed
    OPEN  electrical   7 of 13 items passed
    OPEN  clocks       12 of 16 items passed
    SIGNOFF PARTIAL lundy_alu (not signed off): 0 passed; open: slack, clocks, electrical; not run: ...

Against the second pass (``runs/top-04-route.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - setup slack, SS
     - +41.3 ps
     - +34.6 ps
   * - hold slack, SS / FF
     - -93.6 / -62.5 ps
     - -26.3 / -41.2 ps
   * - hold misses at FF (sign-off count)
     - 445, 4.83 ns in all
     - 257, 3.25 ns in all
   * - slew misses at SS
     - 46 pins, 373.5 ps
     - 35 pins, 427.8 ps
   * - port-register skew, SS
     - 69.7 ps
     - 76.7 ps
   * - clock slew, TT
     - 78.1 ps (2 pins)
     - 156.5 ps (9 pins)
   * - clock latency, mean at SS
     - 773.1 ps
     - 771.8 ps
   * - static IR drop, VDD / VSS
     - 1.187 / 1.169%
     - 1.186 / 1.168%
   * - IR sum with the tile (``make check-ir``)
     - 1.479 / 1.418%
     - 1.478 / 1.417%
   * - power (workload, TT)
     - 120.5 mW
     - 120.7 mW
   * - own cell area / placed cells
     - 3,776.2 um2 / 26,486
     - 3,869.6 um2 / 27,365
   * - wire
     - 467.1 mm
     - 464.6 mm
   * - DRC, router violations
     - 0, 0
     - 0, 0

Passed: setup in both modes at every corner, DRC (340 of 1,700 windows
sampled; no marker outside the 17 rules that stock blocks break), LVS
(metal traced to pins), routing, equivalence, the gate-level simulation,
the bench and its goals, coverage, mutants, crossings, constraints, power,
IR and the die-area goal (165,435.6 um2).

The first sign-off run of this pass read a database that ``eco.tcl`` had
written after extraction. It failed routing (13,807 ``Min_Area`` markers on
M2, corner spacing on M2 to M7) and LVS (three wires missing from the GDS),
because extraction drops the detailed router's patches from the wires in
memory. It was stopped; the ECO now writes only its list of swaps, and
``eco_apply.tcl`` applies it to the router's database (commit ``d61872a``),
after which routing and LVS pass as above. The timing figures of the two
databases are the same.

Causes of the misses, as read on this database: the worst slew pin is the
input buffer of ``scan_in[39]``, placed 154 um north of its pin on the south
edge; the next is a ``BUFx2`` driving ``bc_ctrl[33]`` to four tiles over
190 um. The clock slew is one leaf net, ``clknet_leaf_14_clk_regs``, whose
five sinks (two ``u_reset_sync`` registers, three broadcast valid
registers) lie 250 um apart. Hold and port skew follow from the routed
clock, as in the second pass.

Flat timing
-----------

``make check-flat`` timed this pass's final netlist flat with the sixteen
tiles of ``runs/tile-07-clock-slew.rst`` and both levels' sign-off SPEF, one
session per mode and corner (``runs/flat-02-top-05.rst``, written by
``tools/flat_timing.py``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup / hold
     - Top alone
     - Tile alone
   * - func, SS
     - +14.3 / -20.8 ps
     - +34.6 / -26.3 ps
     - +120.9 / +25.9 ps
   * - func, FF
     - +178.7 / -38.8 ps
     - +200.4 / -41.2 ps
     - +278.5 / +7.2 ps
   * - shift, SS
     - +243.5 / -20.8 ps
     - +243.5 / -26.3 ps
     - +3,769.6 / +25.9 ps
   * - shift, FF
     - +574.7 / -38.8 ps
     - +574.7 / -41.2 ps
     - +3,851.9 / +7.2 ps

Setup holds flat, 20 ps under the top alone at SS. Hold misses flat at 2
endpoints at SS and 594 at FF; at the tiles' own registers it is -38.8 ps
at FF against +7.2 ps in the tile alone, on the paths that the tile alone
times from its input budgets and that start, flat, at top registers
clocked earlier than those budgets assume. The script failed the run on
these misses (exit 1), as it should.
