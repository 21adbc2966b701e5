# PLANNED NETS OF THE 950 MHZ GRADE
# Two port nets whose paths lose the whole 124 ps of the shorter period are built by plan
# on the placed design, and kept from later repair (set_dont_touch):
# - rst_n to cfg_req_ready, the block's one combinational path from a pin to a pin (west
#   edge to north edge, about 130 um), which has 1,052 - 35 - 420 - 470 = 127 ps less
#   the clock derate on the budgets' reference: an SLVT buffer of its own at the rst_n pin
#   drives one wire on the upper layers to the gate at the cfg_req_ready pin, and gate and
#   port buffer are SLVT. The reset tree keeps its own input buffer.
# - rn_flush, which gates the P0 slots, the P4 output valids and the ring writes in the
#   cycle that it arrives, and starts the verify flush: the buffers and inverters that
#   placement left on it are replaced by an SLVT buffer at the pin and one SLVT driver
#   for each group of sinks, placed at the group's centre.
source flow/mrn/setup.tcl
load_design plan
estimate_parasitics -placement

set block [ord::get_db_block]
set dir [stage_dir plan]
file mkdir $dir
set record [open $dir/planned_nets.txt w]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        flow_error "no cell $name"
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match INV* [[$inst getMaster] getName]]
}

# Place an instance at the legal row site nearest to (x, y) in microns; detailed
# placement settles overlaps afterwards.
proc put {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {max([microns [$core xMin]], min($x, [microns [$core xMax]] - 2.0))}]
    set y [expr {max([microns [$core yMin]], min($y, [microns [$core yMax]] - 0.3))}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

proc pin_location {bterm} {
    set box [$bterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A new net's name is never an instance's: the sign-off's netlist reader refuses a
# cell and a signal of one name.
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        flow_error "net $name exists already"
    }
    return $net
}

# FEEDTHROUGH: RST_N TO CFG_REQ_READY
set ready_port [$block findBTerm cfg_req_ready]
set reset_port [$block findBTerm rst_n]
set reset_net [$reset_port getNet]
set port_driver [driver_of [$ready_port getNet]]
if {$port_driver eq "NULL" || ![is_repeater [$port_driver getInst]]} {
    flow_error "cfg_req_ready is not driven by its port buffer"
}
set ready_buffer [$port_driver getInst]
set gate_output [driver_of [[input_iterm $ready_buffer] getNet]]
set gate [$gate_output getInst]
if {![string match AND2* [[$gate getMaster] getName]]} {
    flow_error "cfg_req_ready's buffer is driven by [[$gate getMaster] getName], not the AND of its register with rst_n"
}
# The gate's input that rst_n reaches through repeaters alone, and their inversions.
set reset_pin NULL
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $reset_net} {
        set from [driver_of $net]
        if {$from eq "NULL" || ![is_repeater [$from getInst]]} {
            break
        }
        incr inversions [is_inverter [$from getInst]]
        set net [[input_iterm [$from getInst]] getNet]
    }
    if {$net eq $reset_net} {
        if {$reset_pin ne "NULL"} {
            flow_error "rst_n reaches both inputs of [$gate getName]"
        }
        set reset_pin $iterm
        set reset_inversions $inversions
    }
}
if {$reset_pin eq "NULL"} {
    flow_error "rst_n reaches no input of [$gate getName] through repeaters alone"
}
# The AND of ready with rst_n becomes a NOR of their complements: an inverter at the rst_n
# pin is one stage where a buffer is two, and NOR2 is one where AND2 is two. The ready
# side takes the complement that its register's QN or an inverter already gives, or a new
# inverter off the critical path.
set ready_pin NULL
foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $reset_pin} {
        set ready_pin $iterm
    }
}
set ready_side [$ready_pin getNet]
set ready_from [driver_of $ready_side]
if {$ready_from ne "NULL" && [is_inverter [$ready_from getInst]]} {
    set ready_complement [[input_iterm [$ready_from getInst]] getNet]
    set ready_note "the complement from [[$ready_from getInst] getName]'s input"
} else {
    set inverter [odb::dbInst_create $block [master INVx2_ASAP7_75t_L] cfg_req_ready_inverse]
    set ready_complement [new_net cfg_req_ready_inverse_net]
    [input_iterm $inverter] connect $ready_side
    [output_iterm $inverter] connect $ready_complement
    lassign [[$ready_from getInst] getLocation] x y
    put $inverter [microns $x] [microns $y]
    set ready_note "a new inverter"
}
if {$reset_inversions % 2} {
    set feed_master [master BUFx12f_ASAP7_75t_SL]
} else {
    set feed_master [master INVx13_ASAP7_75t_SL]
}
set feed [odb::dbInst_create $block $feed_master rst_n_feed]
set feed_net [new_net rst_n_feed_net]
[input_iterm $feed] connect $reset_net
[output_iterm $feed] connect $feed_net
set gate_net [$gate_output getNet]
set old_chain [$reset_pin getNet]
set old_gate [$gate getName]
odb::dbInst_destroy $gate
set nor [odb::dbInst_create $block [master NOR2x2_ASAP7_75t_SL] cfg_req_ready_gate]
[$nor findITerm A] connect $feed_net
[$nor findITerm B] connect $ready_complement
[$nor findITerm Y] connect $gate_net
# Repeaters of the old chain that now drive nothing go, back towards the pin; so does the
# ready side's old net if nothing else reads it.
set dropped 0
while {$old_chain ne $reset_net && [llength [$old_chain getITerms]] == 1} {
    set from [[driver_of $old_chain] getInst]
    set next [[input_iterm $from] getNet]
    odb::dbInst_destroy $from
    odb::dbNet_destroy $old_chain
    incr dropped
    set old_chain $next
}
if {[llength [$ready_side getITerms]] == 1 && [$ready_from isOutputSignal]} {
    odb::dbInst_destroy [$ready_from getInst]
    odb::dbNet_destroy $ready_side
    incr dropped
}
lassign [pin_location $reset_port] reset_x reset_y
lassign [pin_location $ready_port] ready_x ready_y
put $feed [expr {$reset_x + 1.0}] $reset_y
# The port keeps its buffer, an SLVT one at the pin, with the gate beside it.
$ready_buffer swapMaster [master BUFx4f_ASAP7_75t_SL]
put $ready_buffer $ready_x [expr {$ready_y - 1.0}]
put $nor [expr {$ready_x - 1.0}] [expr {$ready_y - 1.0}]
set_net_routing -layers M6-M7 [get_nets rst_n_feed_net]
foreach inst [list $feed $nor $ready_buffer] {
    $inst setDoNotTouch 1
}
foreach net [list $feed_net $gate_net [$ready_port getNet]] {
    $net setDoNotTouch 1
}
puts $record "feedthrough rst_n -> cfg_req_ready"
puts $record "  [$feed getName] [$feed_master getName] at the rst_n pin ([format %.1f $reset_x], [format %.1f $reset_y]) um, in place of $reset_inversions inversions; $dropped repeaters without loads removed"
puts $record "  cfg_req_ready_gate NOR2x2_ASAP7_75t_SL in place of $old_gate, with [$ready_buffer getName] BUFx4f_ASAP7_75t_SL, at the cfg_req_ready pin ([format %.1f $ready_x], [format %.1f $ready_y]) um; ready side: $ready_note"
puts $record "  net rst_n_feed_net on M6-M7, [format %.1f [expr {abs($ready_x - $reset_x) + abs($ready_y - $reset_y)}]] um between the pins"

