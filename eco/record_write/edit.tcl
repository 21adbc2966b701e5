source flow/mrn/setup.tcl
load_design record
set dir [stage_dir record]
file mkdir $dir
set block [ord::get_db_block]

# QUERIES
# A register by its RTL name, whatever suffix synthesis gave it after the dollar sign. The
# database keeps the escapes of the netlist's names, which the index drops.
set registers_by_name {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set dollar [string first \$ $name]
    if {$dollar > 0} {
        dict lappend registers_by_name [string range $name 0 [expr {$dollar - 1}]] $inst
    }
}

proc register_named {name} {
    set found {}
    if {[dict exists $::registers_by_name $name]} {
        set found [dict get $::registers_by_name $name]
    }
    if {[llength $found] != 1} {
        flow_error "[llength $found] registers named $name, not one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        flow_error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {point inst} {
    lassign $point x0 y0
    lassign [centre $inst] x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# LOGIC VALUES
# A net's value from the Liberty functions of the cells ahead of it, for given register
# contents and input ports (a dict from register instance or net name to 0 or 1; others
# read 0). A register's QN gives the complement of its content.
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
    set pin [[$iterm getMTerm] getName]
    if {[is_register $inst]} {
        set stored [expr {[dict exists $state [$inst getName]] ? [dict get $state [$inst getName]] : 0}]
        return [expr {$pin eq "QN" ? !$stored : $stored}]
    }
    if {[[$inst getMaster] isBlock]} {
        flow_error "the cone of $name reaches macro [$inst getName]"
    }
    set function [cell_function $master $pin]
    if {$function eq ""} {
        flow_error "$master has no function on $pin"
    }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
            continue
        }
        set input_pin [[$input getMTerm] getName]
        if {[regexp "\\m$input_pin\\M" $function]} {
            regsub -all "\\m$input_pin\\M" $function [value_of [$input getNet] $state] function
        }
    }
    return [expr [string map {* && + || ' ""} $function]]
}

# Nets that a net reaches through buffers and inverters, the net itself first
proc repeater_tree {net} {
    set tree [list $net]
    set front [list $net]
    while {$front ne {}} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![is_repeater $inst]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $tree} {
                        lappend tree [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $tree
}

# REGISTERS
set bist_active [register_named u_bist.bist_active]
set flush_register [register_named u_predict.u_lanes.flush]
proc select_register {name bit} {
    return [register_named "u_predict.u_select.$name\[$bit\]"]
}
for {set lane 0} {$lane < 4} {incr lane} {
    set p3_valid($lane) [[select_register p3_valid $lane] getName]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set record_lane($bit) [[select_register record_lane $bit] getName]
}

# The registered flush takes rn_flush in a cycle out of reset.
set flush_next [pin_net $flush_register D]
foreach {flushed reset_port expected} {1 1 1 1 0 0 0 1 0} {
    if {[value_of $flush_next [dict create rn_flush $flushed rst_n $reset_port]] != $expected} {
        flow_error "[$flush_register getName] does not take rn_flush and reset (rn_flush $flushed, rst_n $reset_port)"
    }
}

# RECORD BANKS
# Bank b of the record is the 32x46 macro under u_train.u_bank_b.
set banks {}
foreach inst [insts_by_master fakeregfile_32x46] {
    if {[regexp {^u_train\.u_bank_(\d+)\.} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3}} {
    flow_error "record banks found: [dict keys $banks], not 0 to 3"
}

# State of one write: lane of bank b valid in P3, out of reset, no flush, no BIST
proc write_state {bank lane args} {
    set state [dict create rst_n 1 $::p3_valid($lane) 1 $::record_lane([expr {$bank * 4 + $lane}]) 1]
    foreach {key value} $args {
        dict set state $key $value
    }
    return $state
}

# COLLAR MUXES
# From the write-enable pin back through the hold cells to the collar mux. Its functional
# input is the one input net that the pin follows while BIST is idle and ignores while it
# is active.
proc functional_input {macro} {
    set pin_net [pin_net $macro wen_in]
    set mux [[driver_iterm $pin_net] getInst]
    while {[is_repeater $mux]} {
        set mux [[driver_iterm [pin_net $mux A]] getInst]
    }
    set found {}
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set idle_0 [value_of $pin_net [dict create [$::bist_active getName] 0 [$net getName] 0]]
        set idle_1 [value_of $pin_net [dict create [$::bist_active getName] 0 [$net getName] 1]]
        set busy_0 [value_of $pin_net [dict create [$::bist_active getName] 1 [$net getName] 0]]
        set busy_1 [value_of $pin_net [dict create [$::bist_active getName] 1 [$net getName] 1]]
        if {$idle_0 == 0 && $idle_1 == 1 && $busy_0 == $busy_1} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        flow_error "[$mux getName] ahead of [$macro getName]/wen_in has [llength $found] functional inputs, not one"
    }
    return [list $mux [lindex $found 0] $pin_net]
}

dict for {bank macro} $banks {
    lassign [functional_input $macro] mux input pin_net
    set enable [$input getNet]
    set collar($bank) [list $mux $input $enable $pin_net]
    flow_note "record bank $bank: [$macro getName]/wen_in from [pin_name $input], functional enable [$enable getName]"
}

# Each functional enable is the record write of its own bank's lanes, and none ignores the
# flush or reset yet: the check after the edit must fail on the nets as they are.
dict for {bank macro} $banks {
    lassign $collar($bank) mux input enable pin_net
    if {[value_of $enable [dict create rst_n 1]] != 0} {
        flow_error "[$enable getName] is 1 with no lane valid"
    }
    for {set lane 0} {$lane < 4} {incr lane} {
        if {[value_of $enable [write_state $bank $lane]] != 1} {
            flow_error "[$enable getName] is not the write of lane $lane into record bank $bank"
        }
        if {[value_of $enable [write_state $bank $lane $p3_valid($lane) 0]] != 0} {
            flow_error "[$enable getName] writes record bank $bank without lane $lane valid in P3"
        }
        foreach other {0 1 2 3} {
            if {$other != $bank && [value_of [lindex $collar($other) 2] [write_state $bank $lane]] != 0} {
                flow_error "a write of record bank $bank enables bank $other"
            }
        }
        if {[value_of $pin_net [write_state $bank $lane [$flush_register getName] 1]] != 1 ||
            [value_of $pin_net [write_state $bank $lane rst_n 0]] != 1} {
            flow_error "record bank $bank already drops the write under a flush or reset"
        }
    }
}
flow_note "the four functional record enables write under a flush and in reset before the edit"

# FLUSH AND RESET TAPS
# Nets of the flush register's tree and of the rst_n tree, through buffers and inverters,
# that carry the flush's complement and rst_n in true polarity: value is what such a net
# carries with its register or port at 1.
proc polar_nets {root key value} {
    set found {}
    foreach net [repeater_tree $root] {
        set low [value_of $net [dict create rst_n 1 $key 0]]
        set high [value_of $net [dict create rst_n 1 $key 1]]
        if {$low == $high} {
            flow_error "[$net getName] does not follow $key"
        }
        if {$high == $value} {
            lappend found $net
        }
    }
    return $found
}

set flush_n_nets [polar_nets [pin_net $flush_register QN] [$flush_register getName] 0]
set reset_net [$block findNet rst_n]
if {$reset_net eq "NULL"} {
    flow_error "no net rst_n"
}
set reset_nets [polar_nets $reset_net rst_n 1]
if {$flush_n_nets eq {} || $reset_nets eq {}} {
    flow_error "[llength $flush_n_nets] complement nets of the flush, [llength $reset_nets] true nets of rst_n"
}
flow_note "[llength $flush_n_nets] nets carry the flush's complement and [llength $reset_nets] carry rst_n"

proc nearest_net {nets point} {
    set best {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set gap [distance $point [$iterm getInst]]
            if {$best eq {} || $gap < [lindex $best 1]} {
                set best [list $net $gap]
            }
        }
    }
    return $best
}

# SPARES
# A spare is told by its connections: every input but a flop's clock on a net that a tie
# cell drives, and every output open.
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

set spares_free {}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        dict lappend spares_free [[$inst getMaster] getName] $inst
    }
}
flow_note "[llength [concat {*}[dict values $spares_free]]] spares found by their connections"

