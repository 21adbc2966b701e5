# CELLS AND LEAKAGE BY THRESHOLD FLAVOUR
# Counts the standard cells of a layout's DEF by flavour (LVT, RVT, SLVT; taps, fill and
# macros are not counted) and sums each flavour's leakage from the kit's Liberty at TT,
# the sign-off power check's corner, and at SS. A cell's leakage is the mean of its
# leakage_power values to VDD over the states that Liberty lists, as if each state were
# equally likely: an estimate, which the sign-off power check does not use.
# usage: tclsh flow/mrn_950mhz/flavours.tcl LAYOUT.def OUT.txt
if {[llength $argv] != 2} {
    puts stderr "usage: tclsh flow/mrn_950mhz/flavours.tcl LAYOUT.def OUT.txt"
    exit 2
}
lassign $argv def_file out_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# MASTERS OF THE LAYOUT
set channel [open $def_file]
set inside 0
array set used {}
while {[gets $channel line] >= 0} {
    if {!$inside && [regexp {^COMPONENTS \d+ ;} $line]} {
        set inside 1
        continue
    }
    if {$inside} {
        if {[string match "END COMPONENTS*" $line]} {
            set inside 2
            break
        }
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            incr used($master)
        }
    }
}
close $channel
if {$inside != 2} {
    puts stderr "flavours: $def_file has no complete COMPONENTS section"
    exit 1
}

# LEAKAGE OF EACH CELL
proc read_leakage {file corner} {
    if {[string match *.gz $file]} {
        set channel [open |[list zcat $file]]
    } else {
        set channel [open $file]
    }
    set cell ""
    set value ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell \((\S+)\)} $line -> cell]} {
            set sum($cell) 0.0
            set count($cell) 0
        } elseif {[regexp {^\s*value : ([-0-9.eE+]+);} $line -> value]} {
        } elseif {$cell ne "" && [regexp {^\s*related_pg_pin : VDD;} $line] && $value ne ""} {
            set sum($cell) [expr {$sum($cell) + $value}]
            incr count($cell)
            set value ""
        } elseif {[regexp {^\s*leakage_power \(\)} $line]} {
            set value ""
        }
    }
    close $channel
    foreach cell [array names sum] {
        if {$count($cell) > 0} {
            set ::leakage($corner,$cell) [expr {$sum($cell) / $count($cell) * 1e-12}]
        }
    }
}
foreach corner {TT SS} {
    foreach vt {L R SL} {
        foreach file [glob $lib_dir/asap7sc7p5t_*_${vt}VT_${corner}_nldm_2*.lib*] {
            read_leakage $file $corner
        }
    }
}

# SUMS
array set count {L 0 R 0 SL 0}
array set total {}
foreach corner {TT SS} {
    foreach flavour {L R SL} {
        set total($corner,$flavour) 0.0
    }
}
set missing {}
foreach master [array names used] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr count($flavour) $used($master)
    foreach corner {TT SS} {
        if {![info exists leakage($corner,$master)]} {
            lappend missing $corner/$master
            continue
        }
        set total($corner,$flavour) [expr {$total($corner,$flavour) + $used($master) * $leakage($corner,$master)}]
    }
}
if {[llength $missing]} {
    puts stderr "flavours: no leakage in Liberty for [lrange [lsort -unique $missing] 0 9]"
    exit 1
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
foreach corner {TT SS} {
    set all($corner) [expr {$total($corner,L) + $total($corner,R) + $total($corner,SL)}]
}
set out [open $out_file w]
puts $out "# $def_file, written by flow/mrn_950mhz/flavours.tcl; leakage in uW, an estimate"
puts $out [format "%-7s %7s %7s %10s %7s %10s %7s" flavour cells share leak_TT share leak_SS share]
foreach flavour {L R SL} name {LVT RVT SLVT} {
    puts $out [format "%-7s %7d %6.2f%% %10.1f %6.1f%% %10.1f %6.1f%%" $name $count($flavour) \
        [expr {100.0 * $count($flavour) / $cells}] \
        [expr {1e6 * $total(TT,$flavour)}] [expr {100.0 * $total(TT,$flavour) / $all(TT)}] \
        [expr {1e6 * $total(SS,$flavour)}] [expr {100.0 * $total(SS,$flavour) / $all(SS)}]]
}
puts $out [format "%-7s %7d %6.2f%% %10.1f %6.1f%% %10.1f %6.1f%%" all $cells 100.0 [expr {1e6 * $all(TT)}] 100.0 [expr {1e6 * $all(SS)}] 100.0]
close $out
puts [read [open $out_file]]