# PLANNED TREE: RN_FLUSH
# Every sink that rn_flush reaches through repeaters, with its parity.
set flush_port [$block findBTerm rn_flush]
set flush_net [$flush_port getNet]
set sinks {}
set repeaters {}
set queue [list [list $flush_net 0]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst] && ![$inst isDoNotTouch]} {
            lappend repeaters $inst
            lappend queue [list [[output_iterm $inst] getNet] [expr {($parity + [is_inverter $inst]) % 2}]]
        } else {
            lappend sinks [list $iterm $parity]
        }
    }
}
set old_nets {}
foreach inst $repeaters {
    lappend old_nets [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst
}
# The pin's buffer, then one driver per group: sinks are grouped by parity and by a grid
# of cells flush_group_um wide, so that each group is one local net.
lassign [pin_location $flush_port] flush_x flush_y
set root [odb::dbInst_create $block [master BUFx12f_ASAP7_75t_SL] rn_flush_root]
set root_net [new_net rn_flush_root_net]
[input_iterm $root] connect $flush_net
[output_iterm $root] connect $root_net
put $root [expr {$flush_x + 1.0}] $flush_y
$root setDoNotTouch 1
array unset groups
foreach sink $sinks {
    lassign $sink iterm parity
    lassign [[$iterm getInst] getLocation] x y
    set key "$parity,[expr {int([microns $x] / $flush_group_um)}],[expr {int([microns $y] / $flush_group_um)}]"
    lappend groups($key) [list $iterm [microns $x] [microns $y]]
}
puts $record "planned tree rn_flush: [llength $repeaters] repeaters of placement removed, [llength $sinks] sinks in [array size groups] groups"
set index 0
foreach key [lsort [array names groups]] {
    set parity [lindex [split $key ,] 0]
    set members $groups($key)
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    if {$parity} {
        set group_master [master INVx4_ASAP7_75t_SL]
    } else {
        set group_master [master BUFx4f_ASAP7_75t_SL]
    }
    set driver [odb::dbInst_create $block $group_master rn_flush_group$index]
    set net [new_net rn_flush_group${index}_net]
    [input_iterm $driver] connect $root_net
    [output_iterm $driver] connect $net
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
    }
    put $driver $x $y
    $driver setDoNotTouch 1
    puts $record "  rn_flush_group$index [$group_master getName] at ([format %.1f $x], [format %.1f $y]) um, [llength $members] sinks, parity $parity"
    incr index
}
$root_net setDoNotTouch 1
foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } else {
        flow_error "[$net getName] still has pins after the tree was rebuilt"
    }
}
close $record
flow_note "planned nets:\n[exec cat $dir/planned_nets.txt]"

# LEGAL PLACEMENT
detailed_placement
check_placement
check_supplies
estimate_parasitics -placement

# CHECKS AND REPORTS
report_checks -through [get_pins rst_n_feed/*] -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1 > $dir/feedthrough_path.txt
report_checks -from [get_ports rn_flush] -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $dir/flush_paths.txt
report_stage plan
save_stage plan {odb def verilog}