set used {}
set tie_nets {}
proc take_spare {master point function} {
    set best {}
    foreach inst [dict get $::spares_free $master] {
        set gap [distance $point $inst]
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
        }
    }
    if {$best eq {}} {
        flow_error "no spare $master left"
    }
    set inst [lindex $best 0]
    dict set ::spares_free $master [lsearch -all -inline -not -exact [dict get $::spares_free $master] $inst]
    lappend ::used [list $inst $function]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend ::tie_nets [[$iterm getNet] getName]
        }
    }
    $inst setDoNotTouch 0
    return $inst
}

# Pins that leave their tie net for a signal
proc join_pins {inst connections} {
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            flow_error "[$inst getName] has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        flow_error "net $name exists already"
    }
    return $net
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

# PLAN
# Each bank's functional enable passes an AND of its own beside the collar, an AO22 whose
# A and B pairs both take the enable and the shared term. One OA22x2 makes the shared
# term, the flush's complement AND rst_n, from both pins of each OR, at the middle of the
# four collars, and the bank gates keep one level each on the enable paths. Every input
# of a used spare leaves its tie net: a tie cell that still held a used gate's pin would
# no longer count as a spare, and the census against the settings would fail.
set middle {0 0}
dict for {bank macro} $banks {
    lassign [centre [lindex $collar($bank) 0]] x y
    set middle [list [expr {[lindex $middle 0] + $x / 4}] [expr {[lindex $middle 1] + $y / 4}]]
}
set allow_gate [take_spare OA22x2_ASAP7_75t_R $middle "record write allowed: no flush and out of reset"]
set allow [new_net record_write_allowed_net]
lassign [nearest_net $flush_n_nets [centre $allow_gate]] flush_tap flush_gap
lassign [nearest_net $reset_nets [centre $allow_gate]] reset_tap reset_gap
join_pins $allow_gate [list A1 $flush_tap A2 $flush_tap B1 $reset_tap B2 $reset_tap Y $allow]
set table [open $dir/plan.txt w]
puts $table [format "%-6s %-28s %-26s %-26s %s" bank net from to "distance um"]
puts $table [format "%-6s %-28s %-26s %-26s %.1f" - [$flush_tap getName] "flush complement" [$allow_gate getName]/A1,A2 [microns $flush_gap]]
puts $table [format "%-6s %-28s %-26s %-26s %.1f" - [$reset_tap getName] rst_n [$allow_gate getName]/B1,B2 [microns $reset_gap]]

