source flow/mrn/setup.tcl
load_design groute

# GLOBAL ROUTE
tee -variable routing [list global_route -verbose -congestion_report_file [stage_dir groute]/congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
# Hold keeps the repair stage's margin here too: sign-off's extraction of the routed block
# read up to 9 ps less hold than the flow's on the short scan-input paths (run full2).
repair_hold $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute
# The router's usage table ends with the total overflow of all layers.
set summary [open [stage_dir groute]/summary.txt a]
if {[regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)} $routing -> overflow]} {
    puts $summary "overflow $overflow"
} else {
    puts $summary "overflow not reported"
}
close $summary
save_stage groute
