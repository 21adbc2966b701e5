source flow/mrn/setup.tcl
load_design groute

# GLOBAL ROUTE
global_route -congestion_report_file [stage_dir groute]/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage groute
save_stage groute
