set chains 16
set balance 1.10
set bench tests/cases/scan_flush_tb.sv

proc fail {message} {
    puts "SCAN FLUSH FAIL: $message"
    exit 1
}

if {[llength $argv] < 3} {
    puts stderr "usage: tclsh scripts/scan_flush.tcl NETLIST OUT_DIR MODEL..."
    exit 2
}
set netlist [lindex $argv 0]
set out_dir [lindex $argv 1]
set models [lrange $argv 2 end]

# INPUTS
# The simulator's command, with its file list out_dir/files.f and the bench as its top,
# comes from make in SIMULATE.
foreach path [list $bench $netlist {*}$models] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
if {![info exists ::env(SIMULATE)] || [string trim $::env(SIMULATE)] eq ""} {
    fail "no simulator command in SIMULATE"
}

# FLOPS OF THE NETLIST
# A spare flop, told by its connections, is on no chain and is not counted. A used spare
# keeps its name and is counted as any other flop.
source [file join [file dirname [info script]] netlist.tcl]
foreach path $models {
    read_model $path
}
read_netlist $netlist
find_spares
set scan_flops 0
set plain_flops 0
set spare_flops 0
foreach instance [array names master] {
    if {![regexp {^(SDF[HL]|DFF)} $master($instance) -> type]} {
        continue
    }
    if {[info exists spare($instance)]} {
        incr spare_flops
    } elseif {$type eq "DFF"} {
        incr plain_flops
    } else {
        incr scan_flops
    }
}
if {$scan_flops < $chains} {
    fail "$netlist has $scan_flops scan flops"
}

# SHIFT
# Twice the mean chain length and some margin, so that every chain of a balanced set
# delivers its whole length of bits after its first one.
set cycles [expr {2 * (($scan_flops + $chains - 1) / $chains) + 200}]
file mkdir $out_dir
set list [open $out_dir/files.f w]
foreach path [list $bench $netlist {*}$models] {
    puts $list [file normalize $path]
}
close $list
set log $out_dir/simulation.log
set start [clock milliseconds]
set status [catch {exec {*}$::env(SIMULATE) +cycles=$cycles >& $log}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# RESULTS
# Every line of the run is read: the bench's own lines, and nothing else.
set channel [open $log]
set lines [split [string trimright [read $channel]] \n]
close $channel
set verdict ""
array set length {}
set problems {}
foreach line $lines {
    if {[regexp {^scan_flush: chain (\d+) length (\d+) inverted ([01]) checked (\d+) mismatches (\d+)$} $line -> chain bits inverted checked mismatches]} {
        if {[info exists length($chain)]} {
            lappend problems "chain $chain reported twice"
        }
        set length($chain) $bits
        set inversion($chain) $inverted
        if {$mismatches != 0} {
            lappend problems "chain $chain: $mismatches of $checked bits wrong"
        } elseif {$checked < $bits} {
            lappend problems "chain $chain: only $checked bits checked after a length of $bits"
        }
    } elseif {[regexp {^scan_flush: chain (\d+) never known in (\d+) cycles$} $line -> chain -]} {
        lappend problems "chain $chain: scan_out\[$chain\] never known"
    } elseif {[regexp {^scan_flush: chain \d+ mismatch at cycle \d+: out [01xz]$} $line]} {
        puts $line
    } elseif {$line eq "SCAN FLUSH PASS"} {
        set verdict pass
    } elseif {[regexp {^SCAN FLUSH FAIL: \d+ chains$} $line]} {
        set verdict fail
    } else {
        fail "unparsed line in $log: $line"
    }
}
if {$status != 0 && $verdict ne "fail"} {
    fail "the simulation stopped with an error (see $log)"
}
if {$verdict eq ""} {
    fail "the simulation gave no verdict (see $log)"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![info exists length($chain)] && [lsearch -glob $problems "chain $chain:*"] < 0} {
        lappend problems "chain $chain not reported"
    }
}

# BALANCE
set report [open $out_dir/report.txt w]
puts $report "chain  length  inverted"
set lengths {}
foreach chain [lsort -integer [array names length]] {
    puts $report [format "%5d  %6d  %8d" $chain $length($chain) $inversion($chain)]
    lappend lengths $length($chain)
}
if {[llength $lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set sum [tcl::mathop::+ {*}$lengths]
    puts $report "shortest $shortest, longest $longest, sum $sum of $scan_flops scan flops"
    if {$longest > $balance * $shortest} {
        lappend problems "chains of $shortest to $longest flops are not balanced within 10%"
    }
    if {$sum != $scan_flops} {
        lappend problems "the chains hold $sum flops, the netlist $scan_flops scan flops"
    }
}
if {$plain_flops != 0} {
    lappend problems "$plain_flops flops of the netlist have no scan input"
}
puts $report "[array size spare] spare cells by their connections, $spare_flops of them flops, left out"
puts $report "$cycles shift cycles in $seconds s"
foreach problem $problems {
    puts $report "fault: $problem"
}
close $report

set channel [open $out_dir/report.txt]
puts -nonewline [read $channel]
close $channel
if {[llength $problems] > 0} {
    fail "[llength $problems] faults"
}
puts "SCAN FLUSH PASS: $chains chains of $shortest to $longest flops, $sum flops, every bit checked"
