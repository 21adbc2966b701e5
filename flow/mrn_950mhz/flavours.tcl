# CELLS AND LEAKAGE BY THRESHOLD FLAVOUR
# Counts the standard cells of a final database by flavour (LVT, RVT, SLVT; taps, fill
# and macros are not counted) and sums each flavour's leakage from the kit's Liberty at
# TT, the sign-off power check's corner, and at SS. Written to FLOW_DIR/final/flavours.txt.
source flow/mrn/setup.tcl
set corners {typical slow}
set corner_libs(typical) [concat [kit_libs TT] $macro_libs]
set ::stages [concat $::stages flavours]
load_design flavours

proc flavour_of {master} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        return $flavour
    }
    return ""
}

array set count {L 0 R 0 SL 0}
foreach corner $corners {
    array set leakage [list $corner,L 0.0 $corner,R 0.0 $corner,SL 0.0]
}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set flavour [flavour_of $master]
    if {$flavour eq "" || [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
        continue
    }
    incr count($flavour)
    foreach corner $corners {
        set leakage($corner,$flavour) [expr {$leakage($corner,$flavour) + [lindex [sta::instance_power $inst $corner] 2]}]
    }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set out [open $build/final/flavours.txt w]
puts $out "flavour cells share_pct leakage_tt_uw leakage_tt_share_pct leakage_ss_uw leakage_ss_share_pct"
foreach corner $corners {
    set total($corner) [expr {$leakage($corner,L) + $leakage($corner,R) + $leakage($corner,SL)}]
}
foreach flavour {L R SL} {
    puts $out [format "%s %d %.2f %.1f %.1f %.1f %.1f" [dict get {L LVT R RVT SL SLVT} $flavour] $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}] \
        [expr {1e6 * $leakage(typical,$flavour)}] [expr {100.0 * $leakage(typical,$flavour) / $total(typical)}] \
        [expr {1e6 * $leakage(slow,$flavour)}] [expr {100.0 * $leakage(slow,$flavour) / $total(slow)}]]
}
puts $out [format "all %d 100.00 %.1f 100.0 %.1f 100.0" $cells [expr {1e6 * $total(typical)}] [expr {1e6 * $total(slow)}]]
close $out
flow_note "cells and leakage by flavour:\n[exec cat $build/final/flavours.txt]"
