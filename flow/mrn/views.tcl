source flow/mrn/setup.tcl
set view $::env(VIEW)
set dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/views"}]
set work [expr {[info exists ::env(VIEWS_WORK)] ? $::env(VIEWS_WORK) : "$build/views_check"}]
file mkdir $dir $work

# CORNER SESSION
# One corner a session, with only its own libraries. A fast view written with the slow
# corner also loaded took the slow minimum period and differed in its setup and hold checks.
proc load_corner {corner} {
    read_db $::build/final/$::design.odb
    define_corners $corner
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE BLOCK}} {
            dict set masters [$master getName] 1
        }
    }
    set flavours {}
    foreach master [dict keys $masters] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && $flavour ni $flavours} {
            lappend flavours $flavour
        }
    }
    set libraries [lsearch -all -inline -regexp [kit_libs [string toupper $corner]] "_([join $flavours |])VT_"]
    foreach library [concat $libraries $::macro_libs] {
        read_liberty -corner $corner $library
    }
    foreach master [dict keys $masters] {
        if {[get_lib_cells -quiet */$master] eq ""} {
            flow_error "cell $master has no Liberty view at $corner"
        }
    }
    flow_note "$corner: flavours [join $flavours {, }] from [llength $libraries] libraries, and the macros' typical views"
}

# Worst setup and hold slack at every data port, in ps
proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

# ABSTRACT AND NETLIST
# Every layer that the block uses is closed over the whole die. M1 to M7 carry its signals
# and M8 and M9 its straps, which leave no track free for the chip.
if {$view eq "abstract"} {
    read_db $build/final/$design.odb
    set block [ord::get_db_block]
    [$block findBTerm clk] setSigType CLOCK
    write_abstract_lef -bloat_occupied_layers $dir/$design.lef

    # Taps and fillers have no signal pin and no Liberty view, so only the GDS holds them.
    set physical {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $physical [$master getName]] >= 0} {
            continue
        }
        set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]
        if {$signals eq {}} {
            lappend physical [$master getName]
        }
    }
    write_verilog -remove_cells $physical $dir/$design.v
    flow_note "netlist without [join $physical {, }]"
    exit 0
}

# LIBERTY AND PARASITICS
if {$view in {ss tt ff}} {
    load_corner $view

    # The kit's rules hold one model, so each corner's SPEF is the same extraction. The
    # parasitics come before the constraints, whose port budgets count from the clock
    # arrivals.
    source $rc_script
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $dir/${design}_$view.spef
    read_spef -corner $view $dir/${design}_$view.spef

    set clock_tree_built 1
    set sdc_file $views_sdc
    read_sdc_checked
    write_timing_model -corner $view -library_name ${design}_$view $dir/${design}_$view.lib
    flow_note "$view: setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

    # MACRO ARCS
    # The writer has no comment of its own, so the library's empty comment takes the note on
    # the macros, whose views are typical only.
    set ends [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]]
    set registers 0
    set through {}
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            continue
        }
        incr registers
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            lappend through [get_full_name $pin]
        }
    }
    if {$registers == 0} {
        flow_error "no register found on the port paths at $view"
    }
    if {$through eq {}} {
        set note "No arc of this model passes through a register-file macro. The macros have typical views only, so the block's own paths into and out of them, which the model leaves out, are estimates."
    } else {
        set note "Estimates: the arcs that reach the macro pins [join $through {, }] rest on the macros' typical-only views."
    }
    set channel [open $dir/${design}_$view.lib]
    set text [read $channel]
    close $channel
    if {[regsub {\n  comment : "";} $text "\n  comment : \"$design at [string toupper $view] from the routed layout. $note\";" text] != 1} {
        flow_error "${design}_$view.lib has no empty library comment"
    }
    set channel [open $dir/${design}_$view.lib w]
    puts -nonewline $channel $text
    close $channel
    flow_note "$view: $registers register pins on port paths, [llength $through] of them on macros"

    # SCAN ENABLE
    # The functional SDC holds scan_en by case analysis; the shift mode times its changes.
    # Its spread from the pin to the scan flops and clock gates is written for the
    # integration notes.
    unset_case_analysis [get_ports scan_en]
    set delays {}
    foreach side {max min} {
        foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            set points [get_property $path points]
            dict set delays $side [get_full_name [get_property [lindex $points end] pin]] \
                [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        }
    }
    if {![dict exists $delays max] || ![dict exists $delays min]} {
        flow_error "scan_en reaches no register at $view"
    }
    set latest [lindex [lsort -real -stride 2 -index 1 -decreasing [dict get $delays max]] 1]
    set earliest [lindex [lsort -real -stride 2 -index 1 [dict get $delays min]] 1]
    set report [open $work/scan_enable_$view.txt w]
    puts $report [format "scan_en at %s: %d sinks, %.1f to %.1f ps after the pin" [string toupper $view] \
        [dict size [dict get $delays max]] $earliest $latest]
    close $report
    flow_note [exec cat $work/scan_enable_$view.txt]
    exit 0
}

