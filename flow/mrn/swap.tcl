source flow/mrn/setup.tcl
load_design swap

# SCAN FLOPS
# Each plain flop is made again, under its own name and on its own nets, as its scan twin,
# which keeps D, CLK and QN and adds SE and SI. No flop of the design has an asynchronous
# reset, so every one has a twin.
proc swap_flop {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL"} {
            flow_error "$name: [$master getName] has no pin $pin"
        }
        $iterm connect $net
    }
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set plain [[$inst getMaster] getName]
    if {[regsub $scan_flop_from $plain $scan_flop_to scan]} {
        swap_flop $inst [[ord::get_db] findMaster $scan]
        incr swapped
    }
}
set plain_left [llength [insts_by_master DFF*]]
if {$plain_left > 0} {
    flow_error "$plain_left flops have no scan twin"
}
flow_note "$swapped flops swapped to scan flops"

# PLACEHOLDER SCAN PATHS
# Until the chains are stitched by location, each scan flop shifts into itself and takes
# the scan enable straight from its port, so that every new pin is timed in placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    flow_error "scan_en drives nothing"
}
foreach inst [insts_by_master SDFH*] {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_QN]
        $output connect $net
    }
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
}

check_supplies 1
report_stage swap
save_stage swap
