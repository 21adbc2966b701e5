source flow/mrn/setup.tcl
load_design droute

# DETAILED ROUTE
# The guides are made again from the repaired placement, which the global route stage left.
global_route
lassign [split $signal_layers -] bottom top
detailed_route -output_drc [stage_dir droute]/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
# The router ends a call that it judges not to close (DRT-9910) with violations left at
# blocks' pins; a further call goes on from there. On the 950 MHz grade's first routes,
# 291 violations were left after the first call and none after a second.
for {set call 2} {$call <= $droute_calls} {incr call} {
    tee -variable left {detailed_route -check_only}
    if {![regexp {Number of violations = (\d+)} $left -> count]} {
        flow_error "the router's check gave no count of violations"
    }
    if {$count == 0} {
        break
    }
    flow_note "detailed route call $call: $count violations left"
    detailed_route -output_drc [stage_dir droute]/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}

# ANTENNAS
# The kit's technology has no antenna rules, so the check finds nothing unless it changes.
set antennas [check_antennas -report_file [stage_dir droute]/antennas.txt]
if {$antennas > 0} {
    repair_antennas
    detailed_route -output_drc [stage_dir droute]/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
    set antennas [check_antennas -report_file [stage_dir droute]/antennas.txt]
}

extract_parasitics -ext_model_file $rcx_rules -for_timing
report_stage droute
tee -variable check {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check -> violations]} {
    flow_error "the router's check gave no count of violations"
}
set summary [open [stage_dir droute]/summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
save_stage droute {odb def}
