# Census of the spare cells in a routed DEF: tclsh scripts/spare_census.tcl DEF OUT LEF...
# A spare is told by its connections: every input but a clock pin on a net that a tie cell
# drives, and no output on a net. Tie cells whose nets reach spares alone count with them.
# With -settings, the spares must be the clusters and mix that the settings file places;
# with -plan_reach, the farthest cell is given against the plan's distance. With -used, the
# spares that an ECO joined (one name and master a line) are counted as used: each must be
# in the layout and no longer a spare, and the settings' mix less those is due.
set settings_file ""
set plan_reach ""
set used_file ""
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -settings { set settings_file [lindex $argv 1] }
        -plan_reach { set plan_reach [lindex $argv 1] }
        -used { set used_file [lindex $argv 1] }
        default {
            puts stderr "spare_census.tcl: unknown option [lindex $argv 0]"
            exit 2
        }
    }
    set argv [lrange $argv 2 end]
}
lassign $argv def_file out_file
set lef_files [lrange $argv 2 end]
if {$def_file eq "" || $out_file eq "" || $lef_files eq {}} {
    puts stderr "usage: spare_census.tcl ?-settings FILE? ?-plan_reach UM? ?-used FILE? DEF OUT LEF..."
    exit 2
}

# PIN DIRECTIONS AND USES FROM THE LEFS
set directions {}
set uses {}
foreach lef $lef_files {
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN { set pin [lindex $words 1] }
            DIRECTION { dict set directions $macro/$pin [lindex $words 1] }
            USE { if {$pin ne ""} { dict set uses $macro/$pin [lindex $words 1] } }
            END { if {[lindex $words 1] eq $pin} { set pin "" } }
        }
    }
    close $channel
}

# COMPONENTS AND NETS
set channel [open $def_file]
set masters {}
set places {}
set pins {}
set section ""
set net ""
set units 1000
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "UNITS"} {
        set units [lindex $words 3]
    } elseif {$first eq "DIEAREA"} {
        set die [list [lindex $words 2] [lindex $words 3] [lindex $words 6] [lindex $words 7]]
    } elseif {$first in {COMPONENTS NETS SPECIALNETS}} {
        set section $first
    } elseif {$first eq "END" && [lindex $words 1] eq $section} {
        set section ""
    } elseif {$section eq "COMPONENTS" && $first eq "-"} {
        set name [lindex $words 1]
        dict set masters $name [lindex $words 2]
        set index [lsearch $words PLACED]
        if {$index < 0} {
            set index [lsearch $words FIXED]
        }
        if {$index >= 0} {
            dict set places $name [list [lindex $words [expr {$index + 2}]] [lindex $words [expr {$index + 3}]]]
        }
    } elseif {$section eq "NETS"} {
        if {$first eq "-"} {
            set net [lindex $words 1]
        }
        if {$net ne ""} {
            if {[string first "ROUTED" $line] < 0 && [string first "NEW " $line] < 0} {
                foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
                    if {$inst ne "PIN" && $inst ne "*" && ![string is integer -strict $inst]} {
                        lappend pins [list $net $inst $pin]
                    }
                }
            }
        }
        if {[string match *\; [lindex $words end]]} {
            set net ""
        }
    }
}
close $channel
if {![info exists die] || [dict size $masters] == 0} {
    puts stderr "no die or components in $def_file"
    exit 1
}

# CONNECTIONS
set net_pins {}
foreach item $pins {
    lassign $item net inst pin
    dict lappend net_pins $net [list $inst $pin]
}
set inst_pins {}
dict for {net members} $net_pins {
    foreach member $members {
        lassign $member inst pin
        dict set inst_pins $inst $pin $net
    }
}
proc direction {master pin} {
    if {![dict exists $::directions $master/$pin]} {
        puts stderr "no direction for $master/$pin in the LEFs"
        exit 1
    }
    return [dict get $::directions $master/$pin]
}
set tie_nets {}
dict for {inst master} $masters {
    if {[string match TIE* $master] && [dict exists $inst_pins $inst]} {
        dict for {pin net} [dict get $inst_pins $inst] {
            dict set tie_nets $net $inst
        }
    }
}

