source flow/mrn/setup.tcl
source eco/train_hysteresis/hold.tcl
load_design route
set dir [stage_dir route]
file mkdir $dir
set block [ord::get_db_block]

# NETS TO ROUTE
# The nets whose pins the edit changed lose their wires. Every other net is held, so
# that global routing gives guides to those alone and the detailed router moves nothing
# else. M8 and M9 carry the grid alone and are above the signal layers.
set channel [open [stage_dir edit]/nets_routed.txt]
set names [split [string trim [read $channel]] \n]
close $channel
if {$names eq {}} {
    flow_error "the edit left no net to route"
}
set touched {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow_error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
}
set others {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $touched} {
        lappend others $net
    }
}
free_boxes {}
set held [hold_nets $others]
flow_note "[llength $touched] nets to route, [llength $held] held"

# ROUTING
global_route
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $dir/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
for {set call 2} {$call <= $droute_calls} {incr call} {
    tee -variable left {detailed_route -check_only}
    if {![regexp {Number of violations = (\d+)} $left -> count]} {
        flow_error "the router's check gave no count of violations"
    }
    if {$count == 0} {
        break
    }
    flow_note "detailed route call $call: $count violations left"
    detailed_route -output_drc $dir/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}
release_nets $held
tee -variable check {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check -> violations]} {
    flow_error "the router's check gave no count of violations"
}

# TIMING
# Slack at the ends of the edit and on every path through the used spares.
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/after.spef
foreach corner $corners {
    read_spef -corner $corner $dir/after.spef
}
report_stage route
set used {}
set channel [open [stage_dir edit]/spares_used.txt]
foreach line [split [string trim [read $channel]] \n] {
    lappend used [lindex $line 0]
}
close $channel
set used_pins [get_pins [lmap name $used {expr {"$name/*"}}]]
report_checks -path_delay max -corner slow -through $used_pins -group_path_count 40 -endpoint_path_count 1 -digits 1 > $dir/new_setup_paths.txt
report_checks -path_delay min -corner fast -through $used_pins -group_path_count 40 -endpoint_path_count 1 -digits 1 > $dir/new_hold_paths.txt
set summary [open $dir/summary.txt a]
puts $summary "nets_routed [llength $touched]"
puts $summary "router_violations $violations"
close $summary
save_stage route {def odb}
