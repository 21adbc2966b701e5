source flow/mrn/setup.tcl
set dir [stage_dir edit]
file mkdir $dir

# RELEASE 3.0
# The edit changes connections alone, so it needs the cells' functions but no parasitics.
define_corners {*}$corners
read_db $::env(INTERLEAVE_BASE)
foreach corner $corners {
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}
set block [ord::get_db_block]

# QUERIES
proc the_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_error "no instance $name"
    }
    return $inst
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    flow_error "[$inst getName] drives nothing"
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A buffer, hold cell or inverter passes one fold bit on; any other cell ends the walk.
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# LOGIC VALUES
# A net's value from the Liberty functions of the cells ahead of it, for given input
# ports (a dict from net name to 0 or 1; others read 0). The fold reaches no register.
array set cell_functions {}
proc cell_function {master pin} {
    if {![info exists ::cell_functions($master/$pin)]} {
        set port [lindex [get_lib_pins */$master/$pin] 0]
        set ::cell_functions($master/$pin) [get_property $port function]
    }
    return $::cell_functions($master/$pin)
}

proc value_of {net state} {
    set name [$net getName]
    if {[dict exists $state $name]} {
        return [dict get $state $name]
    }
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
        return 0
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        flow_error "the cone of [$net getName] reaches register [$inst getName]"
    }
    set function [cell_function $master [[$iterm getMTerm] getName]]
    if {$function eq ""} {
        flow_error "$master has no function on [[$iterm getMTerm] getName]"
    }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set pin [[$input getMTerm] getName]
        if {[regexp "\\m$pin\\M" $function]} {
            regsub -all "\\m$pin\\M" $function [value_of [$input getNet] $state] function
        }
    }
    return [expr [string map {* && + || ' ""} $function]]
}

# FOLD BITS
# Bit b of slot s's fold is the XOR of PC bits b+2, b+14 and, below bit 6, b+26. A net
# carries the bit in true polarity when it is 0 with every PC bit at 0 and follows each
# single PC bit exactly as the fold does.
proc pc_net {slot bit} {
    set term [[ord::get_db_block] findBTerm "rn_pc\[[expr {$slot * 32 + $bit}]\]"]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        flow_error "rn_pc of slot $slot bit $bit has no net"
    }
    return [[$term getNet] getName]
}

proc fold_inputs {bit} {
    set inputs [list [expr {$bit + 2}] [expr {$bit + 14}]]
    if {$bit < 6} {
        lappend inputs [expr {$bit + 26}]
    }
    return $inputs
}

proc carries {net slot bit} {
    if {[value_of $net {}] != 0} {
        return 0
    }
    set inputs [fold_inputs $bit]
    for {set pc 2} {$pc < 32} {incr pc} {
        if {[value_of $net [dict create [pc_net $slot $pc] 1]] != ($pc in $inputs)} {
            return 0
        }
    }
    return 1
}

proc index_register {slot bit} {
    return [the_inst "u_predict.u_lanes.index\\\[[expr {$slot * 12 + $bit}]\\\]\$_DFF_P_"]
}

# The nets from the fold's gate down to the index register's D pin, through repeaters,
# nearest the gate first.
proc fold_chain {slot bit} {
    set net [[[index_register $slot $bit] findITerm D] getNet]
    set chain [list $net]
    while 1 {
        set iterm [driver_iterm $net]
        if {$iterm eq "NULL"} {
            flow_error "index bit $bit of slot $slot has an undriven net [$net getName]"
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        set chain [linsert $chain 0 $net]
    }
    return $chain
}

# Loads of a net that are not repeaters, through any repeaters below it
proc end_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend loads {*}[end_loads [[output_iterm $inst] getNet]]
        } else {
            lappend loads [pin_name $iterm]
        }
    }
    return $loads
}

# The fold net of a bit is the first net of its chain that carries the bit in true
# polarity. Every load of the bit must hang below it: for bits 11:9 the index register
# and the bank decode, for bits 2:0 the index register alone.
proc fold_net {slot bit} {
    set chain [fold_chain $slot $bit]
    foreach net $chain {
        if {[carries $net $slot $bit]} {
            set root [lindex $chain 0]
            set above [lsort [end_loads $root]]
            set below [lsort [end_loads $net]]
            if {$above ne $below} {
                flow_error "fold bit $bit of slot $slot: [$net getName] leaves loads above it ([llength $above] loads from [$root getName], [llength $below] below)"
            }
            set register_pin [pin_name [[index_register $slot $bit] findITerm D]]
            if {$bit < 9 && $below ne [list $register_pin]} {
                flow_error "fold bit $bit of slot $slot feeds more than its index register: $below"
            }
            if {$bit >= 9 && $register_pin ni $below} {
                flow_error "fold bit $bit of slot $slot does not reach its index register"
            }
            return $net
        }
        flow_note "fold bit $bit of slot $slot: [$net getName] does not carry the bit in true polarity, passed over"
    }
    flow_error "no net from the fold to index bit $bit of slot $slot carries the bit in true polarity"
}

