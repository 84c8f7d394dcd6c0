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
AHB-Lite. The design is not signed off: the top's electrical slew and hold at FF are open.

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
| Core clock, SS 0.63 V 100 C | 937.5 MHz | tile: +17.9 ps setup after leakage recovery, +7.6 ps hold at sign-off (PASS); top (seventh pass): +9.5 ps setup at SS, hold -3.1 ps at FF on 3 constant-store endpoints (open); the sixth pass had +7.5 ps and +0.5 ps | `runs/tile-09-leakage.rst`, `runs/top-10-route.rst`, `runs/top-09-route.rst` |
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
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (26 checks, recovered database); top (seventh pass): SIGNOFF OPEN on slew (2 pins at SS, worst 421.1 ps against 320 ps) and hold at FF (-3.1 ps, 3 endpoints), 27 checks pass, DRC and LVS clean | `runs/tile-09-leakage.rst`, `runs/top-10-route.rst` |

## Status

The tile's figures are from the flow of commit `582d183`
(`runs/tile-09-leakage.rst`). The top in `build/` and on record in
`runs/signoff.csv` is its seventh pass, with the flow of `d18bc87`
(`runs/top-10-route.rst`); figures of the sixth pass (flow `8029341`,
`runs/top-09-route.rst`) are named as such. The design is not signed off:
the tile passes; the top is SIGNOFF OPEN on slew and hold.

The seventh pass repaired slew in the routing session to 240 ps, 25% under
the limit, on the first route's extraction (350 drivers resized, 133
repeaters), and gave the eco stage threshold-voltage swaps for slew
drivers. The route after that ECO routes every net again: it left two nets
over the limit (worst 421.1 ps at SS on a 190 um decode net that read under
240 ps before) and three constant-store endpoints at -1.0 to -3.1 ps of
hold at FF, which the sixth pass had met. Setup is +9.5 ps at SS, clocks,
power, IR, DRC and LVS pass (`runs/top-10-route.rst`). Repair judged on one
route cannot bound a full new route.

The top is being rebuilt from placement with repeaters planned before
legalization (`f1d92db`: no signal stage over 100 um, 2,810 repeaters) and
a hold goal of 8 ps in the routing session (`runs/top-11-route.rst`). At
global route it has no overflow, setup +7.6 ps at SS and hold +5.3 ps at
FF on the fitted estimate, and the repair there had 12 slew pins to mend
instead of 708. On the first route's extraction the pins over 240 ps fell
from 1,551 to 621, but 47 pins on three short, high-fanout constant-store
nets are over the limit, which a wire-length limit does not reach. The
eighth pass was stopped in its routing session when two clock leaves
stayed unsplit; the ninth pass reruns the route stage with that fixed
(`3f22c39`), split all eight leaves, and was still in its routing session
when these figures were written. None of
its figures are on record yet.

A release run has started from a clean checkout of `f1d92db` in an empty
build folder: it has built the tile (its views equal those on record, byte
for byte, but for the dates in the GDS) and the top to global route (`3f22c39` changes
no input of those stages, only the route stage's). The
rest of `make signoff` (the top's route, final stages, both sign-offs and
the checks) is for the next session; release 1.0 is not made.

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

Open at the top, with their rows in `signoff/pending`:

- slew on 2 pins at SS (1 at TT and FF), worst 421.1 ps at
  `u_broadcast/place7665/A` against 320 ps (seventh pass);
- hold at FF on 3 constant-store endpoints, worst -3.1 ps (seventh pass).

Fixed this session (`bf485a7`): `write_timing_model` gave the top's `clk` a
`max_clock_tree_path` below its `min_clock_tree_path` at FF (468.4 against
504.3 ps); the hand-off now writes those arcs from `report_clock_latency`
with the tiles' internal latency, and `tools/check_views.tcl` compares
every clock-tree latency with the routed database (tried on the sixth
pass's views: 24 at the top and 12 at the tile within 2%, and a view with
`clk`'s FF maximum cut by a tenth fails at both levels). The views in
`build/handoff` are still those of the sixth pass. Weaknesses not yet
fixed: the hand-off's Liberty carries no derate, and its outputs
have the late clock-to-output table only (`doc/integration.rst`). The
in-session ECO judges its changes on the first route's extraction with
placement estimates on the changed nets, and the route after it routes
every net again, so its slew repair did not hold, even with 25% margin.

`make handoff` builds the views of the sixth pass and the recovered tile:
the read-back check passes at both levels (top: 2,485 ports and 22,512
arcs within 2%, tile: 304 ports and 3,192 arcs), every damaged-view case of
`make check-views-cases` fails as named at both levels, and the manifest
names commit `51c57d6` with no uncommitted change
(`runs/top-09-route.rst`). The views are of a top that is not signed off.

Not done: release 1.0 (a clean checkout's `make signoff` runs the tile and
both top route stages, longer than one session).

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
