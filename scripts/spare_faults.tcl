proc fail {message} {
    puts "SPARE FAULTS FAIL: $message"
    exit 1
}

set cases {unchained untied_flop untied_gate inversion hold bist}
if {[llength $argv] < 5 || [lindex $argv 0] ni $cases} {
    puts stderr "usage: tclsh scripts/spare_faults.tcl [join $cases |] NETLIST DEF|- OUT_DIR MODEL..."
    exit 2
}
lassign $argv case netlist def_file out_dir
set models [lrange $argv 4 end]
foreach path [list $netlist {*}$models {*}[expr {$def_file eq "-" ? {} : [list $def_file]}]] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}

# SPARES BY CONNECTION
# The faults are put on the first spares in name order that the shared rule finds, so that
# on an ECO's layout they fall on spares that it left unused.
source [file join [file dirname [info script]] netlist.tcl]
foreach path $models {
    read_model $path
}
read_netlist $netlist
find_spares

proc first_spare {pattern} {
    foreach instance [lsort -dictionary [array names ::spare]] {
        if {[regexp $pattern $::master($instance)]} {
            return $instance
        }
    }
    fail "no spare $pattern in $::netlist"
}

# FAULTS
# Each edit puts one pin of an instance on a net; a net that is not in the netlist is made.
file mkdir $out_dir
set wires {}
switch $case {
    unchained {
        # A used flop whose scan input was left tied: data from logic, output into a gate.
        set flop [first_spare {^SDFH}]
        set gate [first_spare {^INV}]
        set edits [list [list $flop D rst_n] [list $flop QN spare_fault_q] [list $gate A spare_fault_q]]
        set wires spare_fault_q
    }
    untied_flop {
        set flop [first_spare {^SDFH}]
        set edits [list [list $flop SE scan_en]]
    }
    untied_gate {
        set gate [first_spare {^NAND2}]
        set edits [list [list $gate A rst_n]]
    }
    inversion {
        # A spare flop joined alone into a chain ahead of a working flop, whose scan input
        # comes straight from another flop's output.
        set flop [first_spare {^SDFH}]
        set next ""
        foreach instance [lsort -dictionary [array names master]] {
            if {[string match SDFH* $master($instance)] && ![info exists spare($instance)]
                && [info exists pin_net($instance,SI)] && [regexp {^[A-Za-z_][\w$]*$} $pin_net($instance,SI)]
                && [info exists driver($pin_net($instance,SI))] && [string match SDFH* $master($driver($pin_net($instance,SI)))]} {
                set next $instance
                break
            }
        }
        if {$next eq ""} {
            fail "no chain link between two flops in $netlist"
        }
        set edits [list [list $flop SI $pin_net($next,SI)] [list $flop SE $pin_net($next,SE)] \
                       [list $flop QN spare_fault_q] [list $next SI spare_fault_q]]
        set wires spare_fault_q
    }
    hold {
        # A used flop that holds its complement and has no reset: unknown for ever.
        set flop [first_spare {^SDFH}]
        set edits [list [list $flop D spare_fault_q] [list $flop QN spare_fault_q]]
        set wires spare_fault_q
        set channel [open $out_dir/used.txt w]
        puts $channel "$flop hold without reset"
        close $channel
    }
    bist {
        # A spare gate on the collar select as a second mux level ahead of a read address pin.
        set macro u_verify.u_bank_p0_even.g_32x46.u_sram.u_macro
        set gate [first_spare {^NAND2}]
        set selects [lmap instance [array names master] {
            if {![string match u_bist.bist_active* $instance] || $kind($instance) ne "sequential"} continue
            set instance
        }]
        if {[llength $selects] != 1 || ![info exists pin_net($macro,raddr_in\[4\])]} {
            fail "no single collar select, or no $macro raddr_in\[4\], in $netlist"
        }
        set select [lindex $outputs([lindex $selects 0]) 0]
        set edits [list [list $gate A $pin_net($macro,raddr_in\[4\])] [list $gate B $select] \
                       [list $gate Y spare_fault_y] [list $macro raddr_in\[4\] spare_fault_y]]
        set wires spare_fault_y
    }
}
foreach edit $edits {
    puts "edit: [join $edit { }]"
}

