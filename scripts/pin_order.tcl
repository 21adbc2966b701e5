if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/pin_order.tcl LAYOUT.def PIN_ORDER.rst"
    exit 2
}
lassign $argv def_path rst_path
if {![file isfile $def_path]} {
    puts stderr "pin_order: $def_path is missing"
    exit 2
}

proc fail {message} {
    puts stderr "pin_order: $message"
    exit 1
}

# NEIGHBOURS
# Each port belongs to the first prefix that it starts with.
set neighbours {
    rn_   Rename
    ls_   {Load-store unit}
    rt_   Retire
    cfg_  Configuration
    ldb_  {Load-data bus}
    scan  Scan
    clk   Clock
    rst_n Reset
}
set edges {west north east south}

# PINS OF THE DEF
# The PINS section comes after the components, so the file is read line by line up to
# its end. Supply pins are special nets and are left out.
set channel [open $def_path]
set section none
set statement ""
set pins {}
while {[gets $channel line] >= 0} {
    if {$section eq "none"} {
        if {[regexp {^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> dbu]} {
            continue
        }
        if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> die_x0 die_y0 die_x1 die_y1]} {
            continue
        }
        if {[regexp {^PINS\s+(\d+)\s*;} $line -> declared]} {
            set section pins
        }
        continue
    }
    if {[string match "END PINS*" $line]} {
        set section done
        break
    }
    append statement " $line"
    if {![regexp {;\s*$} $line]} {
        continue
    }
    lappend pins $statement
    set statement ""
}
close $channel
if {$section ne "done"} {
    fail "$def_path has no complete PINS section"
}
if {![info exists dbu] || ![info exists die_x0]} {
    fail "$def_path gives no UNITS or DIEAREA ahead of its pins"
}
if {[llength $pins] != $declared} {
    fail "$def_path declares $declared pins and lists [llength $pins]"
}

