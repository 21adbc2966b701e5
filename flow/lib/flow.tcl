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

# Width of a macro's pin-side channel from its pin counts
proc channel_width {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [string match *clk [$mterm getName]]} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } else {
            incr outputs
        }
    }
    set buffer [cell_area_of BUFx2_ASAP7_75t_R]
    set mux [cell_area_of AO22x1_ASAP7_75t_R]
    set flop [cell_area_of SDFHx1_ASAP7_75t_R]
    set area [expr {$inputs * ($mux + $::hold_buffers_per_pin * $buffer) + $outputs * $flop}]
    set width [expr {$area / ([microns [$master getHeight]] * $::channel_fill)}]
    flow_note "[$master getName]: $inputs inputs, $outputs outputs, channel [format %.2f $width] um"
    return $width
}

# COLLAR CELLS
# A standard cell whose output net reaches pins of one macro alone belongs to that macro's
# collar. One that the placer left outside the macro's pin-side channel goes back into it,
# level with the pins that it drives, and the legaliser then finds its site. Such a cell
# left elsewhere drives its pin through a wire that runs round the macro, and the wire's
# slew after routing exceeds what the placement's estimate showed.
proc pin_channel {macro width} {
    set box [$macro getBBox]
    set width [dbu $width]
    if {[$macro getOrient] eq "MY"} {
        return [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    }
    return [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
}

proc collar_cells {macro} {
    set cells {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getBTerms] ne {}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isBlock] || [$cell getPlacementStatus] ne "PLACED"} {
            continue
        }
        set own 1
        foreach sink [$net getITerms] {
            if {$sink ne $driver && [$sink getInst] ne $macro} {
                set own 0
                break
            }
        }
        if {$own} {
            set centre [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
            dict lappend cells [$cell getName] $centre
        }
    }
    return $cells
}

proc move_collar_cells {channels} {
    set block [ord::get_db_block]
    set gap [expr {2 * [[lindex [$block getRows] 0] getSpacing]}]
    set moved 0
    set kept 0
    foreach macro [$block getInsts] {
        set master [$macro getMaster]
        if {![$master isBlock]} {
            continue
        }
        if {![dict exists $channels [$master getName]]} {
            flow_error "collar_channels gives no channel for [$master getName]"
        }
        lassign [pin_channel $macro [dict get $channels [$master getName]]] x_low y_low x_high y_high
        dict for {name centres} [collar_cells $macro] {
            set cell [$block findInst $name]
            set box [$cell getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                incr kept
                continue
            }
            set pin_y [expr {round([tcl::mathop::+ {*}$centres] / double([llength $centres]))}]
            set width [[$cell getMaster] getWidth]
            if {[$macro getOrient] eq "MY"} {
                set new_x [expr {$x_low + $gap}]
            } else {
                set new_x [expr {$x_high - $gap - $width}]
            }
            set new_y [expr {max($y_low, min($y_high - [$box dy], $pin_y - [$box dy] / 2))}]
            $cell setLocation $new_x $new_y
            incr moved
        }
    }
    flow_note "collar cells: $moved moved into their macro's pin channel, $kept already there"
    return $moved
}

proc cell_area_of {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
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

# MODES
# A stage named in mode_stages times every mode of mode_names in one session, with a scene
# for each mode and corner; the functional scenes keep the corners' names. Its constraints
# are read only once parasitics are in, and the parasitics again after them, because the
# SDC picks the port budgets' reference register from the clock arrivals that it finds.
set ::mode_timing 0
set ::mode_constraints_read 0

proc define_mode_scenes {} {
    foreach mode $::mode_names {
        set_mode $mode
        foreach corner $::corners {
            define_scene [mode_scene $mode $corner] -mode $mode -liberty $::corner_libs($corner)
        }
    }
}

proc mode_scene {mode corner} {
    if {$mode eq "func"} {
        return $corner
    }
    return ${mode}_$corner
}

proc timing_scenes {} {
    if {!$::mode_timing} {
        return $::corners
    }
    set scenes {}
    foreach mode $::mode_names {
        foreach corner $::corners {
            lappend scenes [mode_scene $mode $corner]
        }
    }
    return $scenes
}

proc read_mode_constraints {} {
    foreach mode $::mode_names {
        set file ${::mode_sdc_prefix}_$mode.sdc
        tee -variable messages [list read_sdc -mode $mode $file]
        set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|empty)} $messages]
        if {$unmatched > 0} {
            flow_error "$unmatched constraints in $file match nothing"
        }
    }
}

