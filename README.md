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
AHB-Lite. The design is signed off on the RTL of `48f53be`: the tile and
the top give SIGNOFF PASS, and the project's checks and flat timing pass
(`runs/top-13-reset.rst`).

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
| Core clock, SS 0.63 V 100 C | 937.5 MHz | tile: +17.9 ps setup after leakage recovery, +7.6 ps hold at sign-off (PASS); top (twelfth pass): +15.7 ps setup at SS, hold +22.9 ps at SS and +5.8 ps at FF (PASS) | `runs/tile-09-leakage.rst`, `runs/top-13-reset.rst` |
| Sustained issue | 1 bundle per cycle | 1000 bundles per 1000 cycles | `lundy_alu_tb` workload run, `signoff` goals |
| FMA latency, issue to register write | at most 11 cycles | 9 | `lundy_alu_tb` latency run |
| Transcendental latency | at most 16 cycles | 11 | `lundy_alu_tb` latency run |
| Tile size | about 24,000 cells | 30,046 cells at synthesis, `NUM_REGS` = 12 | `runs/tile-08-port-hold.rst` |
| Top's own size | about 14,000 cells | 15,358 cells at synthesis; 30,698 routed (taps and fill left out, 4,313.1 um2), of which 5,688 are hold buffers from the clock tree and global route | `runs/top-12-route.rst`, `runs/top-13-reset.rst` |
| Outline | 6:1 | 996.300 x 166.050 um, ratio 6.0000 | `runs/top-07-route.rst` |
| Tile utilization, routed | 52% (50 to 54%) | 52.9% | `runs/tile-08-port-hold.rst` |
| Channels | at most 10 um | 4.050 um | `runs/top-07-route.rst` |
| Scan chains | at most 800 flops | tile 549 to 551; top 620 to 624 on seven `clk` chains and 167 on `hclk` | `runs/tile-08-port-hold.rst`, `runs/top-07-route.rst` |
| Tile clock tree | below 180 ps at SS, skew below 30 ps | SS view 133.9 to 179.4 ps, registers' skew 24.9 ps | `runs/tile-08-port-hold.rst` |
| Port-register skew | 53.3 ps | tile 8.2 ps; top 18.1 / 17.1 / 20.4 ps at SS / TT / FF (sign-off item passes; the closure aim of 35 ps is met at every corner) | `runs/tile-08-port-hold.rst`, `runs/top-13-reset.rst` |
| Transcendental accuracy | 1 ulp (SIN, COS: or 2^-12) | worst 0.6327 ulp where above 2^-12 | `runs/xcu_accuracy.txt` |
| Vt mix | SLVT at most 35%, RVT at least 30% | recovered tile 5.7% SLVT, 81.9% RVT; recovered top 5.9% SLVT, 75.0% RVT | `doc/vt_report.rst` (twelfth pass) |
| Leakage at TT | recovered, reported per level | tile 118.07 uW before and 59.20 uW after recovery; top's own cells 130.20 uW before and 91.86 uW after (-29.4%) | `doc/vt_report.rst` (twelfth pass) |
| Static IR drop | 2% per rail (tile 0.6%, top 1.4%) | tile 0.353% (VDD), 0.229% (VSS); top 1.189%, 1.171%; sum 1.542% and 1.399% | `runs/tile-08-port-hold.rst`, `runs/top-13-reset.rst` |
| Die area goal | at most 166,000 um2 | 165,435.6 um2 | `runs/top-13-reset.rst` (`runs/signoff.csv`) |
| Flat timing | the same targets | twelfth pass: PASS at SS and FF in both modes, setup +15.71 ps at SS, hold +22.91 ps at SS and +7.08 ps at FF | `runs/flat-07-top-13.rst` |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF PASS (27 checks, recovered database); top (twelfth pass): SIGNOFF PASS (29 checks; DRC and LVS clean, clock-pin slew 28.2 ps at TT, the record written with `--record`); the project's scan, reset, Vt, IR, counter, crossing, floorplan and flat-timing checks pass | `runs/top-13-reset.rst` |

