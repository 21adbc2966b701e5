# MESSAGES
proc flow_error {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc flow_note {message} {
    puts "FLOW: $message"
}

# Tool-specific settings live beside the tool, sourced at fixed points of each stage.
proc run_hook {name} {
    if {![info exists ::env(PNR_HOOKS)]} {
        return
    }
    set hook $::env(PNR_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        flow_note "hook $hook"
        uplevel #0 [list source $hook]
    }
}

# QUERIES
proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc insts_by_name {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc insts_by_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc the_macro {pattern} {
    set found {}
    foreach inst [insts_by_name $pattern] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        flow_error "$pattern matches [llength $found] macros, not one"
    }
    return [lindex $found 0]
}

proc ports_by_name {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]] && [$term getSigType] ni {POWER GROUND}} {
            lappend found [$term getName]
        }
    }
    if {$found eq {}} {
        flow_error "no port matches $pattern"
    }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc stage_dir {stage} {
    return $::build/$stage
}

# LOADING
proc read_sdc_checked {} {
    tee -variable messages [list read_sdc $::sdc_file]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|empty)} $messages]
    if {$unmatched > 0} {
        flow_error "$unmatched constraints in $::sdc_file match nothing"
    }
}

proc load_design {stage} {
    define_corners {*}$::corners
    set index [lsearch $::stages $stage]
    if {$index == 0} {
        read_lef $::tech_lef
        foreach lef [concat $::cell_lefs $::macro_lefs] {
            read_lef $lef
        }
    } else {
        set previous [lindex $::stages [expr {$index - 1}]]
        read_db [stage_dir $previous]/$::design.odb
    }
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    if {$index == 0} {
        read_verilog $::netlist
        link_design $::design
    }

    set ::clock_tree_built [expr {$index > [lsearch $::stages clock]}]
    read_sdc_checked

    source $::rc_script
    # The platform leaves M8 and M9 without resistance, which the grid analysis refuses.
    set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
    set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
    # Clock wires are routed on M5 and up, so their estimate takes M5, not the platform's mean.
    set_wire_rc -clock -layer M5

    set_dont_use $::dont_use
    if {$index > 0} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    run_hook load
    run_hook $stage
}

proc save_stage {stage {formats {odb}}} {
    set dir [stage_dir $stage]
    file mkdir $dir
    if {"def" in $formats} {
        write_def $dir/$::design.def
    }
    if {"verilog" in $formats} {
        write_verilog $dir/$::design.v
    }
    if {"sdc" in $formats} {
        write_sdc $dir/$::design.sdc
    }
    # The database goes last: make takes it as the stage's result.
    write_db $dir/$::design.odb
}

# CHECKS
proc check_constraints {} {
    tee -variable messages {check_setup -verbose}
    # Liberty notes about arcs that a cell lacks are no gaps in the constraints.
    set problems [regexp -all -line {^(\[WARNING (?!STA-1122)|Warning:)} $messages]
    if {$problems > 0} {
        flow_error "check_setup finds gaps in the constraints:\n$messages"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set macros [list]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            flow_error "macro [$inst getName] is not placed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            flow_error "macro [$inst getName] leaves the die"
        }
        set grid [[ord::get_db_tech] getManufacturingGrid]
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            flow_error "macro [$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                flow_error "macro [$inst getName] overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    flow_note "[llength $macros] macros placed, inside the die, on the grid, without overlap"
}

proc check_supplies {{floorplanning 0}} {
    global_connect
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    flow_note "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
            }
        }
    }
    if {$open > 0} {
        flow_error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        if {$floorplanning} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
    flow_note "every supply pin is connected and both grids are whole"
}

# REPORTS
proc report_stage {stage} {
    set dir [stage_dir $stage]
    file mkdir $dir
    report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $dir/setup_paths.txt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $dir/hold_paths.txt
    set summary [open $dir/summary.txt w]
    puts $summary "stage $stage"
    puts $summary "setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
    puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
    puts $summary "hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
    puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]"
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts $summary "instances $cells"
    puts $summary "utilization_pct [format %.2f [expr {100.0 * $area / $core_area}]]"
    close $summary
    run_hook ${stage}_report
    flow_note "summary of $stage:\n[exec cat $dir/summary.txt]"
}
