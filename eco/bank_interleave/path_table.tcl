if {[llength $argv] != 1} {
    puts stderr "usage: tclsh path_table.tcl FOLDER"
    exit 2
}
set folder [lindex $argv 0]
set modes {func shift mbist}

proc read_report {file} {
    if {![file isfile $file]} {
        puts stderr "$file is missing"
        exit 1
    }
    set rows {}
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        if {[string match "worst of the mode*" $line]} {
            continue
        }
        if {[llength $line] != 4} {
            puts stderr "$file: unread line: $line"
            exit 1
        }
        lassign $line end setup hold_ff hold_ss
        dict set rows $end [list $setup $hold_ff $hold_ss]
    }
    close $channel
    return $rows
}

proc least {values} {
    set numbers [lsearch -all -inline -not -exact $values -]
    if {$numbers eq {}} {
        return -
    }
    return [tcl::mathfunc::min {*}$numbers]
}

# Setup at SS in func and mbist, and the least hold at FF and at SS over the three modes
set ends {}
foreach mode $modes {
    foreach side {before after} {
        set report($mode,$side) [read_report $folder/${side}_$mode.txt]
        foreach end [dict keys $report($mode,$side)] {
            dict set ends $end 1
        }
    }
}

proc figure {mode side end index} {
    if {![dict exists $::report($mode,$side) $end]} {
        return -
    }
    return [lindex [dict get $::report($mode,$side) $end] $index]
}

puts [format "%-44s %17s %17s %17s %17s" end "setup SS func" "setup SS mbist" "hold FF, 3 modes" "hold SS, 3 modes"]
puts [format "%-44s %8s %8s %8s %8s %8s %8s %8s %8s" "" before after before after before after before after]
set negative 0
foreach end [lsort -dictionary [dict keys $ends]] {
    set cells {}
    foreach mode {func mbist} {
        lappend cells [figure $mode before $end 0] [figure $mode after $end 0]
    }
    foreach index {1 2} {
        foreach side {before after} {
            lappend cells [least [lmap mode $modes {figure $mode $side $end $index}]]
        }
    }
    foreach {before after} $cells {
        if {$after ne "-" && $after < 0} {
            incr negative
        }
    }
    puts [format "%-44s %8s %8s %8s %8s %8s %8s %8s %8s" $end {*}$cells]
}
puts "[dict size $ends] ends, $negative negative figures after the change"