# Reads the modes' constraints once the first parasitics are in, then runs the given
# command again; without mode timing the constraints are in already.
proc constraints_after_parasitics {command} {
    if {!$::mode_timing || $::mode_constraints_read} {
        return
    }
    read_mode_constraints
    set ::mode_constraints_read 1
    uplevel #0 $command
}

proc read_parasitics {file} {
    foreach scene [timing_scenes] {
        read_spef -corner $scene $file
    }
    constraints_after_parasitics [list read_parasitics $file]
}

proc load_design {stage} {
    set ::mode_timing [expr {$stage in $::mode_stages}]
    set ::mode_constraints_read 0
    if {!$::mode_timing} {
        define_corners {*}$::corners
    }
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
            if {$::mode_timing} {
                read_liberty $lib
            } else {
                read_liberty -corner $corner $lib
            }
        }
    }
    if {$::mode_timing} {
        define_mode_scenes
    }
    if {$index == 0} {
        read_verilog $::netlist
        link_design $::design
    }

    set ::clock_tree_built [expr {$index > [lsearch $::stages clock]}]
    if {!$::mode_timing} {
        read_sdc_checked
    }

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

# HOLD REPAIR
# With hold cells named in the settings, hold repair takes them and no other buffer; the
# cells' other uses stay barred by the dont-use list.
proc repair_hold {margin} {
    if {$::hold_cells eq {}} {
        repair_timing -hold -hold_margin $margin
        return
    }
    set_dont_use [get_lib_cells {*/BUF* */HB*}]
    unset_dont_use [get_lib_cells [lmap cell $::hold_cells { string cat */ $cell }]]
    repair_timing -hold -hold_margin $margin
    unset_dont_use [get_lib_cells {*/BUF* */HB*}]
    set_dont_use $::dont_use
}

