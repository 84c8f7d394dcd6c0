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
AHB-Lite. The design is not signed off: the top's hold at FF and clock slew at TT are open.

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
| Core clock, SS 0.63 V 100 C | 937.5 MHz | tile: +17.9 ps setup after leakage recovery, +7.6 ps hold at sign-off (PASS); top (ninth pass): +24.5 ps setup at SS, hold -6.0 ps at FF on 5 scan-shift endpoints (open); the seventh pass had +9.5 ps and -3.1 ps, the sixth +7.5 ps and +0.5 ps | `runs/tile-09-leakage.rst`, `runs/top-11-route.rst`, `runs/top-10-route.rst`, `runs/top-09-route.rst` |
| Sustained issue | 1 bundle per cycle | 1000 bundles per 1000 cycles | `lundy_alu_tb` workload run, `signoff` goals |
| FMA latency, issue to register write | at most 11 cycles | 9 | `lundy_alu_tb` latency run |
| Transcendental latency | at most 16 cycles | 11 | `lundy_alu_tb` latency run |
| Tile size | about 24,000 cells | 30,046 cells at synthesis, `NUM_REGS` = 12 | `runs/tile-08-port-hold.rst` |
| Top's own size | about 14,000 cells | 15,365 cells at synthesis; 29,140 routed, with 423 hold buffers before routing and 41 delay cells, 23 clock buffers and 8 repeaters added in the routing session | `runs/top-08-route.rst`, `runs/top-09-route.rst` |
| Outline | 6:1 | 996.300 x 166.050 um, ratio 6.0000 | `runs/top-07-route.rst` |
| Tile utilization, routed | 52% (50 to 54%) | 52.9% | `runs/tile-08-port-hold.rst` |
| Channels | at most 10 um | 4.050 um | `runs/top-07-route.rst` |
| Scan chains | at most 800 flops | tile 549 to 551; top 620 to 624 on seven `clk` chains and 167 on `hclk` | `runs/tile-08-port-hold.rst`, `runs/top-07-route.rst` |
| Tile clock tree | below 180 ps at SS, skew below 30 ps | SS view 133.9 to 179.4 ps, registers' skew 24.9 ps | `runs/tile-08-port-hold.rst` |
| Port-register skew | 53.3 ps | tile 8.2 ps; top 41.9 / 37.0 / 32.0 ps at SS / TT / FF (sign-off item passes; the closure issue's aim of 35 ps is missed at SS and TT) | `runs/tile-08-port-hold.rst`, `runs/top-09-route.rst` |
| Transcendental accuracy | 1 ulp (SIN, COS: or 2^-12) | worst 0.6327 ulp where above 2^-12 | `runs/xcu_accuracy.txt` |
| Vt mix | SLVT at most 35%, RVT at least 30% | recovered tile 5.7% SLVT, 81.9% RVT; recovered top 18.6% SLVT, 45.3% RVT | `runs/tile-09-leakage.rst`, `runs/top-09-route.rst`, `doc/vt_report.rst` |
| Leakage at TT | recovered, reported per level | tile 118.07 uW before and 59.20 uW after recovery; top's own cells 121.05 uW before and 118.41 uW after (-2.2%, held back by hold at FF and the check budget) | `runs/tile-09-leakage.rst`, `runs/top-09-route.rst`, `doc/vt_report.rst` |
| Static IR drop | 2% per rail (tile 0.6%, top 1.4%) | tile 0.353% (VDD), 0.229% (VSS); top 1.189%, 1.171%; sum 1.542% and 1.399% | `runs/tile-08-port-hold.rst`, `runs/top-09-route.rst` |
| Die area goal | at most 166,000 um2 | 165,435.6 um2 | `runs/top-07-route.rst` |
| Flat timing | the same targets | sixth pass: PASS at SS and FF in both modes, setup +2.12 ps at SS, hold +7.28 ps at SS and +2.21 ps at FF | `runs/flat-05-top-09.rst` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (26 checks, recovered database); top (seventh pass, the last full run): SIGNOFF OPEN on slew (2 pins at SS, worst 421.1 ps against 320 ps) and hold at FF (-3.1 ps, 3 endpoints), 27 checks pass, DRC and LVS clean; ninth pass, short run only: slew passes, hold at FF -6.0 ps and clock slew at TT 63.5 ps miss | `runs/tile-09-leakage.rst`, `runs/top-10-route.rst`, `runs/top-11-route.rst` |

## Status

The tile's figures are from the flow of commit `582d183`
(`runs/tile-09-leakage.rst`). The full sign-off on record in
`runs/signoff.csv` is the top's seventh pass, with the flow of `d18bc87`
(`runs/top-10-route.rst`). The latest top figures are the ninth pass's
short sign-off (slack, electrical and clocks; flow `3f22c39`,
`runs/top-11-route.rst`). The design is not signed off: the tile passes;
the top is open on hold at FF and clock slew at TT.

The seventh pass ended with two slew pins (worst 421.1 ps against 320 ps)
from the route after the in-session ECO. The eighth and ninth passes
planned repeaters before legalization (`f1d92db`: no signal stage over
100 um, 2,810 repeaters), and the ninth pass (route stage of `3f22c39`)
passes slew at every corner with setup +24.5 ps at SS. It misses hold at
FF on five scan-shift endpoints (-6.0 ps; the routing session had taken
them over 8 ps and the route after it moved them 14 ps) and clock slew at
TT on four clock pins (63.5 ps against 60 ps at the port register
`u_issue/stall_event`, whose clock cells the clock ECO judged at SS).

The ninth pass's build folder was lost with the build machine before its
full sign-off was read, so its logs are not kept. The tenth pass
(`fa614e5`) rebuilds both levels from the committed files in an empty
build folder: a leaf's boundary delay chain splits into stretches of
30 um before routing, the clock ECO judges clock slew at TT against
55 ps, and the routing session repairs hold at FF to 14 ps. None of its
figures are on record yet.

Closed: the specification and review table (case D1 fixed in the RTL by a
sequence bit on the AHB crossing, with a directed test), the reference
model, the whole RTL at full size, both testbenches (all runs pass, 100%
line and branch coverage, the mutant bars met at both levels; three
survivors proved equivalent by formal miters, `tests/formal`, and the
fourth, a high counter bit, reached by a unit bench of the counters,
`make check-counters`), constraints for both modes at both levels, the tile
signed off (SIGNOFF PASS) after leakage recovery, with views that the
recovery leaves unchanged, the project's scan, reset, Vt and floorplan
checks on the routed tile and on the routed sixth top pass (all pass), the
top's setup, hold, clock slew and port-register skew at sign-off, flat
timing across the hierarchy (`make check-flat` passes), leakage recovery at
both levels with the mix held, LVS clean at both levels as far as the kit
allows, and the IR sum across the levels.

Open at the top: the eleventh pass (flow `7a15b08`, `runs/top-12-route.rst`)
passes slack (setup +10.7 ps, hold +4.7 ps), electrical and clocks (clock
slew 28.5 ps at TT, port-register skew 39.3 ps) in a short sign-off, and
`signoff/pending` is empty; its whole sign-off (DRC, LVS, IR, the
project's checks, flat timing) had not ended at this commit, so the design
is not yet signed off.

Fixed earlier (`bf485a7`): `write_timing_model` gave the top's `clk` a
`max_clock_tree_path` below its `min_clock_tree_path` at FF (468.4 against
504.3 ps); the hand-off now writes those arcs from `report_clock_latency`
with the tiles' internal latency, and `tools/check_views.tcl` compares
every clock-tree latency with the routed database (tried on the sixth
pass's views: 24 at the top and 12 at the tile within 2%, and a view with
`clk`'s FF maximum cut by a tenth fails at both levels). The views in
`build/handoff` were those of the sixth pass and went with the lost build
folder. Weaknesses not yet
fixed: the hand-off's Liberty carries no derate, and its outputs
have the late clock-to-output table only (`doc/integration.rst`). The
in-session ECO judges its changes on the first route's extraction with
placement estimates on the changed nets, and the route after it routes
every net again, so its slew repair did not hold, even with 25% margin
(seventh pass), and its hold repair moved by 14 ps (ninth pass).

`make handoff` built the views of the sixth pass and the recovered tile:
the read-back check passes at both levels (top: 2,485 ports and 22,512
arcs within 2%, tile: 304 ports and 3,192 arcs), every damaged-view case of
`make check-views-cases` fails as named at both levels, and the manifest
names commit `51c57d6` with no uncommitted change
(`runs/top-09-route.rst`). The views are of a top that is not signed off.

Not done: release 1.0. A `make signoff` from a clean checkout runs the
tile, the top's route stage (about four hours) and both sign-offs, longer
than what a session leaves after its changes; the release run begun in the
last session was lost with the build folder. The tenth pass runs in a
clean clone in an empty build folder, so that it can serve as the release
run if it passes.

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
