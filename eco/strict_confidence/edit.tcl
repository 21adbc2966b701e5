source flow/mrn/setup.tcl
set dir $build/droute
file mkdir $dir

# RELEASE 1.0
define_corners {*}$corners
read_db $::env(ECO_BASE)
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

proc driver {net {pattern *}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match $pattern [[$inst getMaster] getName]]} {
                flow_error "[$net getName] is driven by [[$inst getMaster] getName], not $pattern"
            }
            return $inst
        }
    }
    flow_error "[$net getName] has no driving cell"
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

proc is_register {master} {
    return [expr {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]}]
}

# Nets reached through logic from the outputs of the named registers, with their logic depth
proc reached_from {names} {
    set depth [dict create]
    set front {}
    foreach name $names {
        set net [output_net [the_inst $name]]
        dict set depth [$net getName] 0
        lappend front $net
    }
    for {set level 1} {$front ne {}} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [is_register [$inst getMaster]]} {
                    continue
                }
                set out [output_net $inst]
                if {![dict exists $depth [$out getName]]} {
                    dict set depth [$out getName] $level
                    lappend next $out
                }
            }
        }
        set front $next
    }
    return $depth
}

# Bit b of lane k's entry word is an OR of the 32 candidate row bits under the lane's 32
# word selects. Synthesis builds it as an AND of their complements and an inverter: the
# net is the inverter's output on the net that every one of those registers reaches with
# the fewest levels of logic in all.
proc entry_word_bit {lane bit} {
    set sources {}
    for {set bank 0} {$bank < 8} {incr bank} {
        for {set entry 0} {$entry < 4} {incr entry} {
            lappend sources "u_predict.u_bank_$bank.row\[[expr {$entry * 16 + $bit}]\]\$_DFF_P_"
        }
    }
    for {set word 0} {$word < 32} {incr word} {
        lappend sources "u_predict.u_select.word_select\[[expr {$lane * 32 + $word}]\]\$_SDFF_PP0_"
    }
    set common {}
    foreach source $sources {
        set reached [reached_from [list $source]]
        if {$common eq {}} {
            set common $reached
        } else {
            dict for {name level} $common {
                if {![dict exists $reached $name]} {
                    dict unset common $name
                } else {
                    dict incr common $name [dict get $reached $name]
                }
            }
        }
    }
    set shallowest [lindex [lsort -integer -stride 2 -index 1 $common] 0]
    set inverse [[ord::get_db_block] findNet $shallowest]
    driver $inverse AND*
    return [output_net [load_of $inverse INVx*]]
}

