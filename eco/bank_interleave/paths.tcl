source flow/mrn/setup.tcl
set mode $::env(PATHS_MODE)
set spef_dir $::env(PATHS_SPEF)
set out $::env(PATHS_OUT)
set endpoints_file $::env(PATHS_ENDPOINTS)

# LAYOUT AND SIGN-OFF PARASITICS
define_corners {*}$corners
read_db $::env(PATHS_ODB)
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set clock_tree_built 1
read_sdc constraints/mrn_$mode.sdc
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

# ENDS OF THE PATHS THROUGH THE MOVED NETS
# On the ECO's layout they are found from the drivers of the nets that the edit changed,
# tie nets aside; release 3.0 is read at the same ends.
proc end_name {path} {
    return [get_full_name [get_property $path endpoint]]
}

set block [ord::get_db_block]
if {[info exists ::env(PATHS_NETS)]} {
    set drivers {}
    foreach name [split [string trim [read [open $::env(PATHS_NETS)]]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_error "no net $name in $::env(PATHS_ODB)"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend drivers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set ends {}
    foreach pin $drivers {
        foreach delay {max min} {
            foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
                dict set ends [end_name $path] 1
            }
        }
    }
    if {[dict size $ends] == 0} {
        flow_error "no path runs through the moved nets in $mode"
    }
    set file [open $endpoints_file w]
    puts $file [join [lsort -dictionary [dict keys $ends]] \n]
    close $file
}
set ends [split [string trim [read [open $endpoints_file]]] \n]

proc slack_at {pin delay corner} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
    if {$paths eq {}} {
        return "-"
    }
    return [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
}

set report [open $out w]
puts $report [format "%-46s %10s %10s %10s" "end ($mode)" "setup SS" "hold FF" "hold SS"]
foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        flow_error "no pin $name in $::env(PATHS_ODB)"
    }
    puts $report [format "%-46s %10s %10s %10s" $name [slack_at $pin max slow] [slack_at $pin min fast] [slack_at $pin min slow]]
}
puts $report [format "%-46s %10.1f %10.1f %10.1f" "worst of the mode" [worst_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
close $report
