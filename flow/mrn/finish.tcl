source flow/mrn/setup.tcl
load_design finish
set dir [stage_dir finish]
file mkdir $dir

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $dir/$design.spef
report_stage finish
report_clock_min_period > $dir/min_period.txt

# VIEWS
write_abstract_lef $dir/$design.lef
foreach corner $corners {
    write_timing_model -corner $corner $dir/${design}_$corner.lib
}
save_stage finish {def verilog sdc odb}