proc buffer_chain_start {net} {
    set inst [driver $net]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

# CONTROL REGISTER
# Bits 1:0 show the nets that bit 2 shares: the write enable and its complement, and the
# reset term, all on the AO221 in front of bit 1.
set control_1 [the_inst {u_config.control[1]$_SDFFE_PP1P_}]
set control_1_logic [driver [pin_net $control_1 D] AO221*]
set control_write [pin_net $control_1_logic B2]
set control_keep [pin_net $control_1_logic A2]
set reset_term [pin_net $control_1_logic C]
if {[driver $control_keep INVx*] ne [load_of $control_write INVx*]} {
    flow_error "[$control_keep getName] is not the complement of [$control_write getName]"
}
set control_write_gate [driver $control_write AND2*]
set address_ctrl [pin_net $control_write_gate B]
driver $address_ctrl AND3*

# REQUEST DATA
# Bit 1 is loaded through an AO32 from its input buffer when a request is accepted, and
# holds otherwise; the accept term and its complement come from there.
set data_1 [the_inst {u_config.request_data[1]$_DFFE_PP_}]
set data_1_logic [buffer_chain_start [pin_net $data_1 D]]
if {![string match AO32* [[$data_1_logic getMaster] getName]]} {
    flow_error "request_data\[1\] is loaded by [[$data_1_logic getMaster] getName], not an AO32"
}
set accept [pin_net $data_1_logic B2]
set not_accept [pin_net $data_1_logic A1]
set data_port [[ord::get_db_block] findNet {cfg_req_data[2]}]
if {$data_port eq "NULL" || [llength [$data_port getITerms]] != 0} {
    flow_error "cfg_req_data\[2\] is not an unread port net"
}

# RESPONSE
# The response enable is the one AND2 output that the logic of every response bit reads,
# beside its complement.
set shared {}
for {set bit 0} {$bit < 18} {incr bit} {
    set logic [driver [pin_net [the_inst "u_config.response_value\[$bit\]\$_DFFE_PP_"] D]]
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
    set net [[ord::get_db_block] findNet $name]
    if {[string match AND2* [[[driver $net] getMaster] getName]]} {
        lappend enables $net
    }
}
if {[llength $enables] != 1} {
    flow_error "the response bits share [llength $enables] AND2 outputs ([join $shared {, }]), not one"
}
set response_enable [lindex $enables 0]
set response_2 [the_inst {u_config.response_value[2]$_DFFE_PP_}]
set response_2_value [pin_net $response_2 D]
set write_flag [the_inst {u_config.request_write$_DFFE_PP_}]
set write_n [output_net $write_flag]
set write [output_net [load_of $write_n INVx*]]

# LANES
# The query is checked on bit 1, which must come out as the net that each lane's
# confidence register already reads.
set lane_registers {}
set lane_values {}
set word_bit_0 {}
foreach lane {0 1 2 3} {
    set register [the_inst "u_predict.u_select.p4_confident\[$lane\]\$_SDFF_PP0_"]
    set value [pin_net $register D]
    set bit_1 [entry_word_bit $lane 1]
    set reads 0
    foreach iterm [[driver $value AND*] getITerms] {
        if {[$iterm getNet] eq $bit_1} {
            set reads 1
        }
    }
    if {!$reads} {
        flow_error "lane $lane: [$bit_1 getName] is not read by the logic of its confidence register"
    }
    lappend lane_registers $register
    lappend lane_values $value
    lappend word_bit_0 [entry_word_bit $lane 0]
    flow_note "lane $lane: confidence bit 1 on [$bit_1 getName], bit 0 on [[lindex $word_bit_0 end] getName]"
}

# SCAN AND CLOCK
# Both new registers join the chain just ahead of control[1], on the clock leaves and scan
# enable of their neighbours in the same register.
set chain_in [pin_net $control_1 SI]
set scan_enable [pin_net $control_1 SE]
set control_clock [pin_net $control_1 CLK]
set data_clock [pin_net $data_1 CLK]

# STATE BEFORE THE EDITS
set report [open $dir/before_paths.txt w]
foreach endpoint [concat $lane_registers [list $control_1 $data_1 $response_2]] {
    set pin [get_pins "[$endpoint getName]/D"]
    puts $report [format "%-52s setup SS %7.1f  hold FF %7.1f" [$endpoint getName] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report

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
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# EDITS
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        flow_error "net $name exists already"
    }
    return $net
}

proc new_cell {master name anchor connections} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        flow_error "cannot make $name of $master"
    }
    foreach {pin net} $connections {
        [$cell findITerm $pin] connect $net
    }
    lappend ::new_cells [list $cell $anchor]
    return $cell
}

proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

set new_cells {}
set strict_n [new_net eco1_strict_confidence_n]
set data_2_n [new_net eco1_request_data_2_n]
set data_2 [new_net eco1_request_data_2]
set control_2_next [new_net eco1_control_2_next]
set data_input [new_net eco1_cfg_req_data_2]
set data_next [new_net eco1_request_data_2_next]
set data_hold_0 [new_net eco1_request_data_2_hold_0]
set data_hold_1 [new_net eco1_request_data_2_hold_1]
set readback [new_net eco1_ctrl_2_value]
set response_2_next [new_net eco1_response_value_2_next]

# CTRL bit 2: reset to 0, loaded by a CTRL write, read as QN (strict_confidence low). The
# registers take synthesis's names, with the brackets escaped as the database holds them.
set control_2 [new_cell SDFHx1_ASAP7_75t_R {u_config.control\[2\]$_SDFFE_PP0P_} $control_1 \
    [list CLK $control_clock D $control_2_next SE $scan_enable SI $chain_in QN $strict_n]]
new_cell AOI221x1_ASAP7_75t_R eco1_control_2_logic $control_1_logic \
    [list A1 $control_write A2 $data_2_n B1 $control_keep B2 $strict_n C $reset_term Y $control_2_next]

# Request data bit 2, with the input buffer and the two hold buffers of bits 1:0
set data_2_register [new_cell SDFHx1_ASAP7_75t_R {u_config.request_data\[2\]$_DFFE_PP_} $data_1 \
    [list CLK $data_clock D $data_hold_1 SE $scan_enable SI $strict_n QN $data_2_n]]
new_cell BUFx2_ASAP7_75t_R eco1_cfg_req_data_2_input [driver [pin_net $data_1_logic B1]] \
    [list A $data_port Y $data_input]
new_cell INVx1_ASAP7_75t_R eco1_request_data_2_true $data_1 \
    [list A $data_2_n Y $data_2]
