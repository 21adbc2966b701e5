proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# PIN DIRECTIONS
# Taken from the cell and macro models: each declaration line of a module gives the
# direction and width of its pins. Primitives are skipped.
proc read_model {path} {
    set module ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
            set module $name
            set ::is_model($module) 1
            continue
        }
        if {[regexp {^\s*(endmodule|primitive)\M} $line]} {
            set module ""
            continue
        }
        if {$module eq "" || ![regexp {^\s*(input|output|inout)\s+(.*)$} $line -> direction rest]} {
            continue
        }
        regsub {//.*$} $rest {} rest
        regsub -all {\m(wire|reg|logic)\M} $rest {} rest
        set msb 0
        set lsb 0
        set vector 0
        if {[regexp {^\s*\[(\d+):(\d+)\]\s*(.*)$} $rest -> msb lsb rest]} {
            set vector 1
        }
        foreach name [split [string map {; "" ) ""} $rest] ,] {
            set name [string trim $name]
            if {$name ne ""} {
                set ::pin_direction($module,$name) $direction
                set ::pin_range($module,$name) [list $vector $msb $lsb]
                lappend ::model_pins($module) $name
            }
        }
    }
}

# The kit's models are RVT only, and an LVT or SLVT cell has the pins of its RVT twin.
proc model_of {master} {
    regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} model
    return $model
}

proc kind_of {master} {
    switch -regexp -- $master {
        {^(BUF|HB)}        { return buffer }
        {^INV}             { return inverter }
        {^(SDF|DFF|DHL|DLL|ICG)} { return sequential }
        {^fakeregfile_}    { return macro }
        {^TIE}             { return tie }
        default            { return logic }
    }
}

# NETLIST
# One flat module of cell instances with named connections, port and wire declarations,
# and plain assigns. Any other statement, or text left over in an instance's connections,
# stops the check through the fail of the script that sources this file.
proc net_bits {expression} {
    set expression [string trim $expression]
    if {$expression eq ""} {
        return {}
    }
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach part [split $inner ,] {
            lappend bits {*}[net_bits $part]
        }
        return $bits
    }
    if {[regexp {^1'b([01])$} $expression -> value]} {
        return [list "1'b$value"]
    }
    if {[regexp {^\\(\S+)$} $expression -> name]} {
        return [list $name]
    }
    if {[regexp {^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
        set bits {}
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }
    if {[regexp {^([A-Za-z_][\w$]*)\s*\[(\d+)\]$} $expression -> name bit]} {
        return [list "$name\[$bit\]"]
    }
    if {[regexp {^[A-Za-z_][\w$]*$} $expression]} {
        if {[info exists ::net_range($expression)]} {
            return [net_bits "$expression\[[join $::net_range($expression) :]\]"]
        }
        return [list $expression]
    }
    fail "unparsed connection '$expression'"
}

proc connect {instance pin direction net} {
    if {[string match 1'b* $net]} {
        return
    }
    set ::pin_net($instance,$pin) $net
    if {$direction eq "output"} {
        if {[info exists ::driver($net)]} {
            fail "net $net has two drivers, $::driver($net) and $instance"
        }
        set ::driver($net) $instance
        lappend ::outputs($instance) $net
    } else {
        lappend ::loads($net) [list $instance $pin]
        lappend ::inputs($instance) $net
    }
}

# Fills master, kind, pin_net, driver, loads, inputs and outputs. Input ports drive their
# nets, and output ports are loads.
proc read_netlist {netlist} {
    set text [read_text $netlist]
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set statements [split $text ";"]
    unset text
    set module_seen 0
    foreach statement $statements {
        set statement [string trim $statement]
        if {[regexp {^(.*?)\s*\mendmodule\M\s*$} $statement -> statement]} {
            if {$statement eq ""} {
                continue
            }
        }
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^module\s} $statement]} {
            if {$module_seen} {
                fail "$netlist holds more than one module; give a flat netlist"
            }
            set module_seen 1
            continue
        }
        if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> declaration msb lsb names]} {
            foreach name [split $names ,] {
                set name [string trim $name]
                regexp {^\\(\S+)$} $name -> name
                if {$msb ne ""} {
                    set ::net_range($name) [list $msb $lsb]
                }
                if {$declaration in {input output}} {
                    set port_kind($name) $declaration
                }
            }
            continue
        }
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
            set left [net_bits $left]
            set right [net_bits $right]
            if {[llength $left] != 1 || [llength $right] != 1} {
                fail "unparsed assign '$statement'"
            }
            set instance "assign [lindex $left 0]"
            set ::master($instance) assign
            set ::kind($instance) buffer
            connect $instance A input [lindex $right 0]
            connect $instance Y output [lindex $left 0]
            continue
        }
        if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell name body]} {
            fail "unparsed statement '[string range $statement 0 80]'"
        }
        regexp {^\\(\S+)$} $name -> name
        set model [model_of $cell]
        if {![info exists ::is_model($model)]} {
            fail "no model gives the pins of $cell ($name)"
        }
        set ::master($name) $cell
        set ::kind($name) [kind_of $cell]
        set pairs [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body]
        regsub -all {\.(\w+)\s*\(([^()]*)\)} $body {} rest
        if {[string trim $rest " \t\n,"] ne ""} {
            fail "unparsed connections of $name: '[string range [string trim $rest] 0 80]'"
        }
        foreach {- pin expression} $pairs {
            if {![info exists ::pin_direction($model,$pin)]} {
                fail "$name: $cell has no pin $pin"
            }
            set bits [net_bits $expression]
            lassign $::pin_range($model,$pin) is_vector msb lsb
            if {!$is_vector} {
                if {[llength $bits] > 1} {
                    fail "$name: [llength $bits] nets on pin $pin"
                }
                foreach net $bits {
                    connect $name $pin $::pin_direction($model,$pin) $net
                }
                continue
            }
            if {[llength $bits] != abs($msb - $lsb) + 1} {
                fail "$name: [llength $bits] nets on the [expr {abs($msb - $lsb) + 1}] bits of $pin"
            }
            set bit $msb
            set step [expr {$msb >= $lsb ? -1 : 1}]
            foreach net $bits {
                connect $name "$pin\[$bit\]" $::pin_direction($model,$pin) $net
                incr bit $step
            }
        }
    }
    unset statements
    foreach name [array names port_kind] {
        if {[info exists ::net_range($name)]} {
            set bits [net_bits "$name\[[join $::net_range($name) :]\]"]
        } else {
            set bits [list $name]
        }
        foreach net $bits {
            if {$port_kind($name) eq "input"} {
                set ::driver($net) "port $name"
            } else {
                lappend ::loads($net) [list "port $name" $net]
            }
        }
    }
}

