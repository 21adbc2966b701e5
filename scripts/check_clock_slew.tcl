source flow/mrn/setup.tcl
set failures 0

proc fail {message} {
    puts "CHECK-FAIL: $message"
    incr ::failures
}

proc pass {message} {
    puts "CHECK-PASS: $message"
}

proc give_up {message} {
    fail $message
    puts "CHECK FAILED: $::failures"
    exit 1
}

# INPUTS
foreach {variable name} {CLOCK_SLEW_LAYOUT layout CLOCK_SLEW_SPEF spef CLOCK_SLEW_CORNER corner CLOCK_SLEW_MODE mode
                         CLOCK_SLEW_LIMIT_PS limit CLOCK_SLEW_REPORT report_file} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        give_up "$variable is not given"
    }
    set $name $::env($variable)
}
set corner [string toupper $corner]
if {$corner ni {SS TT FF}} {
    give_up "corner $corner is not SS, TT or FF"
}
if {![string is double -strict $limit] || $limit <= 0} {
    give_up "slew limit $limit is not a time in ps"
}
set mode_sdc ${mode_sdc_prefix}_$mode.sdc
if {[catch {kit_libs $corner} libraries]} {
    give_up "the kit's Liberty at $corner: $libraries"
}
set layout_files [expr {[string match *.odb $layout] ? [list $layout] : [concat $layout $tech_lef $cell_lefs $macro_lefs]}]
foreach file [concat $layout_files $spef $mode_sdc $libraries $macro_libs] {
    if {![file isfile $file]} {
        give_up "$file is missing"
    }
}
file mkdir [file dirname $report_file]

# LAYOUT, LIBERTY, PARASITICS, CONSTRAINTS
# Every flavour of the corner is read, whether or not the layout holds it. The macros have
# a typical view only, which serves every corner. The parasitics are read again after the
# constraints, because a port load set by the SDC is timed wrongly until then.
if {[string match *.odb $layout]} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}
foreach library [concat $libraries $macro_libs] {
    read_liberty $library
}
read_spef $spef
set clock_tree_built 1
tee -variable messages [list read_sdc $mode_sdc]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|matches nothing|empty)} $messages]
if {$unmatched > 0} {
    give_up "$unmatched constraints in $mode_sdc match nothing"
}
tee -variable messages [list read_spef $spef]
set mismatches [regexp -all -line {^\[WARNING STA-\d+\]} $messages]
if {$mismatches > 0} {
    fail "$spef does not match the layout: $mismatches warnings on reading it, first\
          [lindex [regexp -inline -line {^\[WARNING STA-\d+\].*$} $messages] 0]"
}

set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set clocks [all_clocks]
if {$clocks eq {}} {
    give_up "$mode_sdc creates no clock"
}
foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
        give_up "clock [get_full_name $clock] is ideal in $mode"
    }
}

# CLOCK NETWORK
# Traced from each clock's source through buffers, inverters, clock gates and any other
# gate to the clock pins of registers and macros, by the cells' Liberty.
set kinds {
    source          "clock sources"
    buffer_in       "buffer inputs"
    buffer_out      "buffer outputs"
    inverter_in     "inverter inputs"
    inverter_out    "inverter outputs"
    gate_in         "clock gate inputs"
    gate_out        "clock gate outputs"
    logic_in        "other gate inputs"
    logic_out       "other gate outputs"
    register        "register clock pins"
    macro           "macro clock pins"
}
set kind_of {}
set nets {}
set queue {}
foreach clock $clocks {
    foreach source [get_property $clock sources] {
        dict set kind_of [get_full_name $source] source
        lappend queue [get_nets -of_objects $source]
    }
}
set data_pins {}
set unviewed {}
while {$queue ne {}} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
        continue
    }
    dict set nets [get_full_name $net] $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell liberty_cell] eq ""} {
            lappend unviewed $name
            continue
        }
        set clock_port [get_property [get_property $pin liberty_port] is_clock]
        set through ""
        if {[get_property $cell is_clock_gate]} {
            set kind gate_in
            set through gate_out
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer_in
            set through buffer_out
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter_in
            set through inverter_out
        } elseif {[get_property $cell is_memory] || [get_property $cell is_macro]} {
            set kind macro
        } elseif {[get_property $cell is_sequential]} {
            set kind register
        } else {
            set kind logic_in
            set through logic_out
        }
        if {$kind in {gate_in macro register} && !$clock_port} {
            lappend data_pins $name
            continue
        }
        dict set kind_of $name $kind
        if {$through ne ""} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                dict set kind_of [get_full_name $output] $through
                lappend queue [get_nets -of_objects $output]
            }
        }
    }
}
if {$unviewed ne {}} {
    fail "[llength $unviewed] cells on the clock network have no Liberty view at $corner, first [lindex $unviewed 0]"
}
if {$data_pins ne {}} {
    fail "the clock reaches [llength $data_pins] data pins of registers, macros or clock gates, first [lindex $data_pins 0]"
}

