kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's power of each macro. The power check adds it to what the
# macro's own view states.
[power]
macro_mw.fakeregfile_128x64 = 1.6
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
# The compact derivative: 2:1, with release 1.0's cells, taps and macros (10,790 um2 at
# its freeze) at about 65% of the core where 1.0 has 52%. On 1.0's 0.27 um grid and
# core margin that is a die of 92.61 x 185.22 um (17,153 um2), 20% less than 1.0's.
[[goal]]
figure = "die_area_um2"
max = 17200

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01