new_cell AO22x1_ASAP7_75t_R eco1_request_data_2_logic $data_1_logic \
    [list A1 $not_accept A2 $data_2 B1 $data_input B2 $accept Y $data_next]
new_cell BUFx4_ASAP7_75t_R eco1_request_data_2_hold_buffer_0 $data_1_logic \
    [list A $data_next Y $data_hold_0]
new_cell BUFx2_ASAP7_75t_R eco1_request_data_2_hold_buffer_1 $data_1 \
    [list A $data_hold_0 Y $data_hold_1]
move_pin $control_1 SI $data_2_n

# Confidence decision of each lane: the old value and (bit 0 or not strict)
foreach lane {0 1 2 3} register $lane_registers value $lane_values bit_0 $word_bit_0 {
    set decided [new_net eco1_p4_confident_${lane}_next]
    new_cell OA21x2_ASAP7_75t_R eco1_confident_$lane $register \
        [list A1 $bit_0 A2 $strict_n B $value Y $decided]
    move_pin $register D $decided
}

# Read-back of CTRL bit 2: the written bit in a write's response, else the register
new_cell AOI22x1_ASAP7_75t_R eco1_ctrl_2_select $response_2 \
    [list A1 $write A2 $data_2_n B1 $write_n B2 $strict_n Y $readback]
new_cell AO31x2_ASAP7_75t_R eco1_response_value_2_logic $response_2 \
    [list A1 $response_enable A2 $address_ctrl A3 $readback B $response_2_value Y $response_2_next]
move_pin $response_2 D $response_2_next

# PLACEMENT
# Each new cell takes the nearest free span of sites to the cell that it serves, in a
# row where only fillers stand; those fillers are removed, and the rest of the gap is
# filled again below. Every other cell keeps its place.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
set fillers {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set filler [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        if {$filler} {
            dict lappend fillers $y [list [$box xMin] [$box xMax] $inst]
        } else {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc free_span {tx ty width} {
    set best {}
    set best_cost {}
    set reach [dbu 20]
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
                if {$x + $width <= $end} {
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
    if {$best eq {}} {
        flow_error "no free span of [microns $width] um within 20 um of ([microns $tx], [microns $ty])"
    }
    return $best
}

set fillers_removed {}
foreach item $new_cells {
    lassign $item cell anchor
    set box [$anchor getBBox]
    set width [[$cell getMaster] getWidth]
    lassign [free_span [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $width] x y orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set kept {}
    foreach filler [dict get $fillers $y] {
        lassign $filler filler_min filler_max inst
        if {$filler_max > $x && $filler_min < $x + $width} {
            lappend fillers_removed [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $filler
        }
    }
    dict set fillers $y $kept
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    flow_note "[$cell getName] at ([microns $x], [microns $y]) beside [$anchor getName]"
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires.
set nets_rerouted 0
set nets_added 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name]} {
        incr nets_added
    } elseif {[dict get $nets_before $name] ne [net_pins $net]} {
        incr nets_rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom top
detailed_route -output_drc $dir/violations.rpt -bottom_routing_layer $bottom -top_routing_layer $top
tee -variable check {detailed_route -check_only}
if {![regexp {Number of violations = (\d+)} $check -> violations]} {
    flow_error "the router's check gave no count of violations"
}

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/after.spef
foreach corner $corners {
    read_spef -corner $corner $dir/after.spef
}
set report [open $dir/after_paths.txt w]
foreach endpoint [concat $lane_registers [list $control_1 $data_1 $response_2 $control_2 $data_2_register]] {
    set pin [get_pins "[$endpoint getName]/D"]
    puts $report [format "%-52s setup SS %7.1f  hold FF %7.1f" [$endpoint getName] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report
report_checks -path_delay max -corner slow -through [get_pins {eco1_*/Y}] -group_path_count 20 -endpoint_path_count 1 -digits 1 > $dir/new_setup_paths.txt
report_checks -path_delay min -corner fast -through [get_pins {eco1_*/Y}] -group_path_count 20 -endpoint_path_count 1 -digits 1 > $dir/new_hold_paths.txt

set summary [open $dir/summary.txt w]
puts $summary "cells_added [llength $new_cells]"
puts $summary "fillers_removed [llength $fillers_removed]"
puts $summary "nets_added $nets_added"
puts $summary "nets_rerouted $nets_rerouted"
puts $summary "router_violations $violations"
puts $summary "setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
close $summary
set removed [open $dir/fillers_removed.txt w]
puts $removed [join [lsort $fillers_removed] \n]
close $removed
flow_note "summary of the edit:\n[exec cat $dir/summary.txt]"
save_stage droute {def verilog odb}
