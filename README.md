# Lundy-ALU

Lundy-ALU is the sixteen-lane binary16 shader ALU of one shader core in a
cockpit processor's embedded GPU, hardened as an ASAP7 macro at 937.5 MHz.
It accepts one 96-bit bundle per cycle, with a three-wide and a one-wide
fused multiply-add and a transcendental operation (reciprocal, reciprocal
square root, log2, exp2, sine, cosine) in every lane, so it sustains 64
FMAs and 16 transcendentals per cycle. Each lane is a tile (`lundy_tile`)
with a flip-flop register file and three swizzle crossbars. The top
(`lundy_alu`) decodes and broadcasts the bundle, holds a 16-entry constant
store, schedules the shared write port, registers every port and serves
AHB-Lite. The design is not signed off.

![The placed top: sixteen tiles in one row, broadcast groups and constant store in the north strip](runs/lundy_alu_placed.png)

![The routed top on M1 to M7, with the tiles' GDS merged](runs/lundy_alu_routed.png)

![The routed tile on M2 to M5](runs/lundy_tile_routed.png)

The specification is in `doc/` (start at `doc/spec.rst`; ports and
registers in `doc/interface.rst`, integration rules in
`doc/integration.rst`).

## Targets and results

Figures are from the runs named, at the commit given in each run record.
Timing at placement uses estimated parasitics and ideal clocks; sign-off
figures are from `signoff` 1.6d with extracted parasitics.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 937.5 MHz | tile: +120.9 ps setup, +7.2 ps hold at sign-off; top: +34.6 ps setup at sign-off, hold missed (-26.3 ps at SS, -41.2 ps at FF, 257 endpoints at FF) | `runs/tile-07-clock-slew.rst`, `runs/top-05-route.rst` |
| Sustained issue | 1 bundle per cycle | 1000 bundles per 1000 cycles | `lundy_alu_tb` workload run, `signoff` goals |
| FMA latency, issue to register write | at most 11 cycles | 9 | `lundy_alu_tb` latency run |
| Transcendental latency | at most 16 cycles | 11 | `lundy_alu_tb` latency run |
| Tile size | about 24,000 cells | 30,031 cells at `NUM_REGS` = 12 | `runs/tile-02-placement.rst` |
| Top's own size | about 14,000 cells | 14,374 cells at synthesis without buffers; 29,313 after the clock tree and repair, 2,579 of them hold buffers | `runs/top-01-placement.rst`, `runs/top-05-route.rst` |
| Outline | 6:1 | 996.300 x 166.050 um, ratio 6.0000 | `runs/top-03-route.rst` |
| Tile utilization, routed | 52% (50 to 54%) | 51.9% | `runs/tile-07-clock-slew.rst` |
| Channels | at most 10 um | 4.050 um | `runs/top-03-route.rst` |
| Scan chains | at most 800 flops | tile 549 to 551; top 621 to 623 on seven `clk` chains and 164 on `hclk` | `runs/tile-05-outline.rst`, `runs/top-05-route.rst` |
| Tile clock tree | below 150 ps at SS, skew below 30 ps | routed registers 141.1 to 167.3 ps, mean 156.0 ps (missed), skew 26.2 ps; views 136 to 183 ps | `runs/tile-07-clock-slew.rst` |
| Transcendental accuracy | 1 ulp (SIN, COS: or 2^-12) | worst 0.6327 ulp where above 2^-12 | `runs/xcu_accuracy.txt` |
| Vt mix | SLVT at most 35%, RVT at least 30% | routed tile 26.4% SLVT, 55.7% RVT; routed top 19.4% SLVT, 50.8% RVT | `runs/tile-07-clock-slew.rst`, `runs/top-05-route.rst` |
| Static IR drop | 2% per rail (tile 0.6%, top 1.4%) | tile 0.291%; top 1.186% (VDD), 1.168% (VSS); sum 1.478% and 1.417% | `runs/tile-07-clock-slew.rst`, `runs/top-05-route.rst` |
| Die area goal | at most 166,000 um2 | 165,435.6 um2 | `runs/top-05-route.rst` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF OPEN (electrical: 38 slew pins at 322 ps); top: SIGNOFF OPEN, 25 checks pass; hold, port-register skew, clock slew and slew open, and levels (the tile is open) | `runs/tile-07-clock-slew.rst`, `runs/top-05-route.rst` |

## Status

The tile's figures are from commit `6de6766` (`runs/tile-07-clock-slew.rst`),
the top's from the third pass, flow of commit `d61872a`
(`runs/top-05-route.rst`); this README is at the commit that records them.

Closed: the specification and review table, the reference model, the
whole RTL at full size (frozen, see `doc/spec.rst`), both testbenches (all
runs pass, with 100% line and branch coverage and the mutant bars met at
both levels), constraints for both modes at both levels, both levels routed
to GDS with no router violation and run through the whole sign-off in both
modes (neither passes: see below), the
tile's views, the top's GDS merged with the tiles', DRC and LVS of both
levels as far as the kit's decks go, the IR sum across the levels, the
project's scan, reset, Vt, IR, floorplan and flat-timing scripts with their
failing cases, the top's scan chains ending on reset registers (every
`scan_out` known after reset), and `make signoff`, which rebuilds every
level and runs sign-off and those scripts.