# Every register and macro must hang on the traced network, or its clock pin goes unread.
set unreached {}
foreach cell [get_cells -filter "is_sequential == 1 || is_memory == 1 || is_macro == 1" *] {
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property [get_property $pin liberty_port] is_clock] && ![dict exists $kind_of [get_full_name $pin]]} {
            lappend unreached [get_full_name $pin]
        }
    }
}
if {$unreached ne {}} {
    fail "[llength $unreached] clock pins of registers and macros are not reached from a clock source, first [lindex $unreached 0]"
}

# Each net of the network must carry wire from the SPEF, or its slew is that of a bare pin load.
set bare {}
dict for {name net} $nets {
    if {!([get_property $net wire_capacitance] > 0)} {
        lappend bare $name
    }
}
if {$bare ne {}} {
    fail "[llength $bare] clock nets have no wire capacitance from $spef, first [lindex $bare 0]"
}

# SLEWS
# The late slew, the larger of rise and fall, at every pin of the network.
set count {}
set worst {}
set unread {}
set over {}
set unclocked 0
dict for {name kind} $kind_of {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    if {[get_property $pin clocks] eq ""} {
        incr unclocked
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
        lappend unread $name
        continue
    }
    set slew [expr {$slew * $to_ps}]
    dict incr count $kind
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$slew > $limit} {
        lappend over [list $slew $name $kind]
    }
}
set total [tcl::mathop::+ 0 {*}[dict values $count]]
set ends 0
foreach kind {register macro} {
    if {[dict exists $count $kind]} {
        incr ends [dict get $count $kind]
    }
}
if {$ends == 0} {
    give_up "no register or macro clock pin found from the clocks of $mode_sdc"
}
if {$unread ne {}} {
    fail "[llength $unread] clock pins have no slew at $corner in $mode, first [lindex $unread 0]"
}

# REPORT
set overall {0 ""}
dict for {kind figure} $worst {
    if {[lindex $figure 0] > [lindex $overall 0]} {
        set overall $figure
    }
}
set over [lsort -real -decreasing -index 0 $over]
set report [open $report_file w]
puts $report "Clock slew at $corner in $mode, late, the larger of rise and fall, limit $limit ps"
puts $report "layout $layout, parasitics $spef, constraints $mode_sdc"
puts $report "[llength $libraries] Liberty files of the kit at $corner, and the macros' typical views [join $macro_masters {, }]"
puts $report ""
puts $report [format "%-22s %6s %10s  %s" kind pins "worst ps" pin]
dict for {kind label} $kinds {
    if {[dict exists $count $kind]} {
        lassign [dict get $worst $kind] slew name
        puts $report [format "%-22s %6d %10.1f  %s" $label [dict get $count $kind] $slew $name]
    }
}
puts $report [format "%-22s %6d %10.1f  %s" "all pins" $total {*}$overall]
puts $report ""
puts $report "$unclocked of these pins reached by no clock in $mode"
puts $report "[llength $over] pins over $limit ps"
foreach entry $over {
    lassign $entry slew name kind
    puts $report [format "%10.1f  %s  (%s)" $slew $name [dict get $kinds $kind]]
}
puts $report ""
puts $report "The macros' clock pin capacitance comes from their typical-only views at every corner, so\
              the macro clock pins' slews, and those of the gate outputs that drive them, are estimates."
close $report

set summary "$corner $mode: [format %.1f [lindex $overall 0]] ps at [lindex $overall 1], worst of $total pins\
             ($ends register and macro clock pins), [llength $over] over $limit ps"
foreach entry [lrange $over 0 4] {
    lassign $entry slew name kind
    fail [format "%s %s: %.1f ps at %s (%s), over the limit of %s ps" $corner $mode $slew $name [dict get $kinds $kind] $limit]
}
if {$over ne {}} {
    fail $summary
} else {
    pass $summary
}
if {$failures > 0} {
    puts "CHECK FAILED: $failures"
    exit 1
}
puts "CHECK PASSED"
