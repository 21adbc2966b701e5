set cases {
    die       {DX}
    swap_pins {PIN PIN}
    move_pin  {PIN DX DY}
    move_cell {INSTANCE MACRO DX DY}
    drop      {PREFIX}
}
if {[llength $argv] < 3 || ![dict exists $cases [lindex $argv 2]]
    || [llength $argv] != 3 + [llength [dict get $cases [lindex $argv 2]]]} {
    puts stderr "usage: tclsh scripts/def_faults.tcl IN.def OUT.def CASE ARGS, with CASE ARGS one of:"
    dict for {case arguments} $cases {
        puts stderr "    $case $arguments"
    }
    exit 2
}
lassign $argv in_path out_path case
set arguments [lrange $argv 3 end]

proc fail {message} {
    puts "DEF FAULTS FAIL: $message"
    exit 1
}

if {![file isfile $in_path]} {
    fail "$in_path is missing"
}

# Each case edits one thing of a copy (distances in um):
#   die        moves the die's east edge by DX
#   swap_pins  gives each of two ports the other's place
#   move_pin   moves one port by DX and DY
#   move_cell  puts a cell at a macro's origin plus DX and DY, fixed
#   drop       removes every cell whose name starts with PREFIX, and its pins from the nets

# FIRST PASS
# Units, and the places that an edit takes from elsewhere in the file.
set units ""
set section ""
set pin ""
set channel [open $in_path]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
        continue
    }
    if {[regexp {^(COMPONENTS|PINS|NETS) } $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|PINS|NETS)} $line]} {
        set section ""
        continue
    }
    if {$section eq "PINS"} {
        regexp {^\s*- (\S+)} $line -> pin
        if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> - x y]} {
            set pin_place($pin) [list $x $y]
        }
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) \S+ \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
        set cell_place($name) [list $x $y]
    }
}
close $channel
if {$units eq ""} {
    fail "$in_path gives no UNITS"
}

proc dbu {um} {
    return [expr {round($um * $::units)}]
}

switch $case {
    drop {
        set prefix [lindex $arguments 0]
        if {![regexp {^[A-Za-z_]\w*$} $prefix]} {
            fail "prefix $prefix is not a plain name"
        }
        set drop_count [llength [array names cell_place $prefix*]]
        if {$drop_count == 0} {
            fail "no cell of $in_path starts with $prefix"
        }
    }
    swap_pins {
        foreach name $arguments {
            if {![info exists pin_place($name)]} {
                fail "no port $name in $in_path"
            }
        }
        lassign $arguments first second
        set new_place($first) $pin_place($second)
        set new_place($second) $pin_place($first)
    }
    move_pin {
        lassign $arguments name dx dy
        if {![info exists pin_place($name)]} {
            fail "no port $name in $in_path"
        }
        lassign $pin_place($name) x y
        set new_place($name) [list [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]]
    }
    move_cell {
        lassign $arguments name macro dx dy
        foreach instance [list $name $macro] {
            if {![info exists cell_place($instance)]} {
                fail "no placed cell $instance in $in_path"
            }
        }
        lassign $cell_place($macro) x y
        set new_place($name) [list [expr {$x + [dbu $dx]}] [expr {$y + [dbu $dy]}]]
    }
}

# SECOND PASS
set input [open $in_path]
set output [open $out_path w]
set section ""
set pin ""
set edits 0
set dropped {}
set removed 0
while {[gets $input line] >= 0} {
    if {[regexp {^(COMPONENTS|PINS|NETS) (\d+)} $line -> section count]} {
        if {$section eq "COMPONENTS" && $case eq "drop"} {
            set line "COMPONENTS [expr {$count - $drop_count}] ;"
        }
    } elseif {[regexp {^END (COMPONENTS|PINS|NETS)} $line]} {
        set section ""
    } elseif {$case eq "die" && [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
        set line "DIEAREA ( $x0 $y0 ) ( [expr {$x1 + [dbu [lindex $arguments 0]]}] $y1 ) ;"
        incr edits
    } elseif {$section eq "PINS"} {
        regexp {^\s*- (\S+)} $line -> pin
        if {[info exists new_place($pin)] && [regexp {\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)} $line]} {
            regsub {(\+ (?:PLACED|FIXED)) \( -?\d+ -?\d+ \)} $line "\\1 ( [join $new_place($pin) { }] )" line
            incr edits
        }
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) } $line -> name]} {
        if {$case eq "move_cell" && [info exists new_place($name)]} {
            regsub {\+ (?:PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \)} $line "+ FIXED ( [join $new_place($name) { }] )" line
            incr edits
        } elseif {$case eq "drop" && [string match $prefix* $name]} {
            lappend dropped $name
            incr edits
            continue
        }
    } elseif {$section eq "NETS" && $case eq "drop"} {
        incr removed [regsub -all "\\( ${prefix}\\S* \\S+ \\) ?" $line "" line]
    }
    puts $output $line
}
close $input
close $output

set wanted [expr {$case eq "drop" ? $drop_count : [dict get {die 1 swap_pins 2 move_pin 1 move_cell 1} $case]}]
if {$edits != $wanted} {
    fail "$edits edits made in $out_path for $case $arguments"
}
if {$case eq "drop"} {
    puts "DEF FAULTS: $case [lindex $arguments 0]: [llength $dropped] cells and $removed of their net pins removed, written to $out_path"
} else {
    puts "DEF FAULTS: $case $arguments written to $out_path"
}
