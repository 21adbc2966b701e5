source flow/mrn/setup.tcl
load_design spares
set block [ord::get_db_block]
set dir [stage_dir spares]
file mkdir $dir

# SITES
# Taken spans of each row: the taps, the macros with a margin, and a channel on the pin
# side of each bank, where the read crossbar, the collars and the hold buffers of the
# macro pins crowd.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}

proc take_box {xmin ymin xmax ymax} {
    for {set y [expr {$ymin - $ymin % $::row_height}]} {$y < $ymax} {incr y $::row_height} {
        dict lappend ::taken $y [list $xmin $xmax]
    }
}

set keep_outs {}
set margin [dbu $spare_macro_margin_um]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} {
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
    }
    lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    set master [[$inst getMaster] getName]
    if {[dict exists $spare_pin_channels $master]} {
        set channel [dbu [dict get $spare_pin_channels $master]]
        # The pins face west in R0 and east in MY.
        if {[$inst getOrient] eq "R0"} {
            lappend keep_outs [list [expr {[$box xMin] - $channel}] [expr {[$box yMin] - $margin}] [$box xMin] [expr {[$box yMax] + $margin}]]
        } else {
            lappend keep_outs [list [$box xMax] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $channel}] [expr {[$box yMax] + $margin}]]
        }
    }
}
foreach keep_out $keep_outs {
    take_box {*}$keep_out
}

proc in_keep_out {x y} {
    foreach keep_out $::keep_outs {
        lassign $keep_out xmin ymin xmax ymax
        if {$x >= $xmin && $x < $xmax && $y >= $ymin && $y < $ymax} {
            return 1
        }
    }
    return 0
}

# A centre in a keep-out moves to the nearest point inside the core and outside every
# keep-out, searched on square rings of growing size.
proc free_centre {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set step [dbu 0.54]
    for {set ring 0} {$ring < 80} {incr ring} {
        set best {}
        set best_distance {}
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set cx [expr {$x + $dx * $step}]
                set cy [expr {$y + $dy * $step}]
                if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
                    continue
                }
                if {[in_keep_out $cx $cy]} {
                    continue
                }
                set distance [expr {hypot($cx - $x, $cy - $y)}]
                if {$best_distance eq {} || $distance < $best_distance} {
                    set best [list $cx $cy]
                    set best_distance $distance
                }
            }
        }
        if {$best ne {}} {
            return $best
        }
    }
    flow_error "no free centre near ([microns $x], [microns $y])"
}

# Nearest free span of sites within the reach of the target in both axes
proc free_span {tx ty width reach} {
    set best {}
    set best_cost {}
    dict for {y segments} $::rows {
        if {abs($y - $ty) > $reach} {
            continue
        }
        set busy {}
        if {[dict exists $::taken $y]} {
            set busy [lsort -integer -index 0 [dict get $::taken $y]]
        }
        foreach segment $segments {
            lassign $segment row_min row_max orient
            set start $row_min
            foreach span [concat $busy [list [list $row_max $row_max]]] {
                lassign $span busy_min busy_max
                if {$busy_max <= $row_min} {
                    continue
                }
                set end [expr {min($busy_min, $row_max)}]
                set x [expr {max($start, min($end - $width, $tx - $width / 2))}]
                set x [expr {$row_min + (($x - $row_min) / $::site_width) * $::site_width}]
                if {$x < $start} {
                    incr x $::site_width
                }
                if {$x + $width <= $end && abs($x + $width / 2 - $tx) <= $reach} {
                    set cost [expr {abs($x + $width / 2 - $tx) + abs($y - $ty)}]
                    if {$best_cost eq {} || $cost < $best_cost} {
                        set best [list $x $y $orient]
                        set best_cost $cost
                    }
                }
                set start [expr {max($start, $busy_max)}]
            }
        }
    }
    return $best
}

