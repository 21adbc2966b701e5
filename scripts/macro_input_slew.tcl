source flow/mrn/setup.tcl

# INPUTS
foreach name {SLEW_DB SLEW_SPEF SLEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        flow_error "$name is not set"
    }
}
foreach file [list $::env(SLEW_DB) $::env(SLEW_SPEF)] {
    if {![file exists $file]} {
        flow_error "$file does not exist"
    }
}
set limit_ns 0.32
if {[info exists ::env(SLEW_LIMIT_NS)]} {
    set limit_ns $::env(SLEW_LIMIT_NS)
}

# SLOW CORNER
read_db $::env(SLEW_DB)
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_sdc ${mode_sdc_prefix}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
set block [ord::get_db_block]

# NETS INTO MACRO INPUT PINS
# Each net is judged by the worst late slew over its pins, driver included. The collar
# channel is the settings' pin channel of the macro's master, or 1.0's channel sizing.
proc pin_slew {name} {
    set pin [get_pins $name]
    if {$pin eq ""} {
        flow_error "no pin $name in the timing graph"
    }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        flow_error "no slew at $name"
    }
    return [expr {max($rise, $fall) / 1000.0}]
}

proc outside_channel {cell channel} {
    lassign $channel x_low y_low x_high y_high
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {max(0, $x_low - $x, $x - $x_high)}]
    set dy [expr {max(0, $y_low - $y, $y - $y_high)}]
    return [microns [expr {max($dx, $dy)}]]
}

set rows {}
set nets 0
set over 0
set near 0
set worst {0.0 {} {} {} 0.0}
foreach macro [$block getInsts] {
    set master [$macro getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[dict exists $collar_channels [$master getName]]} {
        set width [dict get $collar_channels [$master getName]]
    } else {
        set width [channel_width $master]
    }
    set channel [pin_channel $macro $width]
    set macro_worst {0.0 {} {} {} 0.0}
    set macro_nets 0
    set seen {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[$net getBTerms] eq {}} {
                flow_error "net [$net getName] into [$macro getName] has no driver"
            }
            continue
        }
        set slew 0.0
        foreach pin [$net getITerms] {
            set slew [expr {max($slew, [pin_slew [[$pin getInst] getName]/[[$pin getMTerm] getName]])}]
        }
        set cell [$driver getInst]
        set away [outside_channel $cell $channel]
        incr nets
        incr macro_nets
        if {$slew > $limit_ns} {
            incr over
        }
        if {$slew > 0.9 * $limit_ns} {
            incr near
        }
        set entry [list $slew [$net getName] [$cell getName] [[$cell getMaster] getName] $away]
        if {$slew > [lindex $macro_worst 0]} {
            set macro_worst $entry
        }
        if {$slew > [lindex $worst 0]} {
            set worst $entry
        }
    }
    lappend rows [list [$macro getName] $macro_nets {*}$macro_worst]
}
if {$nets == 0} {
    flow_error "no net drives a macro input pin"
}

# REPORT
set report [open $::env(SLEW_OUT) w]
puts $report "layout $::env(SLEW_DB)"
puts $report "parasitics $::env(SLEW_SPEF)"
puts $report "corner SS, mode func, limit [format %.3f $limit_ns] ns"
puts $report "nets into macro input pins: $nets, over the limit: $over, over 90% of it: $near"
lassign $worst slew net cell master away
puts $report "worst: [format %.4f $slew] ns on $net, driven by $cell ($master) [format %.1f $away] um outside its macro's pin channel"
puts $report ""
puts $report [format "%-44s %5s %8s  %-9s %s" macro nets "worst ns" "off um" "driver"]
foreach row [lsort -index 0 $rows] {
    lassign $row macro count slew net cell master away
    puts $report [format "%-44s %5d %8.4f  %-9.1f %s (%s)" $macro $count $slew $away $cell $master]
}
close $report
flow_note "[exec head -5 $::env(SLEW_OUT)]"
