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
read_sdc constraints/mrn_950mhz_$mode.sdc
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef

# ENDS OF THE PATHS THROUGH THE USED SPARES
# On the ECO's layout they are found from the used spares' outputs; the spare base is read
# at the same ends.
proc end_name {path} {
    return [get_full_name [get_property $path endpoint]]
}

set used [lmap line [split [string trim [read [open $::env(PATHS_USED)]]] \n] {lindex $line 0}]
set new_pins [get_pins -quiet [concat {*}[lmap name $used {list $name/Y $name/QN}]]]
# The spares' outputs are open on the spare base, so no path goes through them there.
if {[llength $new_pins] > 0} {
    set ends {}
    foreach pin $new_pins {
        foreach delay {max min} {
            foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
                dict set ends [end_name $path] 1
            }
        }
    }
    if {[dict size $ends] > 0} {
        set file [open $endpoints_file w]
        puts $file [join [lsort [dict keys $ends]] \n]
        close $file
    }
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
puts $report [format "%-50s %10s %10s %10s" "end ($mode)" "setup SS" "hold FF" "hold SS"]
foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        puts $report [format "%-50s %10s %10s %10s" $name "new" "new" "new"]
        continue
    }
    puts $report [format "%-50s %10s %10s %10s" $name [slack_at $pin max slow] [slack_at $pin min fast] [slack_at $pin min slow]]
}
puts $report [format "%-50s %10.1f %10.1f %10.1f" "worst of the mode" [worst_slack -max -corner slow] \
    [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
close $report