# Each cell takes one free site to either side, so that the placer can pass a wire between
# clusters' cells.
proc place_cell {cell tx ty} {
    set width [[$cell getMaster] getWidth]
    set spot [free_span $tx $ty [expr {$width + 2 * $::site_width}] [dbu $::spare_reach_um]]
    if {$spot eq {}} {
        flow_error "no free span for [$cell getName] within $::spare_reach_um um of ([microns $tx], [microns $ty])"
    }
    lassign $spot x y orient
    dict lappend ::taken $y [list $x [expr {$x + $width + 2 * $::site_width}]]
    $cell setOrient $orient
    $cell setLocation [expr {$x + $::site_width}] $y
    $cell setPlacementStatus FIRM
}

# CLUSTER CENTRES
set core [$block getCoreArea]
set pitch_x [expr {[microns [$core dx]] / $spare_columns}]
set pitch_y [expr {[microns [$core dy]] / $spare_rows}]
set centres {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        lappend centres [list [expr {[$core xMin] + [dbu [expr {($column + 0.5) * $pitch_x}]]}] \
                              [expr {[$core yMin] + [dbu [expr {($row + 0.5) * $pitch_y}]]}]]
    }
}
foreach centre $spare_extra_centres {
    lassign $centre x y
    lappend centres [list [dbu $x] [dbu $y]]
}
flow_note "$spare_columns x $spare_rows grid clusters at [format %.2f $pitch_x] x [format %.2f $pitch_y] um and [llength $spare_extra_centres] extra"

# SPARE CELLS
# Every input but a flop's clock goes to a tie net of the cluster. The flops' clock pins
# join the clock net, so that the tree takes them as ordinary sinks.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        flow_error "net $name exists already"
    }
    return $net
}

proc new_cell {master name} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        flow_error "cannot make $name of $master"
    }
    return $cell
}

set clock [[$block findBTerm clk] getNet]
if {$clock eq "NULL"} {
    flow_error "port clk drives no net"
}
set spares {}
set report [open $dir/clusters.txt w]
puts $report [format "%-8s %9s %9s %9s %9s" cluster grid_x grid_y centre_x centre_y]
set cluster 0
foreach centre $centres {
    lassign $centre grid_x grid_y
    lassign [free_centre $grid_x $grid_y] x y
    puts $report [format "%-8s %9.3f %9.3f %9.3f %9.3f" c$cluster [microns $grid_x] [microns $grid_y] [microns $x] [microns $y]]
    set prefix spare_c$cluster
    set high [new_net ${prefix}_one_net]
    set low [new_net ${prefix}_zero_net]
    set tie_high [new_cell $spare_tie_high ${prefix}_tiehi]
    [$tie_high findITerm H] connect $high
    set tie_low [new_cell $spare_tie_low ${prefix}_tielo]
    [$tie_low findITerm L] connect $low
    set cells {}
    foreach {kind master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set cell [new_cell $master ${prefix}_$kind$index]
            lappend cells $cell
            set tie [expr {$kind in $spare_tied_high ? $high : $low}]
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $tie
                }
            }
        }
    }
    foreach cell [concat $cells [list $tie_high $tie_low]] {
        place_cell $cell $x $y
        lappend spares $cell
    }
    incr cluster
}
close $report
global_connect
foreach cell $spares {
    $cell setDoNotTouch 1
}

# CHECKS AND REPORTS
check_supplies 1
check_constraints
set kinds {}
foreach cell $spares {
    dict incr kinds [[$cell getMaster] getName]
}
set summary [open $dir/summary.txt w]
puts $summary "spare_clusters $cluster"
puts $summary "spare_cells [llength $spares]"
puts $summary "spare_area_um2 [format %.2f [cell_area $spares]]"
dict for {master count} $kinds {
    puts $summary "spare_cells_$master $count"
}
close $summary
flow_note "summary of the spare stage:\n[exec cat $dir/summary.txt]"
save_stage spares {odb def}
