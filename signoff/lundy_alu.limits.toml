# Lundy-ALU top level: sixteen lundy_tile instances and the top's own logic.
kind = "block"
kit = "asap7"
cells = 28000                       # twice the planned 14,000 of the top's own

[limits]
ir_drop_pct = 1.4                   # the top's share of the 2% per rail, to the tile pins

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.066667             # crossings and asynchronous inputs: at most one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.066667                # 937.5 MHz, closed at SS 0.63 V 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0                     # AHB-Lite fabric clock, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["ex_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_bundles_per_kcycle"  # sustained issue over 1,000 cycles
min = 1000

[[goal]]
figure = "bench_fma_latency_cycles"  # issue port to register write
max = 11

[[goal]]
figure = "bench_xcu_latency_cycles"  # issue port to register write
max = 16

[[goal]]
figure = "die_area_um2"              # 6:1 outline at RTL freeze: 16 tiles of 58.320 x 138.240 um at 52% routed utilization, 4.05 um channels
max = 166000
