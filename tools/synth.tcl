# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)

# The first library sets the time unit (ps), so the macros' views, in ns, come last.
read_liberty {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# CELLS
# Barred by the platform (x1p and xp sizes), with no scan twin (DFFHQx4, DFFLQx4,
# DFFASRHQNx1), latches, and the scan flops themselves, which replace plain flops after
# the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

# REGISTERS
# Every register of the text stays under its name and polarity, so that the netlist pairs
# with the RTL in equivalence and in the register-level comparison of sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# COLLAR MUXES
# The BIST collar muxes keep their own module, so that synthesis folds none of them into
# the functional address and data logic and each macro input has exactly one.
set_keep_hierarchy mrn_bist_mux*

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
set_reset_inputs rst_n
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
set out $::env(SYNTH_DIR)
synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -digits 1 > $out/paths.txt
report_checks -path_count 2000 -format end -digits 1 > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record -flat $out/registers.tsv

# NETLIST
write_netlist -flat $out/$::env(SYNTH_TOP).v
