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
# Each macro clock pin takes the leaf net of the register tree whose driver lies nearest,
# among the leaves that clock plain registers, so the macro is clocked with its row registers.
proc leaf_nets {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$driver ne "" && $registers > 0 && [string match BUF* [[$driver getMaster] getName]]} {
            set box [$driver getBBox]
            lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $leaves
}
set leaves [leaf_nets]
if {$leaves eq {}} {
    flow_error "the clock tree has no buffered leaf nets"
}
foreach iterm $macro_clock_pins {
    lassign [$iterm getAvgXY] found x y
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
    $iterm connect $best
}

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc_checked
estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement
report_clock_skew > [stage_dir clock]/skew.txt
report_stage clock
save_stage clock {odb def}