# HAND-OFF CONSTRAINTS
# The mode's SDC is read with the sign-off command's procedures, which give the register
# nearest the mean clock arrival, and written again with every port delay restated against
# the clock at the clk pin. OpenSTA takes a delay with a reference pin from that pin's late
# arrival for input maximum and output minimum delays and from its early arrival for the
# others, so each is restated with the same arrival.
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    load_corner $corner
    read_spef -corner $corner $dir/${design}_$corner.spef
    set clock_tree_built 1
    set sdc_file ${mode_sdc_prefix}_$mode.sdc
    read_sdc_checked

    set words [at_mean_arrival core_clk]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        flow_error "$sdc_file gives no reference pin at $corner: $words"
    }
    set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
    set reference [get_full_name [lindex $words $index+1]]
    with_output_to_variable arrival [list report_arrival -digits 3 [get_pins $reference]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
        flow_error "no rising arrival of $clock at $reference:\n$arrival"
    }

    set channel [open $sdc_file]
    set text [read $channel]
    close $channel
    if {[regsub {if \{\[info exists ::clock_tree_built\][^\n]*\{\n\s*(set_propagated_clock [^\n]*)\n\}} $text {\1} text] != 1} {
        flow_error "$sdc_file: no propagated clock behind the tree"
    }
    set lines [list "# Generated by flow/mrn/views.tcl (make views) from $sdc_file and the routed layout" \
                    "# at the [string toupper $corner] corner. Do not edit." ""]
    set restated 0
    foreach line [split [string trimright $text] \n] {
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> variable]} {
            lappend lines "# Each delay is its budget restated against the clock at the clk pin with this corner's" \
                          "# arrival at $reference, the register nearest the" \
                          "# mean: $late ps late for input maximum and output minimum delays, $early ps early" \
                          "# for input minimum and output maximum delays."
            continue
        }
        if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+([-0-9.]+)\s+(\S.*)$} $line -> indent command name side budget objects]} {
            if {![info exists variable] || $name ne $variable} {
                flow_error "$sdc_file: a port delay comes before the mean arrival: $line"
            }
            set input [expr {$command eq "set_input_delay"}]
            set arrival [expr {$input == ($side eq "max") ? $late : $early}]
            set delay [expr {$input ? $budget + $arrival : $budget - $arrival}]
            lappend lines [format "%s%s -clock %s -%s %.3f %s    ;# budget %s" $indent $command $clock $side $delay $objects $budget]
            incr restated
            continue
        }
        if {[regexp {source|/opt/signoff|mean_arrival|mean_clock_arrival|reference_pin} $line] ||
            ([info exists variable] && [string match "*\$$variable*" $line])} {
            flow_error "$sdc_file: line not restated: $line"
        }
        lappend lines $line
    }
    if {$restated == 0} {
        flow_error "$sdc_file has no port delay to restate"
    }
    set out [open $dir/${design}_${mode}_$corner.sdc w]
    puts $out [join $lines \n]
    close $out

    # The port slacks under the mode's own SDC are the reference for the restated one.
    set reference_file [open $work/${mode}_${corner}_reference.txt w]
    puts $reference_file "# $reference $early $late"
    dict for {port slacks} [port_slacks] {
        puts $reference_file "$port $slacks"
    }
    close $reference_file
    flow_note "$mode at $corner: $restated port delays restated, reference $reference at $early to $late ps"
    exit 0
}