# SPARES BY THEIR CONNECTIONS
set spares {}
set half_tied {}
dict for {inst master} $masters {
    if {[string match TIE* $master] || [string match FILLER* $master] || [string match TAPCELL* $master] || [string match fakeregfile* $master]} {
        continue
    }
    set connected {}
    if {[dict exists $inst_pins $inst]} {
        set connected [dict get $inst_pins $inst]
    }
    set open_outputs 1
    set tied 0
    set untied 0
    dict for {pin net} $connected {
        set use [expr {[dict exists $uses $master/$pin] ? [dict get $uses $master/$pin] : "SIGNAL"}]
        if {$use in {POWER GROUND CLOCK}} {
            continue
        }
        if {[direction $master $pin] eq "OUTPUT"} {
            set open_outputs 0
        } elseif {[dict exists $tie_nets $net]} {
            incr tied
        } else {
            incr untied
        }
    }
    if {$open_outputs && $tied > 0 && $untied == 0} {
        dict set spares $inst $master
    } elseif {$open_outputs && $tied > 0} {
        lappend half_tied $inst
    }
}
set spare_ties {}
dict for {net tie} $tie_nets {
    set all_spare 1
    foreach member [dict get $net_pins $net] {
        lassign $member inst pin
        if {$inst ne $tie && ![dict exists $spares $inst]} {
            set all_spare 0
        }
    }
    if {$all_spare} {
        dict set spare_ties $tie [dict get $masters $tie]
    }
}

