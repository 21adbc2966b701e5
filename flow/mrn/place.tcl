source flow/mrn/setup.tcl
load_design place

# PORT BUFFERS
# Every port that switches gets its own buffer, so that the neighbour sees one known
# load and driver and the port's wire is short.
buffer_ports -inputs -outputs

# COLLAR CELLS
if {$collar_channels ne {}} {
    move_collar_cells $collar_channels
}

# REPAIR
# Slew, load and fanout, the tie cells' fanout included.
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
check_placement
check_macros
check_supplies

# CHECKS AND REPORTS
estimate_parasitics -placement
check_constraints
report_stage place
save_stage place {odb def verilog}
