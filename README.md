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
AHB-Lite. The design is signed off: one `make signoff` from a clean
checkout gives SIGNOFF PASS for the tile and the top, and the project's
checks and flat timing pass (`runs/release-1.0.rst`).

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
| Core clock, SS 0.63 V 100 C | 937.5 MHz | tile: +17.9 ps setup after leakage recovery, +7.6 ps hold at sign-off (PASS); top (eleventh pass): +10.7 ps setup at SS, hold +9.9 ps at SS and +4.7 ps at FF (PASS) | `runs/tile-09-leakage.rst`, `runs/top-12-route.rst` |
| Sustained issue | 1 bundle per cycle | 1000 bundles per 1000 cycles | `lundy_alu_tb` workload run, `signoff` goals |
| FMA latency, issue to register write | at most 11 cycles | 9 | `lundy_alu_tb` latency run |
| Transcendental latency | at most 16 cycles | 11 | `lundy_alu_tb` latency run |
| Tile size | about 24,000 cells | 30,046 cells at synthesis, `NUM_REGS` = 12 | `runs/tile-08-port-hold.rst` |
| Top's own size | about 14,000 cells | 15,365 cells at synthesis; 29,977 routed (taps and fill left out, 4,263.4 um2), of which 5,648 are hold buffers from the clock tree and global route | `runs/top-12-route.rst` |
| Outline | 6:1 | 996.300 x 166.050 um, ratio 6.0000 | `runs/top-07-route.rst` |
| Tile utilization, routed | 52% (50 to 54%) | 52.9% | `runs/tile-08-port-hold.rst` |
| Channels | at most 10 um | 4.050 um | `runs/top-07-route.rst` |
| Scan chains | at most 800 flops | tile 549 to 551; top 620 to 624 on seven `clk` chains and 167 on `hclk` | `runs/tile-08-port-hold.rst`, `runs/top-07-route.rst` |
| Tile clock tree | below 180 ps at SS, skew below 30 ps | SS view 133.9 to 179.4 ps, registers' skew 24.9 ps | `runs/tile-08-port-hold.rst` |
| Port-register skew | 53.3 ps | tile 8.2 ps; top 39.3 / 33.8 / 28.2 ps at SS / TT / FF (sign-off item passes; the closure issue's aim of 35 ps is missed at SS by 4.3 ps) | `runs/tile-08-port-hold.rst`, `runs/top-12-route.rst` |
| Transcendental accuracy | 1 ulp (SIN, COS: or 2^-12) | worst 0.6327 ulp where above 2^-12 | `runs/xcu_accuracy.txt` |
| Vt mix | SLVT at most 35%, RVT at least 30% | recovered tile 5.7% SLVT, 81.9% RVT; recovered top 6.2% SLVT, 77.9% RVT | `doc/vt_report.rst` (eleventh pass) |
| Leakage at TT | recovered, reported per level | tile 118.07 uW before and 59.20 uW after recovery; top's own cells 129.94 uW before and 90.66 uW after (-30.2%) | `doc/vt_report.rst` (eleventh pass) |
| Static IR drop | 2% per rail (tile 0.6%, top 1.4%) | tile 0.353% (VDD), 0.229% (VSS); top 1.189%, 1.171%; sum 1.542% and 1.399% | `runs/tile-08-port-hold.rst`, `runs/top-12-route.rst` |
| Die area goal | at most 166,000 um2 | 165,435.6 um2 | `runs/top-12-route.rst` (`runs/signoff.csv`) |
| Flat timing | the same targets | eleventh pass: PASS at SS and FF in both modes, setup +10.74 ps at SS, hold +9.94 ps at SS and +5.65 ps at FF | `runs/flat-06-top-12.rst` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 checks, recovered database); top (eleventh pass): SIGNOFF PASS (29 checks; DRC and LVS clean, clock-pin slew 28.5 ps at TT); the project's scan, reset, Vt, IR, floorplan and flat-timing checks pass; the release run from a clean checkout gives the same (top 30 checks with the record, `--release` passes) | `runs/release-1.0.rst`, `runs/top-12-route.rst` |