# SPARE CELLS
# A cell is a spare when none of its outputs reaches a load and every input pin but a
# flop's clock is on a net that a tie cell drives, whatever its name. A tie cell whose nets
# reach spares alone is a spare too. A cell with its outputs open and some inputs tied,
# others not, is half tied: an edit left unfinished. Fills spare and half_tied.
proc output_open {instance} {
    if {[info exists ::outputs($instance)]} {
        foreach net $::outputs($instance) {
            if {[info exists ::loads($net)]} {
                return 0
            }
        }
    }
    return 1
}

proc find_spares {} {
    array unset ::spare
    array unset ::half_tied
    set ties {}
    foreach instance [array names ::kind] {
        set model [model_of $::master($instance)]
        if {$::kind($instance) eq "tie"} {
            lappend ties $instance
            continue
        }
        if {![info exists ::model_pins($model)] || ![output_open $instance]} {
            continue
        }
        set tied 0
        set other 0
        foreach pin $::model_pins($model) {
            if {$::pin_direction($model,$pin) ne "input" || ($::kind($instance) eq "sequential" && $pin eq "CLK")} {
                continue
            }
            set driver ""
            if {[info exists ::pin_net($instance,$pin)] && [info exists ::driver($::pin_net($instance,$pin))]} {
                set driver $::driver($::pin_net($instance,$pin))
            }
            if {[info exists ::kind($driver)] && $::kind($driver) eq "tie"} {
                incr tied
            } else {
                incr other
            }
        }
        if {$tied > 0 && $other == 0} {
            set ::spare($instance) 1
        } elseif {$tied > 0} {
            set ::half_tied($instance) 1
        }
    }
    foreach instance $ties {
        set alone 1
        foreach net [expr {[info exists ::outputs($instance)] ? $::outputs($instance) : {}}] {
            if {![info exists ::loads($net)]} {
                continue
            }
            foreach load $::loads($net) {
                if {![info exists ::spare([lindex $load 0])]} {
                    set alone 0
                }
            }
        }
        if {$alone} {
            set ::spare($instance) 1
        }
    }
}
