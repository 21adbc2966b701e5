source flow/mrn/setup.tcl
load_design repair
set block [ord::get_db_block]

# SLEW, LOAD AND SETUP
estimate_parasitics -placement
constraints_after_parasitics {estimate_parasitics -placement}
repair_design
repair_timing -setup -setup_margin $setup_margin

# HOLD
# Both corners are loaded, so hold is repaired at FF as well as at SS. The macros want
# 50 ps of hold at every corner; their address and enable paths carry logic, and the
# buffers mostly land on the write data, mask and BIST paths, which have setup to spare.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_hold $hold_margin
detailed_placement

# SLEW AND LOAD AFTER HOLD
# Hold cells are weak and land where the legaliser finds room, at times far from the pin
# whose hold they pad. Slew, load and fanout are repaired with them in place, and hold once
# more where that repair took margin.
if {$repair_design_after_hold} {
    estimate_parasitics -placement
    late_repair_design $hold_margin 1
}
check_placement
check_supplies

# HOLD BUFFERS PER MACRO
# A new buffer counts for the macros that it reaches through other new buffers and at most
# one cell of the design, the collar mux. One that reaches several macros sits on a shared
# trunk, and one whose chain starts at an input port serves a port register.
proc macros_reached {inst before} {
    set found {}
    set front [list [list $inst 0]]
    while {$front ne {}} {
        set front [lassign $front item]
        lassign $item cell crossed
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$iterm getNet] getITerms] {
                set next [$sink getInst]
                if {[$sink isOutputSignal] || $next eq $cell} {
                    continue
                }
                if {[[$next getMaster] isBlock]} {
                    dict set found [$next getName] 1
                } elseif {![dict exists $before [$next getName]]} {
                    lappend front [list $next $crossed]
                } elseif {$crossed == 0 && ![[$next getMaster] isSequential]} {
                    lappend front [list $next 1]
                }
            }
        }
    }
    return [dict keys $found]
}

proc from_input_port {inst before} {
    for {set level 0} {$level < 64} {incr level} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        foreach term [$input getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[dict exists $before [$inst getName]]} {
            return [string match {input*} [$inst getName]]
        }
    }
    return 0
}

set hold_buffers 0
set macro_buffers {}
set shared_buffers 0
set port_buffers 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![[$inst getMaster] isCore]} {
        continue
    }
    incr hold_buffers
    set macros [macros_reached $inst $before]
    if {[llength $macros] == 1} {
        dict incr macro_buffers [lindex $macros 0]
    } elseif {[llength $macros] > 1} {
        incr shared_buffers
    } elseif {[from_input_port $inst $before]} {
        incr port_buffers
    }
}
set macro_total [tcl::mathop::+ 0 {*}[dict values $macro_buffers]]

# PIN-SIDE CHANNELS
# Cell density in each macro's pin-side channel, as wide as the floorplan sized it.
set report [open [stage_dir repair]/channels.txt w]
puts $report "hold buffers added: $hold_buffers, $macro_total for one macro, $shared_buffers on trunks shared by macros, $port_buffers behind input ports, [expr {$hold_buffers - $macro_total - $shared_buffers - $port_buffers}] between registers"
puts $report [format "%-44s %7s %8s %9s" macro buffers channel density]
set densest 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set width [dbu [channel_width $master]]
    if {[$inst getOrient] eq "MY"} {
        set channel [odb::new_Rect [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    } else {
        set channel [odb::new_Rect [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set area 0.0
    foreach cell [$block getInsts] {
        set cell_master [$cell getMaster]
        if {[$cell_master isBlock] || [$cell_master getType] eq "CORE_SPACER"} {
            continue
        }
        set cell_box [$cell getBBox]
        set dx [expr {min([$cell_box xMax], [$channel xMax]) - max([$cell_box xMin], [$channel xMin])}]
        set dy [expr {min([$cell_box yMax], [$channel yMax]) - max([$cell_box yMin], [$channel yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + [microns $dx] * [microns $dy]}]
        }
    }
    set density [expr {100.0 * $area / ([microns [$channel dx]] * [microns [$channel dy]])}]
    set densest [expr {max($densest, $density)}]
    set buffers [expr {[dict exists $macro_buffers [$inst getName]] ? [dict get $macro_buffers [$inst getName]] : 0}]
    puts $report [format "%-44s %7d %6.2fum %8.1f%%" [$inst getName] $buffers [microns $width] $density]
}
close $report

estimate_parasitics -placement
report_stage repair
set summary [open [stage_dir repair]/summary.txt a]
puts $summary "hold_buffers $hold_buffers"
puts $summary "macro_hold_buffers $macro_total"
puts $summary "shared_trunk_hold_buffers $shared_buffers"
puts $summary "input_port_hold_buffers $port_buffers"
puts $summary "densest_channel_pct [format %.1f $densest]"
if {[info exists ::late_repair]} {
    lassign $::late_repair before after
    puts $summary "late_repair_misses_before [join $before /]"
    puts $summary "late_repair_misses_after [join $after /]"
}
close $summary
save_stage repair {odb def}