# HAND-OFF CONSTRAINTS AGAINST THE MODE'S OWN
# The restated SDC is read where the sign-off command's procedures are not defined. Input
# slacks must equal those under the mode's own SDC. Output slacks may only be lower, by the
# clock reconvergence credit that a delay against a reference pin earns and a plain one
# does not, which is at most the spread of early and late arrival at that pin.
if {$view eq "sdc_compare"} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set tolerance 0.5
    load_corner $corner
    read_spef -corner $corner $dir/${design}_$corner.spef
    foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne ""} {
            flow_error "$command is defined before the hand-off SDC is read"
        }
    }
    set sdc_file $dir/${design}_${mode}_$corner.sdc
    read_sdc_checked
    foreach command {at_mean_arrival mean_clock_arrival} {
        if {[info commands $command] ne ""} {
            flow_error "$sdc_file defines $command"
        }
    }

    set reference {}
    set channel [open $work/${mode}_${corner}_reference.txt]
    while {[gets $channel line] >= 0} {
        if {[regexp {^# (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> pin early late]} {
            set credit_limit [expr {$late - $early}]
        } else {
            dict set reference [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $channel
    if {![info exists credit_limit]} {
        flow_error "the reference of $mode at $corner gives no clock arrival"
    }
    set slacks [port_slacks]
    if {[dict size $slacks] != [dict size $reference]} {
        flow_error "[dict size $slacks] ports, against [dict size $reference] in the reference"
    }
    set failed {}
    set worst(input) 0.0
    set worst(output) 0.0
    dict for {port pair} $slacks {
        set direction [get_property [get_ports $port] direction]
        foreach now $pair before [dict get $reference $port] check {setup hold} {
            if {$now eq $before} {
                continue
            }
            if {![string is double -strict $now] || ![string is double -strict $before]} {
                lappend failed "$port $check $now against $before"
                continue
            }
            set change [expr {$now - $before}]
            set worst($direction) [expr {abs($change) > abs($worst($direction)) ? $change : $worst($direction)}]
            if {$direction eq "input" ? abs($change) > $tolerance : ($change > $tolerance || $change < -$credit_limit - $tolerance)} {
                lappend failed [format "%s %s %.3f against %.3f" $port $check $now $before]
            }
        }
    }
    set summary [format "%s at %s: input slacks within %.3f ps, output slacks within %.3f ps (%.3f allowed) of the mode's own SDC" \
                     $mode $corner $worst(input) $worst(output) -$credit_limit]
    set report [open $work/${mode}_${corner}_compare.txt w]
    puts $report $summary
    foreach line $failed {
        puts $report $line
    }
    close $report
    if {$failed ne {}} {
        flow_error "[llength $failed] port slacks of $sdc_file differ from the mode's own SDC, first [lindex $failed 0]"
    }
    flow_note $summary
    exit 0
}

if {$view ne "check"} {
    flow_error "VIEW is $view, not abstract, ss, tt, ff, sdc, sdc_compare or check"
}

# CHECKS OF THE VIEWS
# Each check reads a written view against the final database and counts its faults, so
# that one run names every fault of a set.
set faults 0
proc fault {message} {
    puts "VIEW-FAULT: $message"
    incr ::faults
}

proc read_text {file} {
    if {![file isfile $file]} {
        flow_error "$file is missing"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

read_db $build/final/$design.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# CLOCK TO OUTPUT
# Reads the first table entry of each clock-to-output arc of a view, late (setup) and
# early (hold, the groups with an sdf_cond), rising and falling.
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $open+1 $index-1]
                }
            }
        }
    }
    flow_error "unclosed group at character $start"
}

