source flow/mrn/setup.tcl
load_design repair

# SETUP AND HOLD
# Hold is repaired at both corners, so at FF too, after setup at SS.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_supplies

estimate_parasitics -placement
report_stage repair
save_stage repair {odb def}
