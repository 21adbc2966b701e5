source flow/mrn/setup.tcl
source eco/train_hysteresis/hold.tcl
load_design route
set dir [stage_dir route]
file mkdir $dir
set block [ord::get_db_block]

# NETS TO ROUTE
# The planned nets lose their wires and every other net is held, so that global routing
# gives guides to those alone and the detailed router moves nothing else. The stage before
# this one writes the plan of every edit so far. The new driver pins were the old nets'
# pins or open spare outputs, so no held net stands over them.
set plan [stage_dir [lindex $stages [expr {[lsearch $stages route] - 1}]]]/nets_routed.txt
set channel [open $plan]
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
if {$::nets_freed ne {}} {
    flow_error "[llength $::nets_freed] nets were left free"
}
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

# NETS MOVED
# The routed DEF against release 3.0's: a net outside the plan whose wires differ stops
# the stage.
write_def $dir/$design.def
if {[catch {exec python3 scripts/routes_changed.py $::env(INTERLEAVE_BASE_DEF) $dir/$design.def $plan > $dir/routes_changed.txt} message]} {
    flow_error "routes changed outside the plan or could not be compared: $message"
}
flow_note [exec tail -n 1 $dir/routes_changed.txt]

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/after.spef
foreach corner $corners {
    read_spef -corner $corner $dir/after.spef
}
report_stage route
set moved_pins {}
foreach net $touched {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend moved_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
}
report_checks -path_delay max -corner slow -through $moved_pins -group_path_count 60 -endpoint_path_count 1 -digits 1 > $dir/moved_setup_paths.txt
report_checks -path_delay min -corner fast -through $moved_pins -group_path_count 60 -endpoint_path_count 1 -digits 1 > $dir/moved_hold_paths.txt
set summary [open $dir/summary.txt a]
puts $summary "nets_routed [llength $touched]"
puts $summary "router_violations $violations"
close $summary
save_stage route {odb}
