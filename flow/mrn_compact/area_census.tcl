# AREA BY KIND
# Cells and area of a final database by kind: macros, taps, spares, hold cells, clock
# tree, port buffers, registers and the rest of the logic; fill is left out. The clock
# tree is every buffer, inverter and clock gate reached from the clock port through
# buffers, inverters and clock gates.
source flow/mrn/setup.tcl
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

set tree {}
set front [list [[$block findBTerm clk] getNet]]
while {$front ne {}} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [dict exists $tree [$inst getName]]} {
            continue
        }
        if {[regexp {^(BUF|INV|ICG)} $master]} {
            dict set tree [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend front [$out getNet]
                }
            }
        }
    }
}

set kinds {macros taps spares hold_cells clock_tree port_buffers registers logic}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind taps
    } elseif {[string match spare_* $name]} {
        set kind spares
    } elseif {[regexp {^hold\d+$} $name]} {
        set kind hold_cells
    } elseif {[dict exists $tree $name]} {
        set kind clock_tree
    } elseif {[regexp {^(input|output)\d+$} $name]} {
        set kind port_buffers
    } elseif {[$master isSequential]} {
        set kind registers
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [cell_area [list $inst]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]
set standard 0.0
set cells 0
foreach kind $kinds {
    if {$kind ne "macros"} {
        set standard [expr {$standard + $area($kind)}]
        incr cells $count($kind)
    }
}
set out [open $::env(CENSUS_OUT) w]
puts $out [format "die_um %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
puts $out [format "die_area_um2 %.0f" [expr {[microns [$die dx]] * [microns [$die dy]]}]]
puts $out [format "core_area_um2 %.0f" $core_area]
puts $out [format "utilization_pct %.2f" [expr {100.0 * ($standard + $area(macros)) / $core_area}]]
puts $out [format "standard_cell_density_pct %.2f" [expr {100.0 * $standard / ($core_area - $area(macros))}]]
puts $out [format "standard_cells %d" $cells]
foreach kind $kinds {
    puts $out [format "%s %d %.1f" $kind $count($kind) $area($kind)]
}
close $out
flow_note "area by kind:\n[exec cat $::env(CENSUS_OUT)]"