## Status

The figures are those of the twelfth top pass (`runs/top-13-reset.rst`),
built from an empty build folder at `9388454` on the RTL of `48f53be`, and
of the tile built in the same folder, whose inputs and figures are the
release run's. That RTL mends two faults at the core reset: `iss_ready`
and `ld_ready` fall one edge before the logic behind them enters reset, and
the AHB crossing's acknowledge and sequence bit never change at one edge,
with both paths bounded to half a core period in the constraints. The
bench's `test=resets` (reset at sixteen phases of the cycle) and
`make check-crossing` (a sweep of the crossing with unequal delays) fail on
the RTL before the mend and pass on it.

`signoff run signoff/lundy_alu.toml --record` on this build gave SIGNOFF
PASS for `lundy_alu` (29 checks; a recording run writes `runs/signoff.csv`
and does not compare it), and the tile's sign-off gave SIGNOFF PASS
(27 checks). `make check-scan check-reset check-vt check-counters
check-crossing tile-check top-check` on the routed databases,
`make check-ir` and `make check-flat` (`runs/flat-07-top-13.rst`) pass. `signoff/pending` is empty.
Not run on this build: `signoff --release`, a sign-off run that compares
the record, and `make signoff` from a clean clone, which was last run for
release 1.0 (`runs/release-1.0.rst`).

Closed: the specification and review table (case D1 fixed in the RTL by a
sequence bit on the AHB crossing, ordered against the acknowledge under
reset), the reference model, the whole RTL at full size, both testbenches
(all runs pass, the mutant bars met at both levels; three survivors proved
equivalent by formal miters, `tests/formal`, and the fourth, a high counter
bit, reached by a unit bench of the counters, `make check-counters`), the
crossing's unit sweep (`make check-crossing`), constraints for both modes at
both levels, both levels signed off after leakage recovery, the project's
scan, reset, Vt, IR, counter, crossing and floorplan checks on both routed
databases, flat timing across the hierarchy, and leakage recovery at both
levels with the mix held.

Open: nothing in `signoff/pending`. Weaknesses not yet fixed: the hand-off's Liberty carries no derate, and
its outputs have the late clock-to-output table only
(`doc/integration.rst`). The in-session ECO judges its changes on the
first route's extraction with placement estimates on the changed nets, and
the route after it routes every net again, so its slew repair did not hold
in the seventh pass, even with 25% margin, and its hold repair moved by
14 ps in the ninth. It also keeps a clock leaf whole when a split makes the
worst setup slack smaller, even with that slack still positive (the
twelfth pass kept one leaf of 94.1 ps at SS, whose far sink is a buffer of
the reset synchronizer's delay chain, not a register's clock pin).

Hand-off: `make handoff` built the views from this build's databases. The
read-back check passes at both levels (top: 2,485 ports, 22,512 arcs and
24 clock-tree latencies within 2%, tile: 304 ports, 3,192 arcs and 12
latencies), and the manifest names commit `6541cf1` with no uncommitted
change and PASS for both sign-off reports (20 files). `make
check-views-cases` was not run again on these views. Release 1.0 (tag
`v1.0`, `runs/release-1.0.rst`) is the eleventh pass, on the RTL before
`48f53be`.

No metal-only ECO or patch was made for these faults: the top was laid
out again from its RTL, so the tree holds no ECO script that this layout
does not use.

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
| `make checks` | the project's own scan, reset, Vt, IR, counter and crossing checks |
| `make check-flat` | flat timing of both levels' final netlists and SPEF, compared with sign-off |
| `make ci-tools` | the project's scripts on small cases, each of which must pass or fail as named |
| `make signoff` | every level to GDS, both sign-off runs and the project's checks |
| `make pictures` | the layout pictures in `runs/` |

The test command of CI is `make ci`, called by `.ci/run`.

`build/` is a plain folder in a fresh checkout. A stage reruns only when the
content of its inputs changes.