dict for {bank macro} $banks {
    lassign $collar($bank) mux input enable pin_net
    set gate [take_spare AO22x1_ASAP7_75t_R [centre $mux] "record bank $bank write enable, gated"]
    set gated [new_net record_write_en_${bank}_net]
    join_pins $gate [list A1 $enable A2 $allow B1 $enable B2 $allow Y $gated]
    $input disconnect
    $input connect $gated
    puts $table [format "%-6s %-28s %-26s %-26s %.1f" $bank [$enable getName] [pin_name [driver_iterm $enable]] [$gate getName]/A1,B1 \
        [microns [distance [centre $mux] $gate]]]
    puts $table [format "%-6s %-28s %-26s %-26s %s" $bank [$gated getName] [$gate getName]/Y [pin_name $input] -]
}
puts $table [format "%-6s %-28s %-26s %-26s %s" - [$allow getName] [$allow_gate getName]/Y "A2,B2 of the four" -]
puts $table ""
puts $table [format "%-24s %-22s %-16s %s" spare master "centre um" function]
foreach item $used {
    lassign $item inst function
    lassign [centre $inst] x y
    puts $table [format "%-24s %-22s %-16s %s" [$inst getName] [[$inst getMaster] getName] \
        [format "%.1f, %.1f" [microns $x] [microns $y]] $function]
    $inst setDoNotTouch 1
}
close $table

