source flow/mrn/setup.tcl
load_design eco
set dir [stage_dir eco]
file mkdir $dir
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/before.spef
read_parasitics $dir/before.spef
set before_figures [list \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]

# STATE BEFORE THE EDITS
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set cells_before {}
set status_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# REPAIR
# Each repair runs only where an end misses its margin: the hold repair also pads ends
# that meet it narrowly, and would change a block that needs nothing.
global_route -start_incremental
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
    repair_hold $eco_hold_margin
}
# Slew and load by the routed block's own extraction, after the hold cells are in.
if {$repair_design_after_hold} {
    late_repair_design $eco_hold_margin 0
}

# LEGALISATION
# Only the new and resized cells may move: every other cell is locked for the legaliser
# and set back to placed after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $status_before $name] eq "PLACED"
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# CHANGED CELLS AND NETS
set cells_added 0
set cells_resized 0
set cells_moved 0
set cells_changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr cells_added
        dict set cells_changed $name 1
        continue
    }
    set state [dict get $cells_before $name]
    if {[lindex $state 0] ne [[$inst getMaster] getName]} {
        incr cells_resized
        dict set cells_changed $name 1
    } elseif {[lrange $state 1 end] ne [lrange [cell_state $inst] 1 end]} {
        incr cells_moved
        dict set cells_changed $name 1
    }
}
set cells_removed 0
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} {
        incr cells_removed
    }
}

# A net is routed again when its pins changed or one of its cells moved or was resized.
# Timing repair already takes the wires off most nets that it changes.
set nets_added 0
set nets_rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name]} {
        incr nets_added
        continue
    }
    set changed [expr {[dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $cells_changed [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {!$changed} {
        continue
    }
    incr nets_rerouted
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
flow_note "cells: $cells_added added, $cells_removed removed, $cells_resized resized, $cells_moved moved; nets: $nets_added added, $nets_rerouted routed again"
global_route -end_incremental

# DETAILED ROUTE
# On a routed block the router can stop on pins of nets that the ECO did not touch
# (DRT-1231, no access point). Those nets lose their wires too and the route runs again.
proc route_eco {report} {
    lassign [split $::signal_layers -] bottom top
    set failed [catch {tee -variable messages [list detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top]} error]
    if {[info exists messages]} {
        set ::route_messages $messages
    } else {
        set ::route_messages $error
    }
    return $failed
}

proc nets_without_access {messages} {
    set block [ord::get_db_block]
    set nets {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\][^\n]*? for (\S+?)\.?(?:\s|$)} $messages] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
    return [dict keys $nets]
}

set nets_access_rerouted 0
if {$nets_added + $nets_rerouted == 0} {
    flow_note "nothing changed, the routing stays as it is"
} else {
    set failed [route_eco $dir/violations.rpt]
    set blocked [nets_without_access $::route_messages]
    if {$failed && $blocked eq {}} {
        flow_error "detailed route failed:\n$::route_messages"
    }
    if {$blocked ne {}} {
        global_route -start_incremental
        foreach name $blocked {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets_access_rerouted
            }
        }
        global_route -end_incremental
        flow_note "[llength $blocked] nets without pin access lose their wires, the route runs again"
        if {[route_eco $dir/violations.rpt]} {
            flow_error "detailed route failed again:\n$::route_messages"
        }
    }
}

tee -variable check {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check -> violations]} {
    flow_error "the router's check gave no count of violations"
}

# PARASITICS AFTER
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/after.spef
read_parasitics $dir/after.spef
report_stage eco
set summary [open $dir/summary.txt a]
lassign $before_figures setup_wns setup_tns hold_wns hold_tns
puts $summary "before_setup_wns_ps [format %.1f $setup_wns]"
puts $summary "before_setup_tns_ps [format %.1f $setup_tns]"
puts $summary "before_hold_wns_ps [format %.1f $hold_wns]"
puts $summary "before_hold_tns_ps [format %.1f $hold_tns]"
puts $summary "eco_setup_margin_ps $eco_setup_margin"
puts $summary "eco_hold_margin_ps $eco_hold_margin"
puts $summary "cells_added $cells_added"
puts $summary "cells_removed $cells_removed"
puts $summary "cells_resized $cells_resized"
puts $summary "cells_moved $cells_moved"
puts $summary "nets_added $nets_added"
puts $summary "nets_rerouted $nets_rerouted"
puts $summary "nets_rerouted_for_access $nets_access_rerouted"
puts $summary "router_violations $violations"
if {[info exists ::late_repair]} {
    lassign $::late_repair before after
    puts $summary "late_repair_misses_before [join $before /]"
    puts $summary "late_repair_misses_after [join $after /]"
}
close $summary
flow_note "summary of eco:\n[exec cat $dir/summary.txt]"
save_stage eco {def verilog odb}
