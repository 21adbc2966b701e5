source flow/mrn/setup.tcl
load_design stitch
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        flow_error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

proc new_buffer {name x y} {
    set master [[ord::get_db] findMaster $::buffer_cell]
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A spare flop has its D on a tie net and a QN that drives nothing. A flop of the design
# whose D synthesis tied keeps its load, its placeholder scan path, and its chain.
proc tied_flop {inst} {
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 0} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    foreach pattern $::scan_skip_tie_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# CHAINS BY LOCATION
# The scan flops are cut into vertical stripes of equal count, one chain each, and every
# chain runs north to south, from its scan input on the north edge to its output on the
# south edge.
set flops {}
set skipped 0
foreach inst [insts_by_master SDFH*] {
    if {$scan_skip_tie_cells ne {} && [tied_flop $inst]} {
        incr skipped
        continue
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
}
if {$skipped} {
    flow_note "$skipped flops with a tied D left off the chains"
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    flow_error "$count scan flops for $scan_chains chains"
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend chains [lsort -integer -decreasing -index 2 [lrange $flops $first $last]]
}

# STITCH
set chain 0
foreach members $chains {
    set previous [port_net scan_in\[$chain\]]
    foreach member $members {
        set flop [lindex $member 0]
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }

    # The scan output port was driven by a constant, which a buffer from the last flop
    # replaces.
    set out [port_net scan_out\[$chain\]]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            set unused 1
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set unused 0
                }
            }
            if {$unused} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set term [$block findBTerm scan_out\[$chain\]]
    set pin_box [$term getBBox]
    lassign [centre [lindex [lindex $members end] 0]] x y
    set buffer [new_buffer scan_out_buffer_$chain $x $y]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out
    incr chain
}

# SCAN ENABLE TREE
# Each chain has a root buffer at its centre, and every run of flops along the chain a
# leaf buffer at theirs, so that no net carries more than the set fanout.
set scan_enable [port_net scan_en]
set chain 0
foreach members $chains {
    set leaves {}
    for {set start 0} {$start < [llength $members]} {incr start $scan_enable_fanout} {
        set group [lrange $members $start [expr {$start + $scan_enable_fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $group {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set leaf [new_buffer scan_enable_leaf_${chain}_[llength $leaves] $x $y]
        set net [odb::dbNet_create $block scan_enable_${chain}_[llength $leaves]]
        [$leaf findITerm Y] connect $net
        foreach member $group {
            [[lindex $member 0] findITerm SE] connect $net
        }
        lappend leaves [list $leaf $x $y]
    }
    set sum_x 0
    set sum_y 0
    foreach leaf $leaves {
        incr sum_x [lindex $leaf 1]
        incr sum_y [lindex $leaf 2]
    }
    set root [new_buffer scan_enable_root_$chain [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
    set net [odb::dbNet_create $block scan_enable_$chain]
    [$root findITerm A] connect $scan_enable
    [$root findITerm Y] connect $net
    foreach leaf $leaves {
        [[lindex $leaf 0] findITerm A] connect $net
    }
    incr chain
}

# CHECK
set lengths {}
foreach members $chains {
    lappend lengths [llength $members]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
flow_note "$scan_chains chains of $shortest to $longest flops"
if {$longest > 1.1 * $shortest} {
    flow_error "scan chains differ by more than 10%"
}
foreach inst [insts_by_master SDFH*] {
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            flow_error "[$inst getName]/$pin is unconnected"
        }
    }
}

global_connect
detailed_placement
estimate_parasitics -placement
report_stage stitch
save_stage stitch {odb def}
