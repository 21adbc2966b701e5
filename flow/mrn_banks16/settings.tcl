# SETTINGS OF THE SIXTEEN-BANK DERIVATIVE
# Read by flow/mrn/setup.tcl over the settings of release 1.0 when make runs this level's
# stages. Only what differs from 1.0 stands here, each with its reason.

# MACROS
# Sixteen 64x64 predictor banks in place of eight 128x64. The specification gives no power
# for the 64x64: its figures for the 128x64 (1.6 mW, 8,192 bits) and the 32x46 (0.7 mW,
# 1,472 bits), fitted linearly in bits, give 1.05 mW for 4,096 bits, taken as 1.1 mW.
set macro_masters {fakeregfile_64x64 fakeregfile_32x46}
set macro_power {fakeregfile_64x64 1.1e-3 fakeregfile_32x46 0.7e-3}

# STAGES
# The spare cells are placed as fixed cells after the macros, taps, pins and scan swap and
# before global placement, as in release 3.0.
set stages {floorplan swap spares gplace stitch place clock repair groute droute eco fill final}

# FLOORPLAN
# The outline fixed at RTL freeze: the first full pass's routed cells, taps, macros and
# spares (13,301.7 um2) at 52% utilization, 2:1 on 1.0's 0.27 um grid with 1.0's core
# margin (runs/banks16.rst). The trial outline before it was 108.27 x 216.54 um.
set die_width 114.75
set die_height 229.50
set utilization 0.52
set predictor_bank_count 16
set macro_columns_script flow/mrn_banks16/columns.tcl
# Each 64x64 pin face takes at least the 32x46's channel of 1.0, since channels sized from
# the cell counts alone routed with shorts at the pin edges (release 3.0, run compact-t3).
set wide_channel_min 6.80
set narrow_channel_min 0.0
# west: every column faces west; mirrored: A and C face B and D across shared channels.
set predictor_arrangement west

# PINS
# Release 1.1's ports on the same edges and in the same order, their positions scaled
# with the edges (scripts/scale_pins.tcl).
set frozen_pins flow/mrn_banks16/pins.tcl

# SCAN
# The spare flops keep D, SI and SE on their cluster's tie nets and stay off the chains.
set scan_skip_tie_cells {TIEHI* TIELO*}

# SPARE CLUSTERS
# Release 2.1's mix of 18 cells a cluster, on a grid of about 20 um over the core.
set spare_columns 5
set spare_rows 11
set spare_extra_centres {}
set spare_mix {
    dff   SDFHx1_ASAP7_75t_R  2
    nand  NAND2x1_ASAP7_75t_R 2
    nor   NOR2x1_ASAP7_75t_R  2
    inv   INVx1_ASAP7_75t_R   2
    ao    AO22x1_ASAP7_75t_R  3
    oa    OA22x2_ASAP7_75t_R  1
    xor   XOR2x1_ASAP7_75t_R  1
    buf   BUFx4_ASAP7_75t_R   1
    port  BUFx4f_ASAP7_75t_R  1
    hold  BUFx2_ASAP7_75t_R   1
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tied_high {nand}
set spare_reach_um 8.0
set spare_macro_margin_um 0.54
set spare_pin_channels {fakeregfile_64x64 6.8 fakeregfile_32x46 2.0}

# COLLAR CELLS
# Three full passes failed slew at SS on a macro's input net, each time on a different pin:
# a collar mux or a hold cell that global placement drew out of the macro's pin channel,
# towards the training logic east of column D, drove a wire that ran round the macro
# (design review SB-5). The channels were sized for each pin's collar mux and hold cells,
# so those cells go back into them.
set collar_channels {fakeregfile_64x64 6.80 fakeregfile_32x46 6.80}

# CLOCK TREE
# The tree built to the libraries' limits met 60 ps at the register pins but not inside:
# at SS the port's wire to the root buffer read 74.5 ps and buffer and clock gate inputs
# up to 67.8 ps on the full pass banks16-t4. The whole network aims at 45 ps at the slow
# corner, which placed estimates read as 44.8 ps at worst, so that routing keeps it under 60.
set clock_slew_aim 45

# TIMING REPAIR
# Release 3.0's hold margins and hold cells (its settings give the reasons).
set hold_margin 12
set eco_hold_margin 12
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# The flow repaired slew before the hold cells went in and never after, and the routed
# wires of those cells read up to 0.414 ns at sign-off against 0.32. Slew and load are
# repaired again once they are in, by the routed block's extraction in the ECO stage, with
# a tenth of each limit in hand for the difference from sign-off's extraction.
set repair_design_after_hold 1
set late_repair_margin 10
# The tree built to the slew aim clocks the macros' gated branches up to 47 ps ahead of the
# registers that launch into them, and the routed block read +3.9 ps of setup where the
# full pass before the aim read +29.3 (runs banks16-t5 and banks16-t4). The ECO stage
# repairs setup on the routed block to 25 ps by its own extraction, which reads setup
# about 10 ps below sign-off, so that sign-off keeps part one's margin of +23.8 ps.
set eco_setup_margin 25

# MODES IN THE FLOW
# Repair, ECO and the final report time scan shift beside the functional mode, so that the
# shift paths from scan_en get their hold repaired where the flow can see them. The flow
# of 3.0 timed only the functional SDC, which holds scan_en at 0, and left scan_en's hold in
# shift the least margin of the block (design review BI-8).
set mode_stages {repair eco final}
