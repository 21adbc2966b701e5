kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's macro power at 850 MHz, scaled to 950 MHz and rounded up.
# The power check adds it to what the macro's own view states.
[power]
macro_mw.fakeregfile_128x64 = 1.79
macro_mw.fakeregfile_32x46 = 0.79

# CORE CLOCK
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.052
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# FUNCTIONAL AND MBIST PORT BUDGETS
# The budgets of 850 MHz: a neighbour's clock to output and its wires to this block
# do not shrink with our period.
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
# The outline of release 1.0, so that the grade drops into the same place in the core.
[[goal]]
figure = "die_area_um2"
min = 21280
max = 21500

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01