# STATE BEFORE
proc cell_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [pin_name $iterm]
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

proc output_spare_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    flow_error "[$inst getName] has no output"
}

# PLAN
# Index bits 11:9 take the fold's bits 2:0 and bits 2:0 take its bits 11:9. In each slot
# the fold nets of each pair swap their drivers, so every load stays on its net.
set pairs {{11 2} {10 1} {9 0}}
set plan {}
set used {}
for {set slot 0} {$slot < 8} {incr slot} {
    foreach pair $pairs {
        lassign $pair high low
        set high_net [fold_net $slot $high]
        set low_net [fold_net $slot $low]
        lappend plan [list $slot $high $low $high_net [driver_iterm $high_net] $low_net [driver_iterm $low_net]]
    }
}

# SPARES
# A spare is told by its connections: every input on a net that a tie cell drives, and
# every output open.
proc is_spare {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            if {$net eq "NULL" || [driver_iterm $net] eq "NULL" || ![string match TIE* [[[[driver_iterm $net] getInst] getMaster] getName]]} {
                return 0
            }
            incr inputs
        }
    }
    return [expr {$inputs > 0}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set spare_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^BUFx(2|4|4f)_} [[$inst getMaster] getName]] && [is_spare $inst]} {
        lappend spare_buffers $inst
    }
}
flow_note "[llength $spare_buffers] spare buffers found by their connections"

# DRIVE OF THE BANK DECODE
# The fold's bits 2:0 come from weak cells. A full adder's sum output took 745 ps at SS
# into the 110 um net from the PC pins to slot 1's decode in the first trial, and an
# INVx1 gave 0.356 ns of slew over 92 um in the second, where sign-off allows 0.32 ns.
# A decode net that a sum output would drive over more than 20 um, or an INVx1 over more
# than 60 um, takes a spare buffer. The adders take the free buffers nearest to them
# first. For an inverter the distance to the buffer counts twice and the distance on from
# the buffer to the net's farthest load once, so that it takes a buffer near itself that
# leads toward the loads. Each round joins the best pair of net and buffer first.
proc farthest_load {net from} {
    set far 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set far [expr {max($far, [distance $from [$iterm getInst]])}]
        }
    }
    return $far
}

set micron [$block getDbUnitsPerMicron]
set buffered {}
set ties {}
foreach {pattern reach along} [list FA* [expr {20 * $micron}] 0 INVx1_* [expr {60 * $micron}] 1] {
    set wanting {}
    foreach item $plan {
        lassign $item slot high low high_net high_driver low_net low_driver
        set source [$low_driver getInst]
        if {[string match $pattern [[$source getMaster] getName]] && [farthest_load $high_net $source] > $reach} {
            lappend wanting $item
        }
    }
    while {$wanting ne {}} {
        set best {}
        foreach item $wanting {
            set source [[lindex $item 6] getInst]
            foreach spare $spare_buffers {
                set gap [distance $source $spare]
                if {$along} {
                    set gap [expr {2 * $gap + [farthest_load [lindex $item 3] $spare]}]
                }
                if {$best eq {} || $gap < [lindex $best 2]} {
                    set best [list $item $spare $gap]
                }
            }
        }
        if {$best eq {}} {
            flow_error "no spare buffer left for [llength $wanting] decode nets"
        }
        lassign $best item spare gap
        dict set buffered [[lindex $item 3] getName] $spare
        set wanting [lsearch -all -inline -not -exact $wanting $item]
        set spare_buffers [lsearch -all -inline -not -exact $spare_buffers $spare]
    }
}

# The check that follows the edit must fail on the nets as they are, so that it is seen
# to tell the two bits of a pair apart.
foreach item $plan {
    lassign $item slot high low high_net high_driver low_net low_driver
    if {[carries $high_net $slot $low] || [carries $low_net $slot $high]} {
        flow_error "slot $slot: [$high_net getName] or [$low_net getName] carries the other bit of its pair before the edit"
    }
}
flow_note "before the edit no fold net carries the other bit of its pair, in [llength $plan] pairs"

