source flow/mrn/setup.tcl
set dir $build/views
file mkdir $dir
set view $::env(VIEW)

# CLOCK TO OUTPUT CHECK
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

proc clock_to_output {file pin} {
    set channel [open $file]
    set text [read $channel]
    close $channel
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

if {$view eq "check"} {
    set pins {rn_pred_valid[0] ls_vfy_done[0]}
    set report [open $dir/clock_to_output.txt w]
    puts $report "clock to output at the first table entry, ps"
    puts $report [format "%-18s %-11s %9s %9s %9s" pin arc SS TT FF]
    set failed 0
    foreach pin $pins {
        foreach corner {ss tt ff} {
            set figures($corner) [clock_to_output $dir/${design}_$corner.lib $pin]
        }
        foreach key {{late rise} {late fall} {early rise} {early fall}} {
            set ss [dict get $figures(ss) $key]
            set tt [dict get $figures(tt) $key]
            set ff [dict get $figures(ff) $key]
            set verdict ok
            if {!($ff < $tt && $tt < $ss)} {
                set verdict "not SS > TT > FF"
                incr failed
            }
            puts $report [format "%-18s %-11s %9.2f %9.2f %9.2f  %s" $pin $key $ss $tt $ff $verdict]
        }
    }
    close $report
    puts [exec cat $dir/clock_to_output.txt]
    if {$failed > 0} {
        flow_error "$failed clock-to-output arcs are out of corner order"
    }
    exit 0
}

# ABSTRACT AND NETLIST
read_db $build/final/$design.odb
if {$view eq "abstract"} {
    write_abstract_lef $dir/$design.lef
    write_verilog $dir/$design.v
    exit 0
}

# CORNER
# One corner a session, with only its own libraries. A fast view written with the slow
# corner also loaded took the slow minimum period and differed in its setup and hold checks.
if {$view ni {ss tt ff}} {
    flow_error "VIEW is $view, not abstract, check, ss, tt or ff"
}
define_corners $view

# LIBRARIES
# The flavours that the layout uses, and the macros' typical views, which serve every corner.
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
set libraries [lsearch -all -inline -regexp [kit_libs [string toupper $view]] "_([join $flavours |])VT_"]
foreach library [concat $libraries $macro_libs] {
    read_liberty -corner $view $library
}
foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq ""} {
        flow_error "cell $master has no Liberty view at $view"
    }
}
flow_note "$view: flavours [join $flavours {, }] from [llength $libraries] libraries, and the macros' typical views"

# PARASITICS
# The kit's rules hold one model, so each corner's SPEF is the same extraction. The
# parasitics come before the constraints, whose port budgets count from the clock
# arrivals.
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/${design}_$view.spef
read_spef -corner $view $dir/${design}_$view.spef

# CONSTRAINTS
set clock_tree_built 1
set sdc_file constraints/mrn_views.sdc
read_sdc_checked

# LIBERTY
write_timing_model -corner $view -library_name ${design}_$view $dir/${design}_$view.lib
flow_note "$view: setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"
