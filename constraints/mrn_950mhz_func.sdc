# RELEASE 2.0, 950 MHZ GRADE: FUNC MODE
# The constraints of constraints/mrn_func.sdc with the grade's period. Port budgets, uncertainty,
# derates and test controls are those of 850 MHz (specification, Timing budget of the 950 MHz
# grade); make's grade_sdc_check fails if any other line differs.

# CORE CLOCK
create_clock -name core_clk -period 1052 [get_ports clk]    ;# ps and fF, the units of the kit's libraries
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# TEST CONTROLS
# Scan shift is off in functional operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_inputs]
set_load 3 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macros have a typical view only, so their delays get 10% either way
# and their setup and hold checks grow by 10% (a check shrunk by an early derate of 0.90
# would ease hold).
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# RENAME, WEST
set rename_inputs [get_ports -filter "direction == input" rn_*]
set rename_outputs [get_ports -filter "direction == output" rn_*]
set_input_delay {*}$outside -max 420 $rename_inputs
set_input_delay {*}$outside -min 0 $rename_inputs
set_output_delay {*}$outside -max 420 $rename_outputs
set_output_delay {*}$outside -min 0 $rename_outputs

# LOAD-STORE UNIT, EAST
set load_store_inputs [get_ports -filter "direction == input" ls_*]
set load_store_outputs [get_ports -filter "direction == output" ls_*]
set_input_delay {*}$outside -max 600 $load_store_inputs
set_input_delay {*}$outside -min 0 $load_store_inputs
set_output_delay {*}$outside -max 600 $load_store_outputs
set_output_delay {*}$outside -min 0 $load_store_outputs

# RETIRE FREES, SOUTH
set retire_inputs [get_ports -filter "direction == input" rt_*]
set retire_outputs [get_ports -filter "direction == output" rt_*]
set_input_delay {*}$outside -max 530 $retire_inputs
set_input_delay {*}$outside -min 0 $retire_inputs
set_output_delay {*}$outside -max 530 $retire_outputs
set_output_delay {*}$outside -min 0 $retire_outputs

# CONFIGURATION, NORTH
set config_inputs [get_ports -filter "direction == input" cfg_*]
set config_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$outside -max 470 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 470 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# LOAD-DATA BUS, NORTH TO SOUTH
set bus_inputs [get_ports -filter "direction == input" ldb_*]
set bus_outputs [get_ports -filter "direction == output" ldb_*]
set_input_delay {*}$outside -max 590 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 590 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# RESET AND SCAN
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set control_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max 420 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 420 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
