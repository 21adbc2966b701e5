source flow/mrn/setup.tcl
load_design gplace

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# CHECKS AND REPORTS
check_macros
# Cells are not yet on their rows, so their supply pins are checked for a net only, and the
# grid on its own.
check_supplies 1
estimate_parasitics -placement
check_constraints
report_stage gplace
save_stage gplace {odb verilog}
