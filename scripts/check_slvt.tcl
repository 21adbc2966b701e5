set limit 25.0

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/check_slvt.tcl NETLIST.v|LAYOUT.def"
    exit 2
}
set path [lindex $argv 0]
if {![file isfile $path]} {
    puts stderr "check_slvt: $path is missing"
    exit 2
}
# CELL MASTERS
# A DEF lists its cells under COMPONENTS, a netlist as one instance statement each. A
# routed DEF runs to hundreds of megabytes, so it is read line by line.
set masters {}
if {[string match *.def $path]} {
    set channel [open $path]
    set section none
    while {[gets $channel line] >= 0} {
        if {$section eq "none" && [regexp {^COMPONENTS\s+\d+\s*;} $line]} {
            set section components
        } elseif {$section eq "components"} {
            if {[string match "END COMPONENTS*" $line]} {
                set section done
                break
            }
            if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
                lappend masters $master
            }
        }
    }
    close $channel
    if {$section ne "done"} {
        puts stderr "check_slvt: $path has no complete COMPONENTS section"
        exit 2
    }
} else {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
    set modules [lmap {- name} [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;#]} $text] { set name }]
    foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*\)\s*)?\\?\S+\s*\(} $text] {
        if {$master ni $keywords} {
            lappend masters $master
        }
    }
    foreach master $masters {
        if {$master in $modules} {
            puts stderr "check_slvt: $path instantiates its own module $master; give a flat netlist"
            exit 2
        }
    }
}

# FLAVOURS
# Macros, taps, fill and decap cells carry no logic and are not counted as cells.
array set count {LVT 0 RVT 0 SLVT 0 macro 0 tap 0 fill 0}
set unknown {}
foreach master $masters {
    switch -regexp -- $master {
        {^fakeregfile_} { incr count(macro) }
        {^TAPCELL_}     { incr count(tap) }
        {^(FILLER|DECAP)} { incr count(fill) }
        {_ASAP7_75t_L$}  { incr count(LVT) }
        {_ASAP7_75t_R$}  { incr count(RVT) }
        {_ASAP7_75t_SL$} { incr count(SLVT) }
        default         { lappend unknown $master }
    }
}

# SHARE
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
puts "check_slvt: $path"
puts [format "  %-6s %8d" LVT $count(LVT)]
puts [format "  %-6s %8d" RVT $count(RVT)]
puts [format "  %-6s %8d" SLVT $count(SLVT)]
puts [format "  %-6s %8d" cells $cells]
puts "  not counted: $count(macro) macros, $count(tap) taps, $count(fill) fill and decap cells"
if {[llength $unknown]} {
    puts stderr "check_slvt: FAIL, [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
    exit 1
}
if {$cells == 0} {
    puts stderr "check_slvt: FAIL, no standard cells found"
    exit 1
}
set share [expr {100.0 * $count(SLVT) / $cells}]
if {$share > $limit} {
    puts stderr [format "check_slvt: FAIL, SLVT is %.2f%% of cells, above %.0f%%" $share $limit]
    exit 1
}
puts [format "check_slvt: PASS, SLVT is %.2f%% of cells, at most %.0f%%" $share $limit]