# Slew, load and fanout repaired after hold, where any pin breaks its limit less the margin
# in hand, then hold again where the repair took it under its margin. The ECO stage
# legalises on its own, with the unchanged cells locked.
proc electrical_misses {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc late_repair_design {hold_margin legalise} {
    set before [electrical_misses]
    set hold_before [worst_slack -min]
    repair_design -slew_margin $::late_repair_margin -cap_margin $::late_repair_margin
    set hold_after [worst_slack -min]
    set rehold [expr {$hold_after < $hold_margin}]
    if {$rehold} {
        repair_hold $hold_margin
    }
    if {$legalise} {
        detailed_placement
    }
    set ::late_repair [list $before [electrical_misses] $hold_before $hold_after [worst_slack -min]]
    flow_note "repair after hold: slew, load, fanout misses $before before, [lindex $::late_repair 1] after; hold [format %.1f $hold_before] ps, [format %.1f $hold_after] after the repair, [format %.1f [worst_slack -min]] at the end"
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
    puts $summary "setup_wns_fast_ps [format %.1f [worst_slack -max -corner fast]]"
    puts $summary "hold_wns_slow_ps [format %.1f [worst_slack -min -corner slow]]"
    if {$::mode_timing} {
        foreach mode $::mode_names {
            if {$mode ne "func"} {
                puts $summary "${mode}_setup_wns_ps [format %.1f [worst_slack -max -scene [mode_scene $mode slow]]]"
                puts $summary "${mode}_hold_wns_ps [format %.1f [worst_slack -min -scene [mode_scene $mode fast]]]"
                puts $summary "${mode}_hold_wns_slow_ps [format %.1f [worst_slack -min -scene [mode_scene $mode slow]]]"
            }
        }
        report_checks -path_delay min -scenes [lmap mode $::mode_names { mode_scene $mode fast }] -group_path_count 10 -digits 1 > $dir/hold_paths_modes.txt
    }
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
    if {[info exists ::clock_figures]} {
        dict for {corner figures} $::clock_figures {
            lassign $figures mean skew port_offset beyond
            puts $summary "clock_mean_arrival_${corner}_ps [format %.1f $mean]"
            puts $summary "clock_skew_${corner}_ps [format %.1f $skew]"
            puts $summary "port_register_offset_${corner}_ps [format %.1f $port_offset]"
        }
    }
    close $summary
    run_hook ${stage}_report
    flow_note "summary of $stage:\n[exec cat $dir/summary.txt]"
}

# CLOCK ARRIVALS
# Arrival of the rising clock at each pin, midway between early and late, as the port
# budgets count it.
proc clock_arrivals {corner pins} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc spread {arrivals} {
    set values [lsort -real [dict values $arrivals]]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Registers are the free running and gated flops, without macros and clock gates. Port
# registers take an input port straight or drive an output port.
proc report_clock_arrivals {file} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {![get_property $inst is_macro] && ![string match ICG* [get_property [get_property $inst liberty_cell] name]]} {
            lappend registers $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk}} {
                    lappend macros [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
    }
    set ports {}
    foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {$clock_pin ne "" && [lsearch -exact $registers [lindex $clock_pin 0]] >= 0} {
            dict set ports [get_full_name $clock_pin] 1
        }
    }
    set out [open $file w]
    set worst_slew 0.0
    foreach pin [concat $registers $macros] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_slew_pin [get_full_name $pin]
        }
    }
    puts $out "clock pin slew, worst corner: [format %.1f $worst_slew] ps at $worst_slew_pin"
    foreach corner $::corners {
        set register_times [clock_arrivals $corner $registers]
        set macro_times [clock_arrivals $corner $macros]
        lassign [spread $register_times] count earliest mean latest
        puts $out "\ncorner $corner"
        puts $out [format "  registers    %5d  insertion %.1f to %.1f ps, mean %.1f, skew %.1f" $count $earliest $latest $mean [expr {$latest - $earliest}]]
        set skew [expr {$latest - $earliest}]
        lassign [spread $macro_times] count earliest macro_mean latest
        puts $out [format "  macro pins   %5d  insertion %.1f to %.1f ps, %+.1f to %+.1f from the register mean" $count $earliest $latest [expr {$earliest - $mean}] [expr {$latest - $mean}]]
        set port_gap 0.0
        set port_gap_macro ""
        foreach pin [dict keys $macro_times] {
            if {![regexp {^(.*)/rclk$} $pin -> macro] || ![dict exists $macro_times $macro/wclk]} {
                continue
            }
            set gap [expr {abs([dict get $macro_times $pin] - [dict get $macro_times $macro/wclk])}]
            if {$gap >= $port_gap} {
                set port_gap $gap
                set port_gap_macro $macro
            }
        }
        puts $out [format "  read and write clocks of one macro at most %.1f ps apart (%s)" $port_gap $port_gap_macro]
        set offsets {}
        foreach pin [dict keys $ports] {
            lappend offsets [list $pin [expr {[dict get $register_times $pin] - $mean}]]
        }
        set offsets [lsort -real -decreasing -index 1 [lmap item $offsets { list [lindex $item 0] [expr {abs([lindex $item 1])}] [lindex $item 1] }]]
        set beyond 0
        foreach item $offsets {
            if {[lindex $item 1] > 30.0} {
                incr beyond
            }
        }
        puts $out [format "  port registers %3d  worst %.1f ps from the mean, %d beyond 30 ps" [llength $offsets] [lindex $offsets 0 1] $beyond]
        foreach item [lrange $offsets 0 4] {
            puts $out [format "    %+.1f  %s" [lindex $item 2] [lindex $item 0]]
        }
        dict set ::clock_figures $corner [list $mean $skew [lindex $offsets 0 1] $beyond]
    }
    close $out
}