# NETLIST
# Scalar pins are rewritten or added in the instance's statement. Of a bus pin only the
# most significant bit, the first in its concatenation, can be moved.
set input [open $netlist]
set output [open $out_dir/[file tail $netlist] w]
set declared 0
set inside ""
set done 0
while {[gets $input line] >= 0} {
    if {!$declared && [regexp {^\s*wire\s} $line]} {
        foreach wire $wires {
            puts $output " wire $wire;"
        }
        set declared 1
    }
    if {$inside eq "" && [regexp {^\s*[A-Za-z_]\w*\s+\\?(\S+)\s*\(} $line -> name]} {
        set pending [lmap edit $edits {
            if {[lindex $edit 0] ne $name} continue
            lrange $edit 1 2
        }]
        if {$pending ne {}} {
            set inside $name
        }
    }
    if {$inside ne ""} {
        set left {}
        foreach edit $pending {
            lassign $edit pin net
            if {[regexp {^(\w+)\[\d+\]$} $pin -> bus]} {
                if {[regsub "\\.$bus\\(\\x7b\[^,\]+" $line ".$bus\(\x7b$net" line]} {
                    incr done
                    continue
                }
            } elseif {[regsub "\\.$pin\\(\[^()\]*\\)" $line ".$pin\($net\)" line]} {
                incr done
                continue
            }
            lappend left $edit
        }
        set pending $left
        if {[string first ";" $line] >= 0} {
            foreach edit $pending {
                lassign $edit pin net
                if {[string match *\[* $pin]} {
                    break
                }
                regsub {\)\s*;\s*$} $line ",\n    .$pin\($net\));" line
                incr done
            }
            set inside ""
        }
    }
    puts $output $line
}
close $input
close $output
if {$done != [llength $edits]} {
    fail "$done of [llength $edits] edits made in the netlist"
}

# DEF
# Each edited pin leaves its net and joins the named one, which is made where it is new.
proc def_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

if {$def_file ne "-"} {
    set moves {}
    foreach edit $edits {
        lassign $edit instance pin net
        lappend moves "( [def_name $instance] $pin )" [def_name $net]
    }
    set input [open $def_file]
    set output [open $out_dir/[file tail $def_file] w]
    set section ""
    set removed 0
    set added 0
    while {[gets $input line] >= 0} {
        if {[regexp {^NETS (\d+) ;$} $line -> count]} {
            set section nets
            set line "NETS [expr {$count + [llength $wires]}] ;"
        } elseif {$line eq "END NETS"} {
            foreach wire $wires {
                set pins [lmap {token net} $moves {
                    if {$net ne $wire} continue
                    set token
                }]
                puts $output "    - $wire [join $pins { }] + USE SIGNAL ;"
                incr added [llength $pins]
            }
            set section ""
        } elseif {$section eq "nets"} {
            foreach {token net} $moves {
                set at [string first $token $line]
                if {$at >= 0} {
                    set line [string replace $line $at [expr {$at + [string length $token]}]]
                    incr removed
                }
            }
            if {[regexp {^    - (\S+)} $line -> name]} {
                foreach {token net} $moves {
                    if {$net eq $name} {
                        set line [string replace $line 0 [expr {5 + [string length $name]}] "    - $name $token "]
                        incr added
                    }
                }
            }
        }
        puts $output $line
    }
    close $input
    close $output
    if {$added != [llength $edits]} {
        fail "$added of [llength $edits] pins joined their nets in the DEF"
    }
    puts "DEF: $removed pins taken off their nets, $added joined"
}
puts "SPARE FAULTS: $case written to $out_dir"