# EDITS
set table [open $dir/plan.txt w]
puts $table [format "%-4s %-6s %-14s %-28s %-28s %-12s %s" slot index net "driver before" "driver after" loads "fold bit now"]
foreach item $plan {
    lassign $item slot high low high_net high_driver low_net low_driver
    set high_pin [pin_name $high_driver]
    set low_pin [pin_name $low_driver]
    set high_loads [llength [end_loads $high_net]]
    set low_loads [llength [end_loads $low_net]]
    $high_driver disconnect
    $low_driver disconnect
    $high_driver connect $low_net
    if {[dict exists $buffered [$high_net getName]]} {
        set spare [dict get $buffered [$high_net getName]]
        set input [$spare findITerm A]
        set tie [$input getNet]
        dict set ties [$spare getName] [$tie getName]
        $spare setDoNotTouch 0
        $input disconnect
        set fold [odb::dbNet_create $block "bank_fold_${slot}_${low}_net"]
        if {$fold eq "NULL"} {
            flow_error "net bank_fold_${slot}_${low}_net exists already"
        }
        $low_driver connect $fold
        $input connect $fold
        [output_spare_iterm $spare] connect $high_net
        lappend used [list $spare "buffer of fold bit $low of slot $slot to the bank decode"]
        puts $table [format "%-4s %-6s %-14s %-28s %-28s %-12s %s" $slot $high [$high_net getName] $high_pin [$spare getName]/Y $high_loads "f\[$low\]"]
        puts $table [format "%-4s %-6s %-14s %-28s %-28s %-12s %s" $slot - [$fold getName] - $low_pin 1 "f\[$low\]"]
        puts $table [format "%-4s %-6s %-14s %-28s %-28s %-12s %s" $slot - [$tie getName] "tie" "tie" "-1 pin" "[$spare getName]/A leaves it"]
    } else {
        $low_driver connect $high_net
        puts $table [format "%-4s %-6s %-14s %-28s %-28s %-12s %s" $slot $high [$high_net getName] $high_pin $low_pin $high_loads "f\[$low\]"]
    }
    puts $table [format "%-4s %-6s %-14s %-28s %-28s %-12s %s" $slot $low [$low_net getName] $low_pin $high_pin $low_loads "f\[$high\]"]
}
close $table

# CHECK OF THE FUNCTION
# Each swapped net now carries the other bit of its pair in true polarity.
foreach item $plan {
    lassign $item slot high low high_net high_driver low_net low_driver
    if {![carries $high_net $slot $low]} {
        flow_error "[$high_net getName] does not carry fold bit $low of slot $slot after the edit"
    }
    if {![carries $low_net $slot $high]} {
        flow_error "[$low_net getName] does not carry fold bit $high of slot $slot after the edit"
    }
}
flow_note "every swapped net carries its new fold bit in true polarity in all eight slots"

proc check_unchanged {before when} {
    set after [cell_state]
    if {[dict size $after] != [dict size $before]} {
        flow_error "$when: [dict size $before] cells before, [dict size $after] after"
    }
    dict for {name state} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $state} {
            flow_error "$when: $name moved, changed or went"
        }
    }
}
check_unchanged $cells_before edit

# NETS TO ROUTE
# Every net whose pins changed, which must be the plan's nets and no other.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        lappend touched $name
    }
}
set planned [concat {*}[lmap item $plan {list [[lindex $item 3] getName] [[lindex $item 5] getName]}]]
foreach item $used {
    set spare [lindex $item 0]
    lappend planned [[[$spare findITerm A] getNet] getName]
}
foreach {name spare} $buffered {
    lappend planned [dict get $ties [$spare getName]]
}
set planned [lsort -unique $planned]
if {[lsort $touched] ne $planned} {
    flow_error "the edit changed [llength $touched] nets where the plan has [llength $planned]"
}
set routed [open $dir/nets_routed.txt w]
puts $routed [join [lsort $touched] \n]
close $routed
set list [open $dir/spares_used.txt w]
foreach item $used {
    lassign $item inst function
    puts $list [format "%-24s %-22s %s" [$inst getName] [[$inst getMaster] getName] $function]
}
close $list
set summary [open $dir/summary.txt w]
puts $summary "spares_used [llength $used]"
puts $summary "nets_to_route [llength $touched]"
close $summary
flow_note "summary of the edit:\n[exec cat $dir/summary.txt]"
save_stage edit {def verilog odb}