Open, each with its row in `signoff/pending` (both levels' whole sign-off
runs end SIGNOFF OPEN):

- hold at the top after routing (-26.3 ps at SS, -41.2 ps at FF, 257
  endpoints at FF), and the port-register skew at SS (77 ps against 53 ps,
  and 56 ps at TT): the routed clock runs 10 to 30% faster per
  stage on its wires than the estimate the tree was balanced and
  hold-repaired on. A post-route ECO by threshold-voltage swaps
  (`flow/lundy_alu/eco.tcl`) took the hold TNS at FF from -13.2 to -5.1 ns
  and at SS from -140 to -32 ps; the rest needs delay cells, and the clock
  estimate wants calibrating against the routed tree;
- clock slew at the top at TT on one leaf net (156 ps against 60 ps);
- slew at the top: 35 pins after routing, worst the input buffer of
  `scan_in[39]`, placed 154 um from its pin;
- slew in the tile: 38 loads of one register-file select net at 322 ps
  against 320 ps, which repair after global routing passed over;
- the tile's clock tree above the plan's 150 ps (latest register 167.3 ps).
- the project's floorplan checks on the routed databases: the tile's fails
  its port-register strips (321 and 343 other movable cells counted inside,
  not yet classified), the top's fails its pin check, which was not updated
  when `ld_lane_mask[i]` moved under tile `i`, and then stops on a Tcl error
  in its routing-layer part.

Flat timing across the hierarchy ran on the final netlists of both levels
(`runs/flat-02-top-05.rst`): setup +14.3 ps flat at SS (20 ps under the top
alone); hold -20.8 ps at SS and -38.8 ps at FF (594 endpoints), the latter
at the tiles' own registers on paths that the tile alone times from its
input budgets.

Four mutants survive: two in the FMA (a leading-zero grouping bit and an
alignment constant), one enable of the transcendental pipeline after reset,
and one high counter bit that a short run cannot reach. The design-review
case D1 (an AHB reset while `clk` is stopped) is open.

## Building

The tools are those of the ASAP7 chip-design machine: OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module, and the `signoff` command, which is the
project's sign-off and is required.

| Command | Result |
|---|---|
| `make ci` | the CI checks: `signoff --only lock,design,bench,mutants` at both levels, the tile through placement with the placed-design checks and the floorplan check, `signoff --early` at both levels, and the script cases of `make ci-tools` |
| `make tile` | the tile through placement, `build/lundy_tile/` |
| `make top` | the top through placement on the tile's views, `build/lundy_alu/` |
| `make checks` | the project's own scan, reset, Vt and IR scripts |
| `make check-flat` | flat timing of both levels' final netlists and SPEF, compared with sign-off |
| `make ci-tools` | the project's scripts on small cases, each of which must pass or fail as named |
| `make signoff` | every level to GDS, both sign-off runs and the project's checks |
| `make pictures` | the layout pictures in `runs/` |

The test command of CI is `make ci`, called by `.ci/run`.

`build/` is a plain folder in a fresh checkout. A stage reruns only when the
content of its inputs changes.
