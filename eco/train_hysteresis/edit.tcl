source flow/mrn/setup.tcl
source eco/train_hysteresis/hold.tcl
set dir [stage_dir edit]
file mkdir $dir

# THE SPARE BASE
define_corners {*}$corners
read_db $::env(HYST_BASE)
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

# QUERIES
proc the_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        flow_error "no instance $name"
    }
    return $inst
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

proc driver {net {pattern *}} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
        flow_error "[$net getName] has no driving cell"
    }
    set inst [$iterm getInst]
    if {![string match $pattern [[$inst getMaster] getName]]} {
        flow_error "[$net getName] is driven by [[$inst getMaster] getName], not $pattern"
    }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    flow_error "[$inst getName] drives nothing"
}

proc load_of {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    flow_error "no $pattern reads [$net getName]"
}

proc buffer_chain_start {net} {
    set inst [driver $net]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

# LOGIC VALUES
# A net's value from the Liberty functions of the cells ahead of it, for given register
# contents and input ports (a dict from register instance or port to 0 or 1; others read
# 0). The queries below are checked by function with it, so that a net of the wrong
# polarity or meaning stops the edit.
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
        set stored [expr {[dict exists $state [$inst getName]] ? [dict get $state [$inst getName]] : 0}]
        return [expr {!$stored}]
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

proc expect_value {net state value what} {
    set got [value_of $net $state]
    if {$got != $value} {
        flow_error "[$net getName] is not $what: $got where $value is due ($state)"
    }
}

proc register {name} {
    return [[the_inst $name] getName]
}

# SPARES
# A spare is told by its connections: every input but a flop's clock on a net that a tie
# cell drives, and every output open. The nearest free one of a master is taken.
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
proc take_spare {master near function} {
    set box [$near getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    foreach inst [dict get $::spares_free $master] {
        set spot [$inst getBBox]
        set distance [expr {abs(([$spot xMin] + [$spot xMax]) / 2 - $x) + abs(([$spot yMin] + [$spot yMax]) / 2 - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        flow_error "no spare $master left"
    }
    dict set ::spares_free $master [lsearch -all -inline -not -exact [dict get $::spares_free $master] $best]
    lappend ::used [list $best $function]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND CLOCK} && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    return $best
}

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

# A constant 1 is taken from the nearest spare tie cell's net.
proc tie_high {near} {
    set box [$near getBBox]
    set best {}
    set best_distance {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "TIEHIx1_ASAP7_75t_R" || ![string match spare_* [$inst getName]]} {
            continue
        }
        set spot [$inst getBBox]
        set distance [expr {abs([$spot xMin] - [$box xMin]) + abs([$spot yMin] - [$box yMin])}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        flow_error "no spare tie cell"
    }
    return [output_net $best]
}

# CONFIGURATION
# The registers of bit 2 show the nets that bit 3 shares. Its next state is NOT of an
# AO221 of the write enable, the keep term (the enable's complement, inside the AO21 on
# A1) and the reset term.
set control_2 [the_inst {u_config.control\[2\]$_SDFFE_PP0P_}]
set control_logic [driver [pin_net [driver [pin_net $control_2 D] INVx*] A] AO221*]
set control_write [pin_net $control_logic B2]
set reset_term [pin_net $control_logic C]
set control_keep [pin_net [driver [pin_net $control_logic A1] AO21*] A2]

set valid [register {u_config.request_valid$_SDFF_PP0_}]
set write_flag [the_inst {u_config.request_write$_DFFE_PP_}]
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [register "u_config.request_address\\\[$bit\\\]\$_DFFE_PP_"]
}
set ctrl_write [dict create $valid 1 [$write_flag getName] 1 rst_n 1]
set ctrl_read [dict create $valid 1 rst_n 1]
set other_write [dict create $valid 1 [$write_flag getName] 1 [lindex $address 0] 1 rst_n 1]
expect_value $control_write $ctrl_write 1 "the CTRL write enable"
expect_value $control_write $ctrl_read 0 "the CTRL write enable"
expect_value $control_write $other_write 0 "the CTRL write enable"
expect_value $control_keep $ctrl_write 0 "the complement of the CTRL write enable"
expect_value $control_keep $other_write 1 "the complement of the CTRL write enable"
expect_value $reset_term [dict create rst_n 0] 1 "the reset term"
expect_value $reset_term [dict create rst_n 1] 0 "the reset term"

# The address decode of CTRL is the input of the write enable's AND that is 1 for
# address 0 whether or not a write is pending.
set address_ctrl {}
set write_gate [driver $control_write AND2*]
foreach pin {A B} {
    set net [pin_net $write_gate $pin]
    if {[value_of $net [dict create rst_n 1]] == 1 && [value_of $net [dict create [lindex $address 4] 1 rst_n 1]] == 0} {
        set address_ctrl $net
    }
}
if {$address_ctrl eq {}} {
    flow_error "no input of [$write_gate getName] decodes the CTRL address"
}

set write_n [pin_net $write_flag QN]
set write [output_net [load_of $write_n INVx*]]
expect_value $write [dict create [$write_flag getName] 1] 1 "request_write"

# Request data bit 2 is loaded through an AO32 from its input buffer on accept and holds
# otherwise; the accept term and its complement come from there.
set data_2 [the_inst {u_config.request_data\[2\]$_DFFE_PP_}]
set data_logic [buffer_chain_start [pin_net $data_2 D]]
if {![string match AO32* [[$data_logic getMaster] getName]]} {
    flow_error "request_data\[2\] is loaded by [[$data_logic getMaster] getName], not an AO32"
}
set accept [pin_net $data_logic B2]
set not_accept [pin_net $data_logic A1]
foreach state [list [dict create rst_n 1 cfg_req_valid 1] [dict create rst_n 1] [dict create rst_n 0 cfg_req_valid 1]] {
    if {[value_of $accept $state] == [value_of $not_accept $state]} {
        flow_error "[$not_accept getName] is not the complement of [$accept getName] ($state)"
    }
}
set data_port [$block findNet {cfg_req_data[3]}]
if {$data_port eq "NULL" || [llength [$data_port getITerms]] != 0} {
    flow_error "cfg_req_data\[3\] is not an unread port net"
}

# Response bit 3: the old next state, and the response enable (the one AND2 output that
# the logic of every response bit reads).
set response_3 [the_inst {u_config.response_value\[3\]$_DFFE_PP_}]
set response_3_value [pin_net $response_3 D]
set shared {}
for {set bit 0} {$bit < 18} {incr bit} {
    set logic [driver [pin_net [the_inst "u_config.response_value\\\[$bit\\\]\$_DFFE_PP_"] D]]
    set nets {}
    foreach iterm [$logic getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    if {$bit == 0} {
        set shared [lsort -unique $nets]
    } else {
        set shared [lmap name $shared {expr {$name in $nets ? $name : [continue]}}]
    }
}
set enables {}
foreach name $shared {
    set net [$block findNet $name]
    if {[string match AND2* [[[driver $net] getMaster] getName]]} {
        lappend enables $net
    }
}
if {[llength $enables] != 1} {
    flow_error "the response bits share [llength $enables] AND2 outputs ([join $shared {, }]), not one"
}
set response_enable [lindex $enables 0]

# TRAINING DECISION
# The found register, and record bits k of the row that the decision reads: for each k
# the net that follows bit k of the selected bank's row register whichever bank is
# selected, found among the nets that the four banks' registers reach.
set found_register [the_inst {u_train.decide_found$_DFF_P_}]
set found_n [pin_net $found_register QN]
set found [output_net [load_of $found_n INVx*]]
expect_value $found [dict create [$found_register getName] 1] 1 "decide_found"

set bank_select [list [register {u_train.decide_bank\[0\]$_DFF_P_}] [register {u_train.decide_bank\[1\]$_DFF_P_}]]
proc row_register {bank bit} {
    return [register "u_train.u_bank_$bank.row\\\[$bit\\\]\$_DFF_P_"]
}

proc reached {net levels} {
    set nets [list $net]
    set front [list $net]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} {
                    continue
                }
                set out [output_net $inst]
                if {$out ni $nets} {
                    lappend nets $out
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return $nets
}

proc record_bit {bit} {
    set candidates [reached [pin_net [the_inst [row_register 0 $bit]] QN] 4]
    set matches {}
    foreach net $candidates {
        set polarity {}
        foreach bank {0 1 2 3} {
            foreach value {0 1} {
                set state [dict create [lindex $::bank_select 0] [expr {$bank & 1}] [lindex $::bank_select 1] [expr {$bank >> 1}]]
                foreach other {0 1 2 3} {
                    dict set state [row_register $other $bit] [expr {$other == $bank ? $value : !$value}]
                }
                set got [value_of $net $state]
                lappend polarity [expr {$got == $value ? "true" : "inverted"}]
            }
        }
        if {[llength [lsort -unique $polarity]] == 1} {
            lappend matches [list $net [lindex $polarity 0]]
        }
    }
    if {$matches eq {}} {
        flow_error "no net follows record bit $bit"
    }
    return $matches
}

proc record_net {bit polarity} {
    foreach match [record_bit $bit] {
        if {[lindex $match 1] eq $polarity} {
            flow_note "record bit $bit ($polarity) on [[lindex $match 0] getName]"
            return [lindex $match 0]
        }
    }
    flow_error "no $polarity net of record bit $bit"
}

set hit_n [record_net 28 inverted]
set confidence_0_n [record_net 26 inverted]
set confidence_1_n [record_net 27 inverted]

# The T4 word's next state: conf bits 1:0 and distance bits 7:2. Each distance bit is a
# mux whose selects are the found register and its complement.
set word {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend word [the_inst "u_train.pred_wr_word\\\[$bit\\\]\$_DFF_P_"]
}
set confidence_next [list [pin_net [lindex $word 0] D] [pin_net [lindex $word 1] D]]
set distance_muxes {}
foreach register [lrange $word 2 7] {
    set mux [driver [pin_net $register D]]
    set select_pins {}
    foreach select [list $found $found_n] kind {found found_n} {
        foreach iterm [$mux getITerms] {
            if {[$iterm getNet] eq $select} {
                lappend select_pins [[$iterm getMTerm] getName] $kind
                break
            }
        }
    }
    if {[llength $select_pins] != 4} {
        flow_error "[$mux getName] ahead of [$register getName] has selects $select_pins, not found and its complement"
    }
    lappend distance_muxes [list $mux $select_pins]
}

# Same distance: the net in the cone of conf bit 1 that equals actual[5:0] == recorded
# distance on every random case, with bank 0 selected. The count is record bits 36:29 and
# the store's SSN is decide_ssn; the actual distance is count + ~SSN.
proc cone {net levels} {
    set nets [list $net]
    set front [list $net]
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $front {
            set iterm [driver_iterm $net]
            if {$iterm eq "NULL"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL" && [$input getNet] ni $nets} {
                    lappend nets [$input getNet]
                    lappend next [$input getNet]
                }
            }
        }
        set front $next
    }
    return $nets
}

expr {srand(2101)}
set cases {}
for {set case 0} {$case < 24} {incr case} {
    set count [expr {int(rand() * 256)}]
    set ssn [expr {int(rand() * 256)}]
    set actual [expr {($count + (~$ssn & 255)) & 255}]
    set recorded [expr {$case % 3 == 0 ? ($actual & 63) : int(rand() * 64)}]
    set state [dict create rst_n 1 [$found_register getName] [expr {int(rand() * 2)}]]
    foreach bit {26 27 28 37 38 39} {
        dict set state [row_register 0 $bit] [expr {int(rand() * 2)}]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        dict set state [row_register 0 [expr {29 + $bit}]] [expr {($count >> $bit) & 1}]
        dict set state [register "u_train.decide_ssn\\\[$bit\\\]\$_DFF_P_"] [expr {($ssn >> $bit) & 1}]
    }
    for {set bit 0} {$bit < 6} {incr bit} {
        dict set state [row_register 0 [expr {20 + $bit}]] [expr {($recorded >> $bit) & 1}]
    }
    lappend cases [list $state [expr {($actual & 63) == $recorded}]]
}
# Both polarities are taken: the complement comes one gate earlier.
proc compare_net {cases polarity} {
    foreach net [cone [lindex $::confidence_next 1] 8] {
        set equal 1
        foreach case $cases {
            lassign $case state expected
            if {[value_of $net $state] != ($polarity eq "true" ? $expected : !$expected)} {
                set equal 0
                break
            }
        }
        if {$equal} {
            flow_note "same distance ($polarity) on [$net getName]"
            return $net
        }
    }
    flow_error "no $polarity net in the cone of conf bit 1 is the same-distance compare"
}
set same [compare_net $cases true]
set same_n [compare_net $cases inverted]

# SCAN
# Both new registers join the chain just ahead of control[2], so its inversion count stays
# even; scan enable from control[2].
set chain_in [pin_net $control_2 SI]
set scan_enable [pin_net $control_2 SE]

# STATE BEFORE THE EDITS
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
set endpoints [concat $word [list $control_2 $data_2 $response_3]]
set report [open $dir/before_paths.txt w]
foreach endpoint $endpoints {
    set pin [get_pins "[$endpoint getName]/D"]
    puts $report [format "%-52s setup SS %7.1f  hold FF %7.1f" [$endpoint getName] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report

# EDITS
# New nets are named after the function that they carry, with the suffix _net, apart from
# the cells' names.
set control_3 [take_spare SDFHx1_ASAP7_75t_R $control_2 {u_config.control[3]}]
set data_3 [take_spare SDFHx1_ASAP7_75t_R $data_2 {u_config.request_data[3]}]
set hysteresis_n [new_net eco2_train_hysteresis_n_net]
set data_3_n [new_net eco2_request_data_3_n_net]
set control_3_next [new_net eco2_control_3_next_net]
set control_3_keep [new_net eco2_control_3_keep_net]

# CTRL bit 3: reset to 0, loaded by a CTRL write, read as QN (train_hysteresis low)
join_pins $control_3 [list D $control_3_next SE $scan_enable SI $chain_in QN $hysteresis_n]
join_pins [take_spare AO22x1_ASAP7_75t_R $control_2 "CTRL bit 3 complement of next"] \
    [list A1 $control_write A2 $data_3_n B1 $control_keep B2 $hysteresis_n Y $control_3_keep]
join_pins [take_spare NOR2x1_ASAP7_75t_R $control_2 "CTRL bit 3 reset"] \
    [list A $control_3_keep B $reset_term Y $control_3_next]

# Request data bit 3, its input buffer and two hold buffers as bit 2 has
set data_3_input [new_net eco2_cfg_req_data_3_net]
set data_3_true [new_net eco2_request_data_3_net]
set data_3_next [new_net eco2_request_data_3_next_net]
set data_3_hold [new_net eco2_request_data_3_hold_net]
set data_3_d [new_net eco2_request_data_3_d_net]
join_pins $data_3 [list D $data_3_d SE $scan_enable SI $hysteresis_n QN $data_3_n]
join_pins [take_spare BUFx4f_ASAP7_75t_R [driver [pin_net $data_logic B1]] "input buffer of cfg_req_data\[3\]"] \
    [list A $data_port Y $data_3_input]
join_pins [take_spare INVx1_ASAP7_75t_R $data_2 "request_data\[3\] true"] \
    [list A $data_3_n Y $data_3_true]
join_pins [take_spare AO22x1_ASAP7_75t_R $data_logic "request_data\[3\] load or hold"] \
    [list A1 $not_accept A2 $data_3_true B1 $data_3_input B2 $accept Y $data_3_next]
join_pins [take_spare BUFx4_ASAP7_75t_R $data_logic "request_data\[3\] hold buffer"] \
    [list A $data_3_next Y $data_3_hold]
join_pins [take_spare BUFx2_ASAP7_75t_R $data_2 "request_data\[3\] hold buffer"] \
    [list A $data_3_hold Y $data_3_d]
join_pins $control_2 [list SI $data_3_n]

# Read-back of CTRL bit 3: the written bit in a write's response, else the register
set select_3_n [new_net eco2_ctrl_3_value_n_net]
set enable_ctrl_n [new_net eco2_response_ctrl_n_net]
set readback_3 [new_net eco2_ctrl_3_readback_net]
set response_3_next_n [new_net eco2_response_value_3_next_n_net]
set response_3_next [new_net eco2_response_value_3_next_net]
join_pins [take_spare AO22x1_ASAP7_75t_R $response_3 "CTRL bit 3 value, complement"] \
    [list A1 $write A2 $data_3_n B1 $write_n B2 $hysteresis_n Y $select_3_n]
join_pins [take_spare NAND2x1_ASAP7_75t_R $response_3 "response of a CTRL request, complement"] \
    [list A $response_enable B $address_ctrl Y $enable_ctrl_n]
join_pins [take_spare NOR2x1_ASAP7_75t_R $response_3 "CTRL bit 3 read-back"] \
    [list A $enable_ctrl_n B $select_3_n Y $readback_3]
join_pins [take_spare NOR2x1_ASAP7_75t_R $response_3 "response bit 3, complement"] \
    [list A $response_3_value B $readback_3 Y $response_3_next_n]
join_pins [take_spare INVx1_ASAP7_75t_R $response_3 "response bit 3"] \
    [list A $response_3_next_n Y $response_3_next]
join_pins $response_3 [list D $response_3_next]

# Hysteresis term: the early part (field, found, hit, recorded confidence not 0) then the
# late same-distance compare, so that only one gate follows the compare. The complement
# of the new found select takes the compare's complement, which comes a gate earlier.
set anchor $found_register
set hysteresis_found [new_net eco2_hysteresis_found_net]
set hit [new_net eco2_record_hit_net]
set hysteresis_hit_n [new_net eco2_hysteresis_hit_n_net]
set confident [new_net eco2_record_confidence_set_net]
set early_n [new_net eco2_hysteresis_early_n_net]
set keep [new_net eco2_hysteresis_keep_net]
set found_kept [new_net eco2_found_kept_net]
set found_kept_n [new_net eco2_found_kept_n_net]
set confidence_both [new_net eco2_record_confidence_3_net]
set high [tie_high $anchor]

# The field crosses from the configuration registers to the training decision, some
# 120 um: a spare port buffer beside control[3] drives that wire, since the flop's QN
# alone gave 346 ps of slew at the far end (run eco2-s1).
set hysteresis_far_n [new_net eco2_train_hysteresis_far_n_net]
join_pins [take_spare BUFx4f_ASAP7_75t_R $control_3 "train_hysteresis to the training decision"] \
    [list A $hysteresis_n Y $hysteresis_far_n]
join_pins [take_spare NOR2x1_ASAP7_75t_R $anchor "field and found"] \
    [list A $hysteresis_far_n B $found_n Y $hysteresis_found]
join_pins [take_spare INVx1_ASAP7_75t_R $anchor "record hit"] \
    [list A $hit_n Y $hit]
join_pins [take_spare NAND2x1_ASAP7_75t_R $anchor "field, found and hit, complement"] \
    [list A $hysteresis_found B $hit Y $hysteresis_hit_n]
join_pins [take_spare AO22x1_ASAP7_75t_R $anchor "early term, complement"] \
    [list A1 $confidence_0_n A2 $confidence_1_n B1 $hysteresis_hit_n B2 $high Y $early_n]
join_pins [take_spare NOR2x1_ASAP7_75t_R $anchor "hysteresis keep"] \
    [list A $early_n B $same Y $keep]
join_pins [take_spare OA22x2_ASAP7_75t_R $anchor "found and not kept"] \
    [list A1 $early_n A2 $same B1 $found B2 $found Y $found_kept]
set early [new_net eco2_hysteresis_early_net]
join_pins [take_spare INVx1_ASAP7_75t_R $anchor "early term"] \
    [list A $early_n Y $early]
join_pins [take_spare OA22x2_ASAP7_75t_R $anchor "not found or kept"] \
    [list A1 $found_n A2 $early B1 $found_n B2 $same_n Y $found_kept_n]

# Distance: the muxes select the recorded distance when the entry is kept. Where a mux
# reads found on two pins (A2 and A3 of an AO32) one of them is moved, since their
# product is then found and not kept; the first run moved both and loaded the late net
# with twelve pins (-38 ps at the flow's extraction).
foreach item $distance_muxes {
    lassign $item mux select_pins
    foreach {pin select} $select_pins {
        join_pins $mux [list $pin [expr {$select eq "found" ? $found_kept : $found_kept_n}]]
    }
}

# Confidence: minus one when kept (the old value is 0 then)
set confidence_0_kept [new_net eco2_confidence_0_next_net]
set confidence_1_kept [new_net eco2_confidence_1_next_net]
join_pins [take_spare NOR2x1_ASAP7_75t_R $anchor "recorded confidence 3"] \
    [list A $confidence_0_n B $confidence_1_n Y $confidence_both]
join_pins [take_spare AO22x1_ASAP7_75t_R [lindex $word 0] "conf bit 0"] \
    [list A1 $keep A2 $confidence_0_n B1 [lindex $confidence_next 0] B2 $high Y $confidence_0_kept]
join_pins [take_spare AO22x1_ASAP7_75t_R [lindex $word 1] "conf bit 1"] \
    [list A1 $keep A2 $confidence_both B1 [lindex $confidence_next 1] B2 $high Y $confidence_1_kept]
join_pins [lindex $word 0] [list D $confidence_0_kept]
join_pins [lindex $word 1] [list D $confidence_1_kept]
foreach item $used {
    [lindex $item 0] setDoNotTouch 1
}

# CHECK OF THE FUNCTION
# The T4 word by the cell functions, for the rows of the decision table that the field
# touches: hit with a wrong distance at recorded confidence 0 to 3, with the field at 0
# and 1, and a right distance.
set word_next {}
foreach register $word {
    lappend word_next [pin_net $register D]
}
foreach field {0 1} {
    foreach confidence {0 1 2 3} {
        foreach right {0 1} {
            set count 40
            set ssn 200
            set actual [expr {($count + (~$ssn & 255)) & 255}]
            set recorded [expr {$right ? ($actual & 63) : (($actual + 5) & 63)}]
            set state [dict create rst_n 1 [$found_register getName] 1 [$control_3 getName] $field [row_register 0 28] 1 \
                [row_register 0 26] [expr {$confidence & 1}] [row_register 0 27] [expr {$confidence >> 1}]]
            for {set bit 0} {$bit < 8} {incr bit} {
                dict set state [row_register 0 [expr {29 + $bit}]] [expr {($count >> $bit) & 1}]
                dict set state [register "u_train.decide_ssn\\\[$bit\\\]\$_DFF_P_"] [expr {($ssn >> $bit) & 1}]
            }
            for {set bit 0} {$bit < 6} {incr bit} {
                dict set state [row_register 0 [expr {20 + $bit}]] [expr {($recorded >> $bit) & 1}]
            }
            if {$right} {
                set expected [list [expr {min($confidence + 1, 3)}] [expr {$actual & 63}]]
            } elseif {$field && $confidence > 0} {
                set expected [list [expr {$confidence - 1}] $recorded]
            } else {
                set expected [list 0 [expr {$actual & 63}]]
            }
            set got 0
            for {set bit 7} {$bit >= 0} {incr bit -1} {
                set got [expr {($got << 1) | [value_of [lindex $word_next $bit] $state]}]
            }
            set got [list [expr {$got & 3}] [expr {$got >> 2}]]
            if {$got ne $expected} {
                flow_error "field $field, confidence $confidence, right $right: word gives confidence and distance $got, not $expected"
            }
        }
    }
}
flow_note "the T4 word follows the decision table in 16 cases"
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
check_unchanged $cells_before edit

# NETS TO ROUTE
# Every net whose pins changed, and every new one, for the route stage.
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
