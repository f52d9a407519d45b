# laiwu-gemv: limits from the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram7_64x256 = 8.0
fakeram_256x128 = 6.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode
[[timing.port]]
name = ["index_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["act_*", "outlier_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.75]
output_ns = [0.0, 2.75]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput: 600 + 44,800/lanes cycles a chunk, 12 to 18 lanes
[[goal]]
figure = "bench_lanes"
min = 12
max = 18

[[goal]]
figure = "chunk_cycles_over_bound"
value = "bench_chunk_cycles - (600 + 44800 / bench_lanes)"
max = 0

# Outline, set at RTL freeze: 14,332.0 um2 of cells and macros at the
# starting utilization of 46%, core 369.900 x 84.240 um, die 372.060 x
# 86.400 um
[[goal]]
figure = "die_area_um2"
max = 32146.0
