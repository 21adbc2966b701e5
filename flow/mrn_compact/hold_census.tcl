# HOLD CELLS BY KIND
# Counts the hold cells of a final database (the repair's hold buffers, named hold<N>) by
# what they delay: a macro input, an input port's path, or a path between registers, with
# their area by master. A chain of hold cells counts as the kind of its ends.
source flow/mrn/setup.tcl
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

proc is_hold {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Ends reached forward through hold cells: 1 if a macro pin is among them
proc reaches_macro {inst} {
    set front [list $inst]
    set seen {}
    while {$front ne {}} {
        set front [lassign $front cell]
        set net [output_net $cell]
        if {$net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            set next [$sink getInst]
            if {[$sink isOutputSignal] || $next eq $cell} {
                continue
            }
            if {[[$next getMaster] isBlock]} {
                return 1
            }
            if {[is_hold $next] && [$next getName] ni $seen} {
                lappend seen [$next getName]
                lappend front $next
            }
        }
    }
    return 0
}

# Start reached backward through hold cells and port buffers: 1 if an input port
proc from_port {inst} {
    for {set level 0} {$level < 64} {incr level} {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return 0
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![is_hold $inst] && ![string match input* [$inst getName]]} {
            return 0
        }
    }
    return 0
}

set count {}
set area {}
set masters {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    if {[reaches_macro $inst]} {
        set kind macro_inputs
    } elseif {[from_port $inst]} {
        set kind port_inputs
    } else {
        set kind between_registers
    }
    set master [[$inst getMaster] getName]
    dict incr count $kind
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + [cell_area [list $inst]]}]
    dict incr masters $master
}
set out [open $::env(CENSUS_OUT) w]
set total 0
set total_area 0.0
foreach kind {port_inputs macro_inputs between_registers} {
    set n [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    set a [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
    puts $out [format "%-20s %6d %9.2f um2" $kind $n $a]
    incr total $n
    set total_area [expr {$total_area + $a}]
}
puts $out [format "%-20s %6d %9.2f um2" total $total $total_area]
foreach master [lsort [dict keys $masters]] {
    puts $out [format "  %-24s %6d" $master [dict get $masters $master]]
}
close $out
if {$total == 0} {
    flow_error "no hold cell found in $::env(CENSUS_ODB)"
}
flow_note "hold cells:\n[exec cat $::env(CENSUS_OUT)]"
