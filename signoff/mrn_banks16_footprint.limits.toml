kind = "block"
kit = "asap7"
cells = 102000                 # twice the planned 51,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's power of each macro. The power check adds it to what the
# macro's own view states. The 64x64 has no figure of its own: 1.6 mW for the 128x64
# (8,192 bits) and 0.7 mW for the 32x46 (1,472 bits), fitted linearly in bits, give
# 1.05 mW for 4,096 bits, rounded up to 1.1 mW.
[power]
macro_mw.fakeregfile_64x64 = 1.1
macro_mw.fakeregfile_32x46 = 0.7

# CORE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# FUNCTIONAL AND MBIST PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rn_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "ls_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "rt_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "cfg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ldb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# SCAN SHIFT PORT BUDGETS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

# THROUGHPUT, LATENCY AND MBIST LENGTH
[[goal]]
figure = "bench_predictions_per_cycle"
min = 4.0

[[goal]]
figure = "bench_verifies_per_cycle"
min = 3.0

[[goal]]
figure = "bench_predict_latency_cycles"
max = 5

[[goal]]
figure = "bench_verify_latency_cycles"
max = 4

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# OUTLINE
# Release 1.1's die, 103.68 x 207.36 um (21,499 um2), so that the level takes 1.1's place
# in the core floorplan. Ports, pins and the upper grid follow 1.1's final layout.
[[goal]]
figure = "die_width_um"
min = 103.67
max = 103.69

[[goal]]
figure = "die_height_um"
min = 207.35
max = 207.37

[[goal]]
figure = "die_area_um2"
min = 21490
max = 21510

# LOOKUPS PER GROUP
# Sixteen banks: 16(1 - (15/16)^4) = 3.64 lanes a group read their bank with random PCs,
# against 3.31 with eight.
[[goal]]
figure = "bench_random_lookups_per_group"
min = 3.5

[[goal]]
figure = "bench_straight_line_lookups_per_group"
min = 3.9