## Status

The figures are those of the release run (`runs/release-1.0.rst`):
`make signoff` in a clean clone of `cb6c096`, brought to `18a1a4b` before
its sign-off stage (documents and `runs/signoff.csv` only), in an empty
build folder. It rebuilt both levels and gave SIGNOFF PASS for `lundy_tile`
(27 checks) and `lundy_alu` (30 checks, the record included), and
`make signoff-checks` passed (scan, reset, Vt, IR sum, counters, both
floorplan checks on the routed databases, and flat timing).
`signoff --release` passed at both levels on the same databases.
`signoff/pending` is empty. The run repeated the eleventh top pass
(`runs/top-12-route.rst`) byte for byte in its netlists and DEF, so the
figures of that pass's records are those of the release.

Earlier passes: the seventh pass ended with two slew pins after the
in-session ECO; the eighth and ninth planned repeaters before legalization
(`f1d92db`), and the ninth missed hold at FF on five scan-shift endpoints
(-6.0 ps) and clock slew at TT on four pins (63.5 ps). The tenth pass
(`fa614e5`) split the leaf boundary chains into 30 um stretches, judged the
clock ECO at TT and repaired hold in the routing session to 14 ps; the
eleventh (`7a15b08`) legalizes the chain buffers before each measurement of
the clock balance (`runs/top-11-route.rst`, `runs/top-12-route.rst`).

Closed: the specification and review table (case D1 fixed in the RTL by a
sequence bit on the AHB crossing, with a directed test), the reference
model, the whole RTL at full size, both testbenches (all runs pass, 100%
line and branch coverage, the mutant bars met at both levels; three
survivors proved equivalent by formal miters, `tests/formal`, and the
fourth, a high counter bit, reached by a unit bench of the counters,
`make check-counters`), constraints for both modes at both levels, the tile
signed off (SIGNOFF PASS) after leakage recovery, with views that the
recovery leaves unchanged, the top's eleventh pass signed off (SIGNOFF
PASS: setup, hold, slew, clock slew, port-register skew, DRC, LVS and IR),
the project's scan, reset, Vt, IR, counter and floorplan checks on both
routed databases, flat timing across the hierarchy (`make check-flat`
passes), and leakage recovery at both levels with the mix held.

Open: the closure issue's aim of 35 ps of port-register skew, met at TT (33.8 ps) and
FF (28.2 ps) and missed at SS (39.3 ps; the limit of 53.3 ps is met).

Fixed earlier (`bf485a7`): `write_timing_model` gave the top's `clk` a
`max_clock_tree_path` below its `min_clock_tree_path` at FF (468.4 against
504.3 ps); the hand-off now writes those arcs from `report_clock_latency`
with the tiles' internal latency, and `tools/check_views.tcl` compares
every clock-tree latency with the routed database (tried on the sixth
pass's views: 24 at the top and 12 at the tile within 2%, and a view with
`clk`'s FF maximum cut by a tenth fails at both levels). Weaknesses not
yet fixed: the hand-off's Liberty carries no derate, and its outputs
have the late clock-to-output table only (`doc/integration.rst`). The
in-session ECO judges its changes on the first route's extraction with
placement estimates on the changed nets, and the route after it routes
every net again, so its slew repair did not hold, even with 25% margin
(seventh pass), and its hold repair moved by 14 ps (ninth pass). The top's route
stage hash holds the checkout's absolute path in its settings
(`POST_DETAIL_ROUTE_TCL`), so a checkout at another path reruns the route
with unchanged inputs.

Release 1.0 (tag `v1.0`): `make handoff` built the views from the release
run's databases. The read-back check passes at both levels (top: 2,485
ports, 22,512 arcs and 24 clock-tree latencies within 2%, tile: 304 ports,
3,192 arcs and 12 latencies), every damaged-view case of
`make check-views-cases` fails as named at both levels, and the manifest
names commit `18a1a4b` with no uncommitted change and PASS for both
sign-off reports (`runs/release-1.0.rst`). A full release run takes about
six hours on this machine.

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
