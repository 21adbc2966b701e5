source flow/mrn/setup.tcl
load_design fill

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to its wires.
filler_placement $fill_cells
global_connect
check_placement
check_supplies
save_stage fill {odb def}
