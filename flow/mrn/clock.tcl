source flow/mrn/setup.tcl
load_design clock
set block [ord::get_db_block]

# MACRO CLOCK PINS
# Every macro port is clocked through its own gate, whose clock pin is a sink of the
# register tree. A macro clock pin on the clock net itself would get a tree of its own,
# clocked ahead of the registers.
set gated_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            flow_error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        incr gated_pins
    }
}
flow_note "$gated_pins macro clock pins, each behind a clock gate"

# CLOCK TREE
# With an aim in the settings, the tree is built to that slew at every pin of the clock
# network at the slow corner, not at the register pins alone.
if {$clock_slew_aim ne ""} {
    set_max_transition $clock_slew_aim -clock_path [all_clocks]
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# PROPAGATED CLOCKS
# The constraints are read again with the tree built, so that the port budgets count from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc_checked
estimate_parasitics -placement
run_hook clock_balance
repair_clock_nets
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew > [stage_dir clock]/skew.txt
report_clock_arrivals [stage_dir clock]/clock.txt
report_stage clock
save_stage clock {odb def}