# CHECK OF THE FUNCTION
# Each bank's write-enable pin now drops the write under a flush and in reset, and BIST's
# write still reaches it unchanged in every case.
set bist_write [register_named u_bist.bist_wr_low]
dict for {bank macro} $banks {
    lassign $collar($bank) mux input enable pin_net
    for {set lane 0} {$lane < 4} {incr lane} {
        foreach {flushed reset_port expected} {0 1 1 1 1 0 0 0 0 1 0 0} {
            set state [write_state $bank $lane [$flush_register getName] $flushed rst_n $reset_port]
            if {[value_of $pin_net $state] != $expected} {
                flow_error "record bank $bank, lane $lane: write enable [value_of $pin_net $state] with flush $flushed and rst_n $reset_port"
            }
            dict set state [$bist_active getName] 1
            set bist_values {}
            foreach write {0 1} {
                dict set state [$bist_write getName] $write
                lappend bist_values [value_of $pin_net $state]
            }
            if {[lindex $bist_values 0] == [lindex $bist_values 1]} {
                flow_error "record bank $bank: BIST's write no longer reaches the pin (flush $flushed, rst_n $reset_port)"
            }
        }
    }
}
flow_note "every record bank drops its write under a flush and in reset, and BIST's write passes"
check_placement -verbose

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
check_unchanged $cells_before record

# NETS TO ROUTE
# Every net whose pins changed, which must be the plan's nets and no other: the four
# enables, the four gated enables, the shared term, the two taps and the tie nets that
# the spares' inputs left.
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
set planned [concat [list [$allow getName] [$flush_tap getName] [$reset_tap getName]] $tie_nets]
dict for {bank macro} $banks {
    lappend planned [[lindex $collar($bank) 2] getName] record_write_en_${bank}_net
}
set planned [lsort -unique $planned]
if {[lsort $touched] ne $planned} {
    flow_error "the edit changed [llength $touched] nets where the plan has [llength $planned]"
}
set own [open $dir/record_nets.txt w]
puts $own [join $planned \n]
close $own

# UNION WITH THE BANK-INTERLEAVE EDIT
# The route stage, the census, the picture and the path table read both edits' nets and
# spares from here.
set channel [open [stage_dir edit]/nets_routed.txt]
set interleave_nets [split [string trim [read $channel]] \n]
close $channel
set channel [open [stage_dir edit]/spares_used.txt]
set interleave_spares [string trimright [read $channel] \n]
close $channel
if {$interleave_nets eq {} || $interleave_spares eq {}} {
    flow_error "the bank-interleave edit left no nets or spares"
}
set shared [lmap name $planned {expr {$name in $interleave_nets ? $name : [continue]}}]
set union [lsort -unique [concat $interleave_nets $planned]]
set routed [open $dir/nets_routed.txt w]
puts $routed [join $union \n]
close $routed
set list [open $dir/spares_used.txt w]
puts $list $interleave_spares
foreach item $used {
    lassign $item inst function
    puts $list [format "%-24s %-22s %s" [$inst getName] [[$inst getMaster] getName] $function]
}
close $list
set summary [open $dir/summary.txt w]
puts $summary "spares_used [llength $used]"
puts $summary "nets_to_route [llength $planned]"
puts $summary "nets_shared_with_interleave [llength $shared]"
puts $summary "nets_to_route_both [llength $union]"
close $summary
flow_note "summary of the edit:\n[exec cat $dir/summary.txt]"
save_stage record {def verilog odb}
