# RELEASE 2.0, 950 MHZ GRADE: SHIFT MODE
# The constraints of constraints/mrn_shift.sdc: shift runs at 10 ns in both grades, and the
# port budgets, uncertainty, derates and test controls are those of 850 MHz (specification,
# Timing budget of the 950 MHz grade). make's grade_sdc_check fails if any line differs.

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]    ;# ps and fF, the units of the kit's libraries
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# TEST CONTROLS
# scan_en is left free, so that its own change, the shift paths and the capture paths
# are all timed against this clock and the port budget below.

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

# EVERY PORT
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