proc clock_to_output {file text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        flow_error "$file has no pin $pin"
    }
    set body [group_body $text $start]
    set figures {}
    set from 0
    while {[set at [string first "timing()" $body $from]] >= 0} {
        set arc [group_body $body $at]
        set from [expr {$at + [string length $arc]}]
        if {![regexp {timing_type\s*:\s*rising_edge\s*;} $arc]} {
            continue
        }
        set kind [expr {[string match *sdf_cond* $arc] ? "early" : "late"}]
        foreach edge {rise fall} {
            set pattern [format {cell_%s\([^)]*\)\s*\{\s*values\("([-0-9.eE+]+)} $edge]
            if {![regexp $pattern $arc -> value]} {
                flow_error "$file: $pin has a clock arc without cell_$edge"
            }
            dict set figures "$kind $edge" $value
        }
    }
    foreach key {{late rise} {late fall} {early rise} {early fall}} {
        if {![dict exists $figures $key]} {
            flow_error "$file: $pin has no $key clock-to-output arc"
        }
    }
    return $figures
}

foreach corner {ss tt ff} {
    set liberty($corner) [read_text $dir/${design}_$corner.lib]
}
set report [open $work/clock_to_output.txt w]
puts $report "clock to output at the first table entry, ps"
puts $report [format "%-18s %-11s %9s %9s %9s" pin arc SS TT FF]
set out_of_order 0
foreach pin {rn_pred_valid[0] ls_vfy_done[0]} {
    foreach corner {ss tt ff} {
        set figures($corner) [clock_to_output $dir/${design}_$corner.lib $liberty($corner) $pin]
    }
    foreach key {{late rise} {late fall} {early rise} {early fall}} {
        set ss [dict get $figures(ss) $key]
        set tt [dict get $figures(tt) $key]
        set ff [dict get $figures(ff) $key]
        set verdict ok
        if {!($ff < $tt && $tt < $ss)} {
            set verdict "not SS > TT > FF"
            incr out_of_order
        }
        puts $report [format "%-18s %-11s %9.2f %9.2f %9.2f  %s" $pin $key $ss $tt $ff $verdict]
    }
}
close $report
puts [read_text $work/clock_to_output.txt]
if {$out_of_order > 0} {
    fault "$out_of_order clock-to-output arcs are out of corner order"
}

# LIBERTY ARCS
# Every input has setup and hold and every output a clock-to-output arc against clk, at
# each corner. Only inputs that drive nothing, outputs tied to a constant and ports held
# by case analysis in the functional SDC go without.
# A net is tied when a tie cell drives it, straight or through buffers.
proc tied {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set held [regexp -all -inline -line {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)} [read_text ${mode_sdc_prefix}_func.sdc]]
set held [lmap {- port} $held { set port }]
set exempt {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set net [$term getNet]
    if {[$term getSigType] in {POWER GROUND} || $name eq "clk"} {
        continue
    }
    if {$name in $held} {
        dict set exempt $name "held by case analysis"
    } elseif {[$term getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        dict set exempt $name "drives nothing"
    } elseif {[$term getIoType] eq "OUTPUT" && [tied $net]} {
        dict set exempt $name "tied"
    }
}
foreach corner {ss tt ff} {
    set text $liberty($corner)
    set cell [string first "cell (\"$design\")" $text]
    if {$cell < 0} {
        fault "${design}_$corner.lib has no cell $design"
        continue
    }
    set text [string range $text $cell end]
    set starts [regexp -all -indices -inline {\n    pin\("([^"]+)"\)} $text]
    lappend starts [list [string length $text] 0] {}
    set arcs {}
    foreach {whole name} [lrange $starts 0 end-2] {next -} [lrange $starts 2 end] {
        set pin [string range $text {*}$name]
        set body [string range $text [lindex $whole 0] [lindex $next 0]]
        set kinds {}
        foreach {- related type} [regexp -all -inline {related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+)} $body] {
            lappend kinds $related:$type
        }
        dict set arcs $pin $kinds
    }
    set missing 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND} || $name eq "clk" || [dict exists $exempt $name]} {
            continue
        }
        if {![dict exists $arcs $name]} {
            fault "${design}_$corner.lib has no pin $name"
            incr missing
            continue
        }
        set needed [expr {[$term getIoType] eq "INPUT" ? {clk:setup_rising clk:hold_rising} : {clk:rising_edge}}]
        foreach kind $needed {
            if {$kind ni [dict get $arcs $name]} {
                fault "${design}_$corner.lib: $name has no [string map {clk: {} _ { }} $kind] arc against clk"
                incr missing
            }
        }
    }
    if {$missing == 0} {
        flow_note "${design}_$corner.lib: every port has its arcs against clk, [dict size $exempt] exempt"
    }
}

