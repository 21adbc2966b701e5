source flow/mrn/setup.tcl
set dir [stage_dir spares]
file mkdir $dir

# RELEASE 2.0
define_corners {*}$corners
read_db $::env(SPARES_BASE)
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set clock_tree_built 1
read_sdc_checked
source $rc_script
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.147
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.147
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/before.spef
foreach corner $corners {
    read_spef -corner $corner $dir/before.spef
}

# STATE BEFORE THE EDITS
# Every cell but the fill, with its master and place, and the pins of every net.
proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $state
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set cells_before [cell_state]
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# FREE-RUNNING CLOCK LEAVES
# Nets reached from the clock port through buffers and inverters alone, with the scan
# flops that they clock. Gated branches are left out, since a spare flop must see every
# edge, and so is a leaf that also drives a clock gate or a macro.
set leaf_sinks {}
set leaf_margin {}
set leaf_barred {}
set front [list [$block findNet clk]]
set seen {}
while {$front ne {}} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                set box [$inst getBBox]
                dict lappend leaf_sinks [$net getName] [list [$inst getName] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getName] ni $seen} {
                        lappend seen [[$out getNet] getName]
                        lappend next [$out getNet]
                    }
                }
            } else {
                lappend leaf_barred [$net getName]
            }
        }
    }
    set front $next
}
foreach name [lsort -unique $leaf_barred] {
    dict unset leaf_sinks $name
}
if {[dict size $leaf_sinks] == 0} {
    flow_error "no free-running clock leaf found from port clk"
}

# A spare flop's load makes its leaf's edge later: paths launched there lose setup and
# paths captured there lose hold, the scan enable's included. A leaf qualifies only with
# margins above the guards on all of them.
dict for {name sinks} $leaf_sinks {
    set margin 1e9
    foreach sink $sinks {
        set flop [lindex $sink 0]
        set margin [expr {min($margin, [get_property [get_pins $flop/QN] slack_max] - $spare_leaf_setup_guard)}]
        foreach pin {D SI SE} {
            set margin [expr {min($margin, [get_property [get_pins $flop/$pin] slack_min] - $spare_leaf_hold_guard)}]
        }
    }
    dict set leaf_margin $name $margin
}
set qualified 0
dict for {name margin} $leaf_margin {
    if {$margin >= 0} {
        incr qualified
    }
}
flow_note "[dict size $leaf_sinks] free-running clock leaves, $qualified with margins above the guards"

# Each cluster's flops take a leaf of their own: the unused qualified leaf nearest to the
# cluster by its nearest sink and, at half weight, its driver, within a reach of the
# centre. Where no qualified leaf is in reach, the one in reach with the largest margin;
# where no unused leaf is in reach, one that serves the fewest clusters, two at most.
# On the first run the nearest sink alone put eight spare flops on one leaf, whose launch
# came 20 ps late; with guards of 40 and 20 ps only 57 leaves qualified, and a cluster far
# from all of them had a clock slew of 145 ps at its flops.
set leaf_drivers {}
dict for {name sinks} $leaf_sinks {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            dict set leaf_drivers $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
set leaves_used {}
set leaf_nearest {}

proc nearest_leaf {x y} {
    set reach [dbu $::spare_leaf_reach_um]
    foreach shared {0 1 2} {
        set best {}
        set best_cost {}
        set fallback {}
        set fallback_margin {}
        dict for {name sinks} $::leaf_sinks {
            set uses [llength [lsearch -all -exact $::leaves_used $name]]
            if {$uses > $shared} {
                continue
            }
            set sink_distance {}
            foreach sink $sinks {
                lassign $sink flop sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$sink_distance eq {} || $distance < $sink_distance} {
                    set sink_distance $distance
                    dict set ::leaf_nearest $name [list $sx $sy]
                }
            }
            if {$sink_distance > $reach} {
                continue
            }
            set margin [dict get $::leaf_margin $name]
            if {$margin < 0} {
                if {$fallback_margin eq {} || $margin > $fallback_margin} {
                    set fallback $name
                    set fallback_margin $margin
                }
                continue
            }
            lassign [dict get $::leaf_drivers $name] dx dy
            set cost [expr {$sink_distance + 0.5 * (abs($dx - $x) + abs($dy - $y))}]
            if {$best_cost eq {} || $cost < $best_cost} {
                set best $name
                set best_cost $cost
            }
        }
        if {$best eq {} && $fallback ne {}} {
            flow_note "no qualified leaf near ([microns $x], [microns $y]): $fallback, [format %.1f $fallback_margin] ps under the guards"
            set best $fallback
        }
        if {$best ne {}} {
            if {$shared} {
                flow_note "no unused leaf near ([microns $x], [microns $y]): $best takes another cluster"
            }
            lappend ::leaves_used $best
            return [list [[ord::get_db_block] findNet $best] {*}[dict get $::leaf_nearest $best]]
        }
    }
    flow_error "no free-running clock leaf within $::spare_leaf_reach_um um of ([microns $x], [microns $y])"
}

# SITES
# Taken spans of each row: every cell but the fill, and the keep-outs. The fill is what
# spares may replace.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
set fillers {}

