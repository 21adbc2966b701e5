if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/pin_sequence.tcl REFERENCE.rst LAYOUT.rst"
    exit 2
}
lassign $argv reference_path layout_path

# Both clk and rst_n must lie within this distance (um) of the middle of the west edge,
# where 1.0's floorplan puts clk, with rst_n 1.0 um below it.
set middle_reach 1.0
set faults 0

proc fault {message} {
    puts "PIN SEQUENCE FAIL: $message"
    incr ::faults
}

proc give_up {message} {
    puts "PIN SEQUENCE FAIL: $message"
    exit 1
}

# PIN ORDER TABLES
# Each row of a table is one pin or a range of bits at one pitch, and a range is expanded
# into its bits from the first position on. The tables end at the scan chains.
proc read_pin_order {path} {
    if {![file isfile $path]} {
        give_up "$path is missing"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set flat [regsub -all {\s+} $text " "]
    if {![regexp {die of ([0-9.]+) x ([0-9.]+) um} $flat -> width height]} {
        give_up "$path gives no die size"
    }
    set pins {}
    set rows 0
    foreach line [split $text \n] {
        if {[string match "Scan chains*" $line]} {
            break
        }
        if {![regexp {^(\S+)\s+(west|north|east|south)\s+(M\d+)\s+(\S.*?)\s*$} $line -> pin edge layer where]} {
            continue
        }
        incr rows
        if {[regexp {^(x|y) = (-?[0-9.]+)$} $where -> axis position]} {
            set bits [list $pin]
            set positions [list $position]
        } elseif {[regexp {^from (x|y) = (-?[0-9.]+) to (-?[0-9.]+), pitch ([0-9.]+)$} $where -> axis first last pitch]
                  && [regexp {^(.*)\[(\d+)\.\.(\d+)\]$} $pin -> bus from to]} {
            set step [expr {$to >= $from ? 1 : -1}]
            set bits {}
            set positions {}
            for {set bit $from; set index 0} {$bit != $to + $step} {incr bit $step; incr index} {
                lappend bits "$bus\[$bit\]"
                lappend positions [expr {$first + $index * $pitch}]
            }
            if {abs([lindex $positions end] - $last) > 0.002} {
                give_up "$path: $pin at pitch $pitch ends at [lindex $positions end], not $last"
            }
        } else {
            give_up "$path: unparsed row: $line"
        }
        if {($axis eq "y") != ($edge in {west east})} {
            give_up "$path: $pin on the $edge edge is placed by $axis"
        }
        foreach bit $bits position $positions {
            if {[dict exists $pins $bit]} {
                give_up "$path lists $bit twice"
            }
            dict set pins $bit [list $edge $position]
        }
    }
    if {$rows == 0} {
        give_up "$path holds no pin table"
    }
    return [list $width $height $pins]
}

lassign [read_pin_order $reference_path] - - reference
lassign [read_pin_order $layout_path] width height layout
puts "PIN SEQUENCE: [dict size $reference] pins in $reference_path, [dict size $layout] in $layout_path"

# EDGES
set moved 0
dict for {pin place} $reference {
    if {![dict exists $layout $pin]} {
        fault "$pin of $reference_path is missing from $layout_path"
    } elseif {[lindex [dict get $layout $pin] 0] ne [lindex $place 0]} {
        if {$moved < 10} {
            fault "$pin is on the [lindex [dict get $layout $pin] 0] edge, not the [lindex $place 0]"
        }
        incr moved
    }
}
foreach pin [dict keys $layout] {
    if {![dict exists $reference $pin]} {
        fault "$pin is not in $reference_path"
    }
}

# ORDER ALONG EACH EDGE
proc sequence {pins edge} {
    set members {}
    dict for {pin place} $pins {
        if {[lindex $place 0] eq $edge} {
            lappend members [list $pin [lindex $place 1]]
        }
    }
    return [lmap member [lsort -real -index 1 $members] { lindex $member 0 }]
}

foreach edge {west north east south} {
    set wanted [sequence $reference $edge]
    set found [sequence $layout $edge]
    if {$wanted eq $found} {
        puts "PIN SEQUENCE: [llength $found] pins on the $edge edge in the order of $reference_path"
        continue
    }
    set differ 0
    set place 0
    foreach want $wanted have $found {
        incr place
        if {$want ne $have} {
            if {$differ == 0} {
                fault "$edge edge: pin $place along the edge is $have, where $reference_path has $want"
            }
            incr differ
        }
    }
    fault "$edge edge: $differ of [llength $wanted] places differ from $reference_path"
}

# LOAD-DATA BUS
# Each bit leaves the south edge at the x at which it enters the north edge.
set pairs 0
set apart 0
dict for {pin place} $layout {
    if {![regsub {^ldb_in_} $pin ldb_out_ twin]} {
        continue
    }
    if {![dict exists $layout $twin]} {
        fault "$pin has no $twin"
        continue
    }
    incr pairs
    lassign $place in_edge in_x
    lassign [dict get $layout $twin] out_edge out_x
    if {$in_edge ne "north" || $out_edge ne "south"} {
        fault "$pin is on the $in_edge edge and $twin on the $out_edge"
    } elseif {abs($in_x - $out_x) > 0.0005} {
        if {$apart < 10} {
            fault "$pin enters at x = [format %.3f $in_x] and $twin leaves at x = [format %.3f $out_x]"
        }
        incr apart
    }
}
if {$pairs == 0} {
    fault "no load-data bus bit in $layout_path"
} elseif {$apart > 0} {
    fault "$apart of $pairs load-data bus bits leave the south edge at another x"
} else {
    puts "PIN SEQUENCE: $pairs load-data bus bits leave the south edge at the x at which they enter the north edge"
}

# CLOCK AND RESET
set middle [expr {$height / 2.0}]
foreach pin {clk rst_n} {
    if {![dict exists $layout $pin]} {
        continue
    }
    lassign [dict get $layout $pin] edge y
    if {$edge ne "west" || abs($y - $middle) > $middle_reach} {
        fault "$pin is on the $edge edge at [format %.3f $y] um, not within $middle_reach um of the west edge's middle ([format %.3f $middle] um)"
    } else {
        puts "PIN SEQUENCE: $pin on the west edge at y = [format %.3f $y], [format %.3f [expr {abs($y - $middle)}]] um from its middle"
    }
}

if {$faults > 0} {
    puts "PIN SEQUENCE FAIL: $faults faults"
    exit 1
}
puts "PIN SEQUENCE PASS: $layout_path keeps the pins, edges and order along each edge of $reference_path"
