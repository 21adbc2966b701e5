# SLVT SWAP OF THE 950 MHZ GRADE
# After placement, the cells of the paths that miss the swap's target slack at SS go from
# LVT or RVT to their SLVT twin of the same footprint, pins and size. The paths are taken
# worst first; on each, the cells with the largest estimated gain go first, until the
# estimate covers the path's shortfall. Timing is found again after each round, and the
# swap stops when no path misses the target, when no cell is left to swap on the failing
# paths, or at the share of SLVT that the settings allow, under the specification's 25%.
# Repair after this stage keeps SLVT out (set_dont_use of 1.0), so the count can only fall.
#
# The same swap runs again on the routed database (vtswap_routed.tcl) with extracted
# parasitics: a change of flavour keeps footprint and pins, so no wire moves. There a cell
# whose output has less hold slack than vtswap_hold_guard stays as it is, since a faster
# cell there would call for hold buffers on a path with little setup slack.
source flow/mrn/setup.tcl
if {![info exists vtswap_stage]} {
    set vtswap_stage vtswap
}
load_design $vtswap_stage
if {$vtswap_stage eq "vtswap"} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    set vtswap_target $vtswap_routed_target
}

set dir [stage_dir $vtswap_stage]
file mkdir $dir

# FLAVOURS
# The estimated gain of a swap is the cell's delay on the path times the share that SLVT
# takes off it: NAND2x1 at SS (20 ps slew, about 3 fF) is 19.8 ps in SLVT, 23.4 in LVT and
# 29.3 in RVT (specification, Timing budget of the 950 MHz grade).
array set swap_share {L 0.15 R 0.32}

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

# Clock gates, taps and ties stay as they are: the gates sit on the clock's path, the
# others carry no timing.
proc swappable {master} {
    if {[string match ICG* $master] || [string match TAPCELL* $master] || [string match TIE* $master]} {
        return 0
    }
    if {[flavour_of $master] ni {L R}} {
        return 0
    }
    set twin [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
    return [expr {[get_lib_cells -quiet */$twin] ne ""}]
}

proc flavour_counts {} {
    array set count {L 0 R 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} {
            continue
        }
        set flavour [flavour_of $master]
        if {$flavour ne ""} {
            incr count($flavour)
        }
    }
    return [array get count]
}

# Leakage at SS by flavour, from the timer's power of each cell.
proc leakage_by_flavour {} {
    array set leakage {L 0.0 R 0.0 SL 0.0}
    foreach inst [get_cells *] {
        set flavour [flavour_of [get_property $inst ref_name]]
        if {$flavour eq ""} {
            continue
        }
        set leakage($flavour) [expr {$leakage($flavour) + [lindex [sta::instance_power $inst slow] 2]}]
    }
    return [array get leakage]
}

proc record {file label} {
    set counts [flavour_counts]
    set leakage [leakage_by_flavour]
    set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
    puts $file "$label setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
    puts $file "$label setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
    puts $file "$label hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
    puts $file "$label cells $cells"
    foreach flavour {L R SL} {
        puts $file "$label cells_$flavour [dict get $counts $flavour] [format %.2f [expr {100.0 * [dict get $counts $flavour] / $cells}]]%"
        puts $file "$label leakage_ss_${flavour}_uw [format %.1f [expr {1e6 * [dict get $leakage $flavour]}]]"
    }
    return $cells
}

set summary [open $dir/summary_swap.txt w]
report_checks -path_delay max -scenes slow -group_path_count 4 -fields {slew capacitance fanout} -digits 1 > $dir/before_paths.txt
set cells [record $summary before]
set slvt [dict get [flavour_counts] SL]
set budget [expr {int(floor($vtswap_max_share * $cells)) - $slvt}]
puts $summary "target_slack_ps $vtswap_target"
puts $summary "slvt_budget_cells $budget ([expr {100.0 * $vtswap_max_share}]% of $cells cells, less $slvt SLVT already in)"

# ROUNDS
set swapped [open $dir/swapped.tsv w]
puts $swapped "round\tinstance\tfrom\tto\tpath_slack_ps\testimated_gain_ps"
set total 0
set reason "the rounds ran out"
for {set round 1} {$round <= $vtswap_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count $vtswap_paths \
                  -endpoint_path_count 1 -slack_max $vtswap_target -sort_by_slack]
    if {[llength $ends] == 0} {
        set reason "no path misses the target"
        break
    }
    set chosen [dict create]
    foreach end $ends {
        set slack [get_property $end slack]
        set shortfall [expr {$vtswap_target - $slack}]
        # Gain of each swappable cell on the path: its delay from the point before its output.
        set gains {}
        set previous 0.0
        set covered 0.0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set inst [get_property $pin instance]
                set name [get_full_name $inst]
                set master [get_property $inst ref_name]
                if {[dict exists $chosen $name]} {
                    set covered [expr {$covered + [lindex [dict get $chosen $name] 2]}]
                } elseif {[swappable $master] && ($vtswap_stage eq "vtswap" || [get_property $pin slack_min] >= $vtswap_hold_guard)} {
                    lappend gains [list $inst $master [expr {($arrival - $previous) * $swap_share([flavour_of $master])}]]
                }
            }
            set previous $arrival
        }
        foreach triple [lsort -real -decreasing -index 2 $gains] {
            if {$covered >= $shortfall} {
                break
            }
            lassign $triple inst master gain
            dict set chosen [get_full_name $inst] [list $inst $master $gain $slack]
            set covered [expr {$covered + $gain}]
        }
    }
    if {[dict size $chosen] == 0} {
        set reason "no cell left to swap on the failing paths"
        break
    }
    set done 0
    foreach name [dict keys $chosen] {
        if {$total >= $budget} {
            break
        }
        lassign [dict get $chosen $name] inst master gain slack
        set twin [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
        if {![replace_cell $inst [lindex [get_lib_cells */$twin] 0]]} {
            flow_error "$name could not take $twin"
        }
        puts $swapped "$round\t$name\t$master\t$twin\t[format %.1f $slack]\t[format %.1f $gain]"
        incr done
        incr total
    }
    flow_note "swap round $round: [llength $ends] paths under $vtswap_target ps, $done cells to SLVT, $total in all, WNS [format %.1f [worst_slack -max -corner slow]] ps"
    if {$total >= $budget} {
        set reason "the SLVT budget is spent"
        break
    }
}
close $swapped
puts $summary "rounds [expr {min($round, $vtswap_rounds)}]"
puts $summary "swapped_cells $total"
puts $summary "stopped_because $reason"
report_checks -path_delay max -scenes slow -group_path_count 4 -fields {slew capacitance fanout} -digits 1 > $dir/after_paths.txt
record $summary after
close $summary
flow_note "swap:\n[exec cat $dir/summary_swap.txt]"

# CHECKS AND REPORTS
check_placement
report_stage $vtswap_stage
if {$vtswap_stage eq "vtswap"} {
    save_stage vtswap {odb def verilog}
} else {
    save_stage $vtswap_stage {odb}
}
