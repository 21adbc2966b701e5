source flow/mrn/setup.tcl
load_design clock
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked ahead of the
# registers, so their clock pins leave the clock net until the register tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {rclk wclk}} {
            if {[$iterm getNet] ne "NULL"} {
                lappend macro_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
}
flow_note "[llength $macro_clock_pins] macro clock pins held off the tree"

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# JOIN THE MACROS
# A macro's two clock pins load a leaf like some eighty register clock pins, so each macro
# gets a leaf buffer of its own. It hangs on the net that drives the nearest leaf of free
# running registers, one level above the leaves, so that the macro is clocked with the
# registers. A leaf behind a clock gate would stop the macro with its gate.
proc free_running {net} {
    for {set level 0} {$level < 32} {incr level} {
        if {[$net getBTerms] ne {}} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        set net $input
    }
    return 0
}

proc free_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0 || ![free_running $net]} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set parent [$iterm getNet]
            }
        }
        lassign [$driver getLocation] x y
        lappend leaves [list $parent $x $y]
    }
    return $leaves
}

set leaves [free_leaves]
if {$leaves eq {}} {
    flow_error "the clock tree has no buffered leaves of free running registers"
}
set macro_leaves 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pins {}
    foreach iterm $macro_clock_pins {
        if {[$iterm getInst] eq $inst} {
            lappend pins $iterm
        }
    }
    if {$pins eq {}} {
        continue
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set names {}
    foreach iterm $pins {
        $iterm connect $best
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
    }
    insert_buffer -buffer_cell $clock_macro_buffer -load_pins [get_pins $names] \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_macro -net_name clknet_macro
    incr macro_leaves
}
flow_note "$macro_leaves macros joined to the register tree, each by a leaf buffer of its own"

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc_checked
estimate_parasitics -placement
run_hook clock_balance
repair_clock_nets
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew > [stage_dir clock]/skew.txt
report_clock_arrivals [stage_dir clock]/clock.txt
report_stage clock
save_stage clock {odb def}