# ABSTRACT
# Against the final database: the die's size, every signal pin on its layer and shape,
# the supply pins on the M9 straps and every routing layer closed over the die.
set lef [read_text $dir/$design.lef]
proc microns_text {dbu} {
    return [format %.3f [microns $dbu]]
}
proc box_text {x0 y0 x1 y1} {
    return [join [lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]]
}
if {![regexp -line {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> width height]} {
    fault "$design.lef gives no SIZE"
} elseif {[format %.3f $width] ne [microns_text [$die dx]] || [format %.3f $height] ne [microns_text [$die dy]]} {
    fault "$design.lef is $width x $height um, the layout [microns_text [$die dx]] x [microns_text [$die dy]] um"
}

set macro_at [string first "\nMACRO $design\n" $lef]
set lef_pins {}
set obstructions {}
set section ""
foreach line [split [string range $lef $macro_at end] \n] {
    if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
        set section pin
        dict set lef_pins $pin {}
    } elseif {[regexp {^  OBS\s*$} $line]} {
        set section obs
    } elseif {[regexp {^  END\s+\S+} $line] || [regexp {^  END\s*$} $line]} {
        set section ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$section eq "pin"} {
            dict lappend lef_pins $pin "$layer [box_text $x0 $y0 $x1 $y1]"
        } elseif {$section eq "obs"} {
            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        }
    } elseif {$section ne "" && ![regexp {^\s*(DIRECTION|USE|SHAPE|PORT|END)\M} $line]} {
        fault "$design.lef: unread line in $section: [string trim $line]"
    }
}

set signal_pins 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes "[[$box getTechLayer] getName] [box_text [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]"
        }
    }
    if {![dict exists $lef_pins $name]} {
        fault "$design.lef has no pin $name"
    } elseif {[lsort [dict get $lef_pins $name]] ne [lsort $shapes]} {
        fault "$design.lef: pin $name is [dict get $lef_pins $name], the layout has $shapes"
    }
}
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps "M9 [box_text [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]"
            }
        }
    }
    if {![dict exists $lef_pins $net]} {
        fault "$design.lef has no supply pin $net"
    } elseif {[lsort -unique [dict get $lef_pins $net]] ne [lsort -unique $straps]} {
        fault "$design.lef: pin $net is not the [llength $straps] M9 straps of the layout"
    }
}
set extra [llength [lsearch -all -inline -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]]
if {$extra != $signal_pins} {
    fault "$design.lef has $extra signal pins, the layout $signal_pins"
}

set die_box [box_text [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set covered 0
    if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= [microns [$die xMin]] && $y0 <= [microns [$die yMin]] && $x1 >= [microns [$die xMax]] && $y1 >= [microns [$die yMax]]} {
                set covered 1
            }
        }
    }
    if {!$covered} {
        fault "$design.lef does not close $layer over the die ($die_box)"
    }
}
flow_note "$design.lef: [dict size $lef_pins] pins read against $signal_pins signal ports and 2 supplies"

if {$faults > 0} {
    flow_error "$faults faults in the views of $dir"
}
flow_note "views of $dir: corner order, Liberty arcs and the abstract agree with the layout"