# CLUSTERS
# A cluster is the set of spares on one tie-low cell, which ties all but the NAND2 cells;
# its place is their centroid.
set cluster_of {}
dict for {net tie} $tie_nets {
    if {![string match TIELO* [dict get $masters $tie]]} {
        continue
    }
    foreach member [dict get $net_pins $net] {
        set inst [lindex $member 0]
        if {[dict exists $spares $inst] && (![dict exists $cluster_of $inst] || $tie < [dict get $cluster_of $inst])} {
            dict set cluster_of $inst $tie
        }
    }
}
set members {}
set centres {}
dict for {inst cluster} $cluster_of {
    dict lappend members $cluster $inst
}
dict for {cluster insts} $members {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [dict get $places $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# DISTANCE FROM THE STANDARD CELLS
set farthest 0.0
set farthest_cell ""
dict for {inst master} $masters {
    if {[dict exists $spares $inst] || [dict exists $spare_ties $inst] || [string match FILLER* $master] \
            || [string match TAPCELL* $master] || [string match fakeregfile* $master] || ![dict exists $places $inst]} {
        continue
    }
    lassign [dict get $places $inst] x y
    set nearest {}
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne {} && $nearest > $farthest} {
        set farthest $nearest
        set farthest_cell $inst
    }
}

# REGIONS
# Thirds of the die from west to east and from south to north.
lassign $die die_x0 die_y0 die_x1 die_y1
set by_region {}
dict for {inst master} [dict merge $spares $spare_ties] {
    lassign [dict get $places $inst] x y
    set column [lindex {west centre east} [expr {min(2, int(3.0 * ($x - $die_x0) / ($die_x1 - $die_x0)))}]]
    set row [lindex {south middle north} [expr {min(2, int(3.0 * ($y - $die_y0) / ($die_y1 - $die_y0)))}]]
    dict incr by_region "$row $column"
}

# REPORT
set out [open $out_file w]
puts $out "spare cells by their connections in $def_file"
puts $out [format "%-28s %6s" master count]
set by_master {}
dict for {inst master} [dict merge $spares $spare_ties] {
    dict incr by_master $master
}
foreach master [lsort [dict keys $by_master]] {
    puts $out [format "%-28s %6d" $master [dict get $by_master $master]]
}
puts $out [format "%-28s %6d" total [dict size [dict merge $spares $spare_ties]]]
puts $out ""
puts $out [format "%-16s %6s" region count]
foreach row {north middle south} {
    foreach column {west centre east} {
        set count [expr {[dict exists $by_region "$row $column"] ? [dict get $by_region "$row $column"] : 0}]
        puts $out [format "%-16s %6d" "$row $column" $count]
    }
}
puts $out ""
puts $out "clusters [llength $centres]"
if {$plan_reach eq ""} {
    puts $out [format "farthest standard cell from a cluster: %.1f um (%s)" [expr {$farthest / $units}] $farthest_cell]
} else {
    puts $out [format "farthest standard cell from a cluster: %.1f um (%s), %s the plan's %s um" [expr {$farthest / $units}] \
        $farthest_cell [expr {$farthest / $units > $plan_reach ? "over" : "within"}] $plan_reach]
}
puts $out "half-tied cells [llength $half_tied]"

# USED SPARES
set faults {}
set used {}
if {$used_file ne ""} {
    if {![file isfile $used_file]} {
        lappend faults "$used_file is missing"
    } else {
        set channel [open $used_file]
        foreach line [split [string trim [read $channel]] \n] {
            lassign $line name master
            if {![dict exists $masters $name]} {
                lappend faults "used spare $name is not in the layout"
            } elseif {[dict get $masters $name] ne $master} {
                lappend faults "used spare $name is [dict get $masters $name], the list says $master"
            } elseif {[dict exists $spares $name]} {
                lappend faults "used spare $name is still a spare by its connections"
            } else {
                dict incr used $master
            }
        }
        close $channel
    }
    puts $out "used spares [tcl::mathop::+ 0 {*}[dict values $used]]: [join [lmap {master count} $used {string cat "$count $master"}] {, }]"
}

# CLUSTERS AND MIX OF THE SETTINGS
# The settings hold plain set commands, read in an interpreter of their own: a grid of
# clusters and some extra centres, each with the mix and one tie cell of each kind.
if {$settings_file ne ""} {
    set reader [interp create -safe]
    if {![file isfile $settings_file]} {
        lappend faults "$settings_file is missing"
    } elseif {[catch {$reader eval [read [open $settings_file]]} message]} {
        lappend faults "$settings_file cannot be read: $message"
    } elseif {[catch {
        set clusters [expr {[$reader eval set spare_columns] * [$reader eval set spare_rows] + [llength [$reader eval set spare_extra_centres]]}]
        set wanted {}
        foreach {kind master count} [$reader eval set spare_mix] {
            dict incr wanted $master [expr {$count * $clusters}]
        }
        dict incr wanted [$reader eval set spare_tie_high] $clusters
        dict incr wanted [$reader eval set spare_tie_low] $clusters
        set placed [tcl::mathop::+ {*}[dict values $wanted]]
        dict for {master count} $used {
            dict incr wanted $master -$count
        }
    } message]} {
        lappend faults "$settings_file gives no spare grid, mix or tie cells: $message"
    } else {
        set cells [tcl::mathop::+ {*}[dict values $wanted]]
        puts $out "settings: $clusters clusters of [expr {$placed / $clusters}] cells, $placed spare cells, $cells of them left"
        if {[llength $centres] != $clusters} {
            lappend faults "[llength $centres] clusters, the settings place $clusters"
        }
        foreach master [lsort -unique [concat [dict keys $wanted] [dict keys $by_master]]] {
            set want [expr {[dict exists $wanted $master] ? [dict get $wanted $master] : 0}]
            set have [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : 0}]
            if {$want != $have} {
                lappend faults "$have spare $master, the settings place $want"
            }
        }
    }
    interp delete $reader
}
foreach fault $faults {
    puts $out "fault: $fault"
}
close $out
puts [exec cat $out_file]
if {$half_tied ne {}} {
    puts stderr "half-tied cells: [join [lrange $half_tied 0 9] {, }]"
    exit 1
}
if {$faults ne {}} {
    puts stderr "spare census: [llength $faults] faults"
    exit 1
}