proc take_box {xmin ymin xmax ymax} {
    for {set y [expr {$ymin - $ymin % $::row_height}]} {$y < $ymax} {incr y $::row_height} {
        dict lappend ::taken $y [list $xmin $xmax]
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[is_filler $inst]} {
        for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
        }
    } else {
        take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# KEEP-OUTS
set keep_outs {}
set margin [dbu $spare_macro_margin_um]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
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
            return $keep_out
        }
    }
    return {}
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
                if {[in_keep_out $cx $cy] ne {}} {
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

# Nearest free span of sites in a row of fill, within the reach of the target in both axes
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
                set x [expr {$row_min + (($x - $row_min + $::site_width - 1) / $::site_width) * $::site_width}]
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

set fillers_removed {}
proc place_cell {cell tx ty} {
    set width [[$cell getMaster] getWidth]
    set spot [free_span $tx $ty $width [dbu $::spare_reach_um]]
    if {$spot eq {}} {
        flow_error "no free span for [$cell getName] within $::spare_reach_um um of ([microns $tx], [microns $ty])"
    }
    lassign $spot x y orient
    dict lappend ::taken $y [list $x [expr {$x + $width}]]
    set kept {}
    foreach filler [dict get $::fillers $y] {
        lassign $filler filler_min filler_max inst
        if {$filler_max > $x && $filler_min < $x + $width} {
            lappend ::fillers_removed [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set ::fillers $y $kept
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# CLUSTER CENTRES
set core [$block getCoreArea]
set centres {}
set columns [expr {round([microns [$core dx]] / $spare_pitch_x)}]
set grid_rows [expr {round([microns [$core dy]] / $spare_pitch_y)}]
set offset_x [expr {([microns [$core dx]] - ($columns - 1) * $spare_pitch_x) / 2.0}]
set offset_y [expr {([microns [$core dy]] - ($grid_rows - 1) * $spare_pitch_y) / 2.0}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {[$core xMin] + [dbu [expr {$offset_x + $column * $spare_pitch_x}]]}] \
                              [expr {[$core yMin] + [dbu [expr {$offset_y + $row * $spare_pitch_y}]]}]]
    }
}
foreach centre $spare_extra_centres {
    lassign $centre x y
    lappend centres [list [dbu $x] [dbu $y]]
}
flow_note "$columns x $grid_rows grid clusters and [llength $spare_extra_centres] extra"

global_route -start_incremental

# SPARE CELLS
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

set spares {}
set clock_nets {}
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
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] && $pin ne "CLK" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    $iterm connect $tie
                }
            }
        }
    }
    # The flops go from the centre toward the nearest sink of their leaf, at most the
    # flop offset away; the gates and ties as near the centre as sites allow.
    lassign [nearest_leaf $x $y] leaf sink_x sink_y
    lappend clock_nets [$leaf getName]
    set offset [dbu $spare_flop_offset_um]
    set distance [expr {hypot($sink_x - $x, $sink_y - $y)}]
    set step [expr {$distance > $offset ? $offset / $distance : 1.0}]
    set flop_x [expr {round($x + ($sink_x - $x) * $step)}]
    set flop_y [expr {round($y + ($sink_y - $y) * $step)}]
    lassign [free_centre $flop_x $flop_y] flop_x flop_y
    foreach cell [concat $cells [list $tie_high $tie_low]] {
        if {[$cell findITerm CLK] ne "NULL"} {
            place_cell $cell $flop_x $flop_y
            [$cell findITerm CLK] connect $leaf
        } else {
            place_cell $cell $x $y
        }
        lappend spares $cell
    }
    incr cluster
}
close $report
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach cell $spares {
    $cell setDoNotTouch 1
}

# NO CELL OF 2.0 CHANGED
proc check_unchanged {before when} {
    set after [cell_state]
    set changed 0
    dict for {name state} $before {
        if {![dict exists $after $name]} {
            flow_note "$when: $name removed"
            incr changed
        } elseif {[dict get $after $name] ne $state} {
            flow_note "$when: $name changed from $state to [dict get $after $name]"
            incr changed
        }
    }
    if {$changed} {
        flow_error "$when: $changed cells of the start database moved, changed or went"
    }
}
check_unchanged $cells_before placement

# ROUTING
# Only the new tie nets and the clock leaves that gained a spare flop are routed; the
# leaves lose their wires and are routed whole again. The router also moves neighbours
# where a new pin or wire takes their track: holding every other net left pins of new
# cells without access (DRT-0073), and holding all but those over new cells left 6
# violations after three calls, so the neighbours are free and the sign-off counts them.
set nets_rerouted {}
set nets_added 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name]} {
        incr nets_added
    } elseif {[dict get $nets_before $name] ne [net_pins $net]} {
        lappend nets_rerouted $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $dir/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
for {set call 2} {$call <= $droute_calls} {incr call} {
    tee -variable left {detailed_route -check_only}
    if {![regexp {Number of violations = (\d+)} $left -> count]} {
        flow_error "the router's check gave no count of violations"
    }
    if {$count == 0} {
        break
    }
    flow_note "detailed route call $call: $count violations left"
    detailed_route -output_drc $dir/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
}
tee -variable check {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check -> violations]} {
    flow_error "the router's check gave no count of violations"
}
check_unchanged $cells_before routing

# REPORTS
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/after.spef
foreach corner $corners {
    read_spef -corner $corner $dir/after.spef
}
report_stage spares

set kinds {}
foreach cell $spares {
    dict incr kinds [[$cell getMaster] getName]
}
set summary [open $dir/summary.txt a]
puts $summary "spare_clusters $cluster"
puts $summary "spare_cells [llength $spares]"
dict for {master count} $kinds {
    puts $summary "spare_cells_$master $count"
}
puts $summary "fillers_removed [llength $fillers_removed]"
puts $summary "nets_added $nets_added"
puts $summary "nets_rerouted [llength $nets_rerouted]"
puts $summary "clock_nets_touched [llength [lsort -unique $clock_nets]]"
puts $summary "router_violations $violations"
close $summary
set touched [open $dir/nets_rerouted.txt w]
puts $touched [join [lsort $nets_rerouted] \n]
close $touched
flow_note "summary of the spare stage:\n[exec cat $dir/summary.txt]"
save_stage spares {def verilog odb}
