source flow/mrn/setup.tcl
load_design droute

# DETAILED ROUTE
# The guides are made again from the repaired placement, which the global route stage left.
global_route
lassign [split $signal_layers -] bottom top
detailed_route -output_drc [stage_dir droute]/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage droute
save_stage droute {odb def}