# EDGE AND POSITION
# A pin lies on the die edge nearest the centre of its shape. Its position along the edge
# counts from the south-west corner: y on the west and east edges, x on the others.
set listed {}
foreach pin $pins {
    if {![regexp {^\s*-\s+(\S+)} $pin -> name]} {
        fail "unparsed pin statement: [string range $pin 0 80]"
    }
    if {[regexp {\+\s+SPECIAL\M} $pin] || [regexp {\+\s+USE\s+(POWER|GROUND)\M} $pin]} {
        continue
    }
    set layers [regexp -all -inline {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $pin]
    set places [regexp -all -inline {\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $pin]
    if {[llength $layers] != 6 || [llength $places] != 4} {
        fail "pin $name has [expr {[llength $layers] / 6}] shapes and [expr {[llength $places] / 4}] placements, not one each"
    }
    lassign $layers - layer x0 y0 x1 y1
    lassign $places - x y orientation
    if {$orientation ne "N"} {
        fail "pin $name is placed $orientation; only N is read"
    }
    set centre_x [expr {$x + ($x0 + $x1) / 2.0}]
    set centre_y [expr {$y + ($y0 + $y1) / 2.0}]
    set distances [list [expr {$centre_x - $die_x0}] [expr {$die_y1 - $centre_y}] [expr {$die_x1 - $centre_x}] [expr {$centre_y - $die_y0}]]
    set nearest [lindex [lsort -real -indices $distances] 0]
    set edge [lindex $edges $nearest]
    set position [expr {$edge in {west east} ? $centre_y : $centre_x}]

    set group ""
    foreach {prefix title} $neighbours {
        if {[string match $prefix* $name]} {
            set group $prefix
            break
        }
    }
    if {$group eq ""} {
        fail "port $name belongs to no neighbour"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set bit [expr {$bit}]
    } else {
        set base $name
        set bit ""
    }
    dict lappend listed $group [list $nearest $position $name $base $bit $edge $layer]
}

# RANGES
# Bits that follow each other along an edge, one layer, one bus, one step in bit and one
# pitch, make a range once there are three or more.
proc rows_of {entries} {
    set rows {}
    set run {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $entries]] {
        if {[llength $run] > 0 && [extends $run $entry]} {
            lappend run $entry
            continue
        }
        set rows [concat $rows [close_run $run]]
        set run [list $entry]
    }
    return [concat $rows [close_run $run]]
}

proc extends {run entry} {
    lassign [lindex $run end] last_edge last_position - last_base last_bit - last_layer
    lassign $entry edge position - base bit - layer
    if {$edge != $last_edge || $layer ne $last_layer || $base ne $last_base || $bit eq "" || $last_bit eq ""} {
        return 0
    }
    set step [expr {$bit - $last_bit}]
    set pitch [expr {$position - $last_position}]
    if {abs($step) != 1 || $pitch <= 0} {
        return 0
    }
    if {[llength $run] == 1} {
        return 1
    }
    lassign [lindex $run end-1] - previous_position - - previous_bit
    return [expr {$step == $last_bit - $previous_bit && abs($pitch - ($last_position - $previous_position)) < 0.5}]
}

proc close_run {run} {
    if {[llength $run] == 0} {
        return {}
    }
    if {[llength $run] < 3} {
        return [lmap entry $run { single $entry }]
    }
    lassign [lindex $run 0] - first - base first_bit edge layer
    lassign [lindex $run 1] - second
    lassign [lindex $run end] - last - - last_bit
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set where [format "from %s = %s to %s, pitch %s" $axis [um $first] [um $last] [um [expr {$second - $first}]]]
    return [list [list "$base\[$first_bit..$last_bit\]" $edge $layer $where]]
}

proc single {entry} {
    lassign $entry - position name - - edge layer
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    return [list $name $edge $layer "$axis = [um $position]"]
}

proc um {dbu} {
    return [format %.3f [expr {$dbu / double($::dbu)}]]
}

# TABLES
proc table {rows} {
    set header {pin edge layer {position along the edge (um)}}
    set widths {}
    for {set column 0} {$column < 4} {incr column} {
        set width [string length [lindex $header $column]]
        foreach row $rows {
            set width [expr {max($width, [string length [lindex $row $column]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule [line $header $widths] $rule]
    foreach row $rows {
        lappend lines [line $row $widths]
    }
    lappend lines $rule
    return [join $lines \n]
}

proc line {cells widths} {
    set padded {}
    foreach cell $cells width $widths {
        lappend padded [format "%-*s" $width $cell]
    }
    return [string trimright [join $padded "  "]]
}

proc title {text mark} {
    return "$text\n[string repeat $mark [string length $text]]"
}

# DOCUMENT
set width_um [um [expr {$die_x1 - $die_x0}]]
set height_um [um [expr {$die_y1 - $die_y0}]]
set out [open $rst_path w]
puts $out ".. Generated by scripts/pin_order.tcl from the routed block's DEF. Do not edit by hand."
puts $out ""
puts $out [string repeat = 9]
puts $out "Pin order"
puts $out [string repeat = 9]
puts $out ""
puts $out "These are the signal pins of the routed block, read from [file tail $def_path] of the final"
puts $out "stage, on a die of $width_um x $height_um um. Positions are in um from the die's"
puts $out "south-west corner, at the centre of each pin's shape: y on the west and east edges, x"
puts $out "on the north and south edges. Each table runs along the edges in the order west,"
puts $out "north, east and south, and along each edge from its south or west end. Three or more"
puts $out "bits of a bus that follow each other at one pitch are given as one range, from the"
puts $out "bit nearest the south-west corner to the last."
set total 0
foreach {prefix title} $neighbours {
    if {![dict exists $listed $prefix]} {
        fail "no port starts with $prefix"
    }
    set entries [dict get $listed $prefix]
    incr total [llength $entries]
    set used [lsort -unique -integer [lmap entry $entries { lindex $entry 0 }]]
    set sides [lmap index $used { lindex $edges $index }]
    if {[llength $sides] == 1} {
        set on "the [lindex $sides 0] edge"
    } else {
        set on "the [join [lrange $sides 0 end-1] {, }] and [lindex $sides end] edges"
    }
    puts $out ""
    puts $out [title "$title (``$prefix``)" =]
    puts $out ""
    puts $out "[llength $entries] [expr {[llength $entries] == 1 ? "pin" : "pins"}] on $on."
    puts $out ""
    puts $out [table [rows_of $entries]]
}
close $out
puts "pin_order: $total signal pins of $def_path written to $rst_path"
