# NAMED PATHS OF THE 950 MHZ GRADE
# Writes, for the stage named by PATHS_STAGE, the worst late path at SS of each kind that
# the plan names: the rst_n feedthrough to cfg_req_ready, rn_flush into the block, the
# tracker update (tracker register to tracker register) and the worst two of the block,
# cell by cell with each cell's flavour in its name (_L, _R, _SL). A placed stage is timed
# on the placement's wire estimate, a routed one on extracted parasitics.
source flow/mrn/setup.tcl
set stage $::env(PATHS_STAGE)
set index [lsearch $::stages $stage]
if {$index < 0} {
    flow_error "no stage $stage"
}
set ::stages [linsert $::stages [expr {$index + 1}] paths]
load_design paths
if {$index < [lsearch $::stages droute]} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $rcx_rules -for_timing
}
set out $build/$stage/named_paths.txt
set fields {slew capacitance fanout}
set tracker_launch [get_pins -quiet -hierarchical u_tracker.*/CLK]
set tracker_capture [get_pins -quiet -hierarchical u_tracker.*/D]
if {[llength $tracker_launch] == 0 || [llength $tracker_capture] == 0} {
    flow_error "no tracker registers found"
}
set channel [open $out w]
puts $channel "# Named paths of stage $stage in $build, SS, written by flow/mrn_950mhz/paths.tcl"
close $channel
foreach {title command} [list \
    "worst two paths of the block" [list report_checks -path_delay max -scenes slow -group_path_count 2 -fields $fields -digits 1] \
    "rst_n to cfg_req_ready" [list report_checks -path_delay max -scenes slow -from [get_ports rst_n] -to [get_ports cfg_req_ready] -fields $fields -digits 1] \
    "rn_flush into the block" [list report_checks -path_delay max -scenes slow -from [get_ports rn_flush] -fields $fields -digits 1] \
    "tracker update" [list report_checks -path_delay max -scenes slow -from $tracker_launch -to $tracker_capture -fields $fields -digits 1]] {
    set channel [open $out a]
    puts $channel "\n=== $title"
    close $channel
    {*}$command >> $out
}
flow_note "named paths of $stage written to $out"
