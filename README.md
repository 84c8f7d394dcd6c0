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
| Core clock, SS 0.63 V 100 C | 937.5 MHz | tile: +17.9 ps setup after leakage recovery, +7.6 ps hold at sign-off (PASS); top: -19.1 ps setup on two clock-gate enables, hold -19.9 ps at FF on one scan-shift endpoint | `runs/tile-09-leakage.rst`, `runs/top-08-route.rst` |
| Sustained issue | 1 bundle per cycle | 1000 bundles per 1000 cycles | `lundy_alu_tb` workload run, `signoff` goals |
| FMA latency, issue to register write | at most 11 cycles | 9 | `lundy_alu_tb` latency run |
| Transcendental latency | at most 16 cycles | 11 | `lundy_alu_tb` latency run |
| Tile size | about 24,000 cells | 30,046 cells at synthesis, `NUM_REGS` = 12 | `runs/tile-08-port-hold.rst` |
| Top's own size | about 14,000 cells | 15,365 cells at synthesis; 27,120 after the clock tree and repair, 423 of them hold buffers | `runs/top-08-route.rst` |
| Outline | 6:1 | 996.300 x 166.050 um, ratio 6.0000 | `runs/top-07-route.rst` |
| Tile utilization, routed | 52% (50 to 54%) | 52.9% | `runs/tile-08-port-hold.rst` |
| Channels | at most 10 um | 4.050 um | `runs/top-07-route.rst` |
| Scan chains | at most 800 flops | tile 549 to 551; top 620 to 624 on seven `clk` chains and 167 on `hclk` | `runs/tile-08-port-hold.rst`, `runs/top-07-route.rst` |
| Tile clock tree | below 180 ps at SS, skew below 30 ps | SS view 133.9 to 179.4 ps, registers' skew 24.9 ps | `runs/tile-08-port-hold.rst` |
| Port-register skew | 53.3 ps | tile 8.2 ps; top within 53.3 ps at SS, TT and FF (sign-off item passes) | `runs/tile-08-port-hold.rst`, `runs/top-08-route.rst` |
| Transcendental accuracy | 1 ulp (SIN, COS: or 2^-12) | worst 0.6327 ulp where above 2^-12 | `runs/xcu_accuracy.txt` |
| Vt mix | SLVT at most 35%, RVT at least 30% | recovered tile 5.7% SLVT, 81.9% RVT; routed top 19.9% SLVT, 43.4% RVT (17.2% and 47.5% after a recovery trial on a copy) | `runs/tile-09-leakage.rst`, `runs/top-08-route.rst` |
| Leakage at TT | recovered, reported per level | tile 118.07 uW before and 59.20 uW after recovery; top's own cells 120.01 uW, 113.27 uW on the trial copy | `runs/tile-09-leakage.rst`, `runs/top-08-route.rst`, `doc/vt_report.rst` |
| Static IR drop | 2% per rail (tile 0.6%, top 1.4%) | tile 0.353% (VDD), 0.229% (VSS); top 1.240%, 1.221%; sum 1.593% and 1.450% | `runs/tile-08-port-hold.rst`, `runs/top-07-route.rst` |
| Die area goal | at most 166,000 um2 | 165,435.6 um2 | `runs/top-07-route.rst` |
| Flat timing | the same targets | fifth pass: every flat miss is the top's own (setup -24.65 ps at SS on the lane 15 clock-gate enable, hold -19.94 ps at FF on one scan input); hold inside the tiles meets | `runs/flat-04-top-08.rst` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (26 checks, recovered database); top: SIGNOFF FAIL only on `record` (power 121.63 mW against the fourth pass's recorded 125.14 mW, not re-recorded yet), slack, clocks and electrical OPEN on their pending rows, DRC and every other check passes | `runs/tile-09-leakage.rst`, `runs/top-08-route.rst` |

## Status

The tile's figures are from the flow of commit `582d183`
(`runs/tile-09-leakage.rst`), the top's from its fifth pass with the flow of
`324c255` (`runs/top-08-route.rst`), and flat timing from
`runs/flat-04-top-08.rst`. The design is not signed off: the tile passes,
the top does not.

A sixth top pass was started from the fifth's global route
(`runs/top-09-route.rst`). Its route stage ends with an ECO inside the
router's session (`flow/lundy_alu/route_eco.tcl`, `flow/eco_route.tcl`):
the post-route swaps, delay cells for hold, larger cells for setup and
slew, and split clock leaves, routed incrementally while the router still
holds its state. The first run stopped in the setup repair on an input
port. The second split the five long clock leaves and gave the hold
endpoints their delay cells, and was still in its setup repair when the
session ended, so the pass has no result and no figure of it is claimed.
The top's final stage recovers leakage again. The build's top database is
the fifth pass's until the sixth pass's route stage finishes.

Closed: the specification and review table (case D1 fixed in the RTL by a
sequence bit on the AHB crossing, with a directed test), the reference
model, the whole RTL at full size, both testbenches (all runs pass, 100%
line and branch coverage, the mutant bars met at both levels; three
survivors proved equivalent by formal miters, `tests/formal`, and the
fourth, a high counter bit, reached by a unit bench of the counters,
`make check-counters`), constraints for both modes at both levels, the tile
signed off (SIGNOFF PASS) after leakage recovery, with views that the
recovery leaves unchanged, the project's scan, reset, Vt and floorplan
checks on the routed tile (all pass), the top routed to GDS with no router
violation and its port-register skew within 53.3 ps at every corner, hold
inside the tiles in flat timing, LVS clean at both levels as far as the kit
allows, the IR sum across the levels, and `make handoff`, whose views built
from the fifth pass and passed the read-back check at both levels (top:
2,485 ports, 22,512 arcs, worst 0.0002%).

Open at the top, each with its row in `signoff/pending` (fifth-pass
figures):

- setup at SS on two clock-gate enables (`ld_valid` to the lane 15 and 14
  load-return gates, -19.1 ps);
- hold at FF on one scan-shift endpoint (-19.9 ps, `u_issue/credit[3]` to
  `u_const_store/g_entry[1].value[12]`);
- clock slew at TT (62 pins, 136.5 ps) on five leaves of 62 to 115 um
  behind the boundary balance's delay chains;
- slew at SS on 38 pins of long nets across the north strip;
- flat timing, which fails on the same top misses.

Weaknesses found and not yet fixed: the top's Liberty from `make handoff`
gives a `max_clock_tree_path` for `clk` below its `min_clock_tree_path`
(468.8 against 504.7 ps at FF), and `tools/check_views.tcl` compares setup,
hold and output arcs but not the clock-tree arcs, so it cannot see that.
The hand-off's Liberty carries no derate, and its outputs have the late
clock-to-output table only (`doc/integration.rst`). The in-session setup
repair printed an empty endpoint name with an infinite slack after its
move, so it judged that move on the other figures alone
(`runs/top-09-route.rst`).

Not done: the top's own checks on a routed pass since the fourth, the Vt
report's top figures (the top has not been recovered in the flow yet), and
release 1.0.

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
| `make checks` | the project's own scan, reset, Vt, IR and counter checks |
| `make check-flat` | flat timing of both levels' final netlists and SPEF, compared with sign-off |
| `make ci-tools` | the project's scripts on small cases, each of which must pass or fail as named |
| `make signoff` | every level to GDS, both sign-off runs and the project's checks |
| `make pictures` | the layout pictures in `runs/` |

The test command of CI is `make ci`, called by `.ci/run`.

`build/` is a plain folder in a fresh checkout. A stage reruns only when the
content of its inputs changes.
