set bench tests/cases/reset_xcheck_tb.sv

proc fail {message} {
    puts "RESET XCHECK FAIL: $message"
    exit 1
}

if {[llength $argv] < 3 || [lindex $argv 1] ni {zero x}} {
    puts stderr "usage: tclsh scripts/reset_xcheck.tcl OUT_DIR zero|x SOURCE..."
    exit 2
}
set out_dir [lindex $argv 0]
set data [lindex $argv 1]
set sources [lrange $argv 2 end]

# INPUTS
# The simulator's command, with its file list out_dir/files.f and the bench as its top,
# comes from make in SIMULATE.
foreach path [list $bench {*}$sources] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
if {![info exists ::env(SIMULATE)] || [string trim $::env(SIMULATE)] eq ""} {
    fail "no simulator command in SIMULATE"
}

# RUN
file mkdir $out_dir
set list [open $out_dir/files.f w]
foreach path [list $bench {*}$sources] {
    puts $list [file normalize $path]
}
close $list
set log $out_dir/simulation_$data.log
set start [clock milliseconds]
set status [catch {exec {*}$::env(SIMULATE) +data=$data >& $log}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# RESULTS
# Every line of the run is read: the bench's own lines, and nothing else.
set channel [open $log]
set lines [split [string trimright [read $channel]] \n]
close $channel
set verdict ""
set summary ""
set faults {}
foreach line $lines {
    if {[regexp {^reset_xcheck: cycle \d+ \S+.*$} $line]} {
        lappend faults [string range $line 14 end]
    } elseif {[regexp {^reset_xcheck: data (zero|x), (\d+) cycles, (\d+) faults$} $line -> - cycles count]} {
        set summary "$cycles cycles, $count faults"
    } elseif {$line eq "RESET XCHECK PASS"} {
        set verdict pass
    } elseif {$line eq "RESET XCHECK FAIL"} {
        set verdict fail
    } else {
        fail "unparsed line in $log: $line"
    }
}
foreach fault $faults {
    puts "fault: $fault"
}
if {$verdict eq "" || $summary eq ""} {
    fail "the simulation gave no verdict (see $log)"
}
if {$status != 0} {
    fail "the simulation stopped with an error (see $log)"
}
if {$verdict ne "pass" || [llength $faults] > 0} {
    fail "data $data, $summary"
}
puts "RESET XCHECK PASS: data $data, $summary, in $seconds s"
