# SETTINGS OF THE COMPACT DERIVATIVE
# Read by flow/mrn/setup.tcl over the settings of release 1.0 when make runs the compact
# level's stages. Only what differs from 1.0 stands here, each with its reason.

# STAGES
# The spare cells are placed as fixed cells after the macros, taps, pins and scan swap and
# before global placement, so that placement and routing work round them.
set stages {floorplan swap spares gplace stitch place clock repair groute droute eco fill final}

# FLOORPLAN
# 2:1 on 1.0's 0.27 um grid with 1.0's core margin, 20% less area than 1.0's die. The
# core holds 1.0's cells, taps and macros at its freeze (10,790 um2) at 65.2% and about 66%
# with the spares, so the fit check before the tree and repair allows that share.
set die_width 92.61
set die_height 185.22
set utilization 0.66

# PINS
# Release 1.1's ports on the same edges and in the same order, their positions scaled
# with the edges (scripts/scale_pins.tcl).
set frozen_pins flow/mrn_compact/pins.tcl

# SCAN
# The spare flops keep D, SI and SE on their cluster's tie nets and stay off the chains.
set scan_skip_tie_cells {TIEHI* TIELO*}

# SPARE CLUSTERS
# 2.1's count and mix: 56 clusters of 18 cells. 5 x 10 centres on a grid over the core
# (18.1 x 18.3 um, so that no cell stands more than 13 um from one) and 6 more beside
# the configuration registers, the training decision and the verify result logic.
set spare_columns 5
set spare_rows 10
set spare_extra_centres {
    {19.6 181.3} {32.2 179.5}
    {58.1 93.8} {58.1 109.0}
    {87.5 92.9} {87.5 114.3}
}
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
set spare_pin_channels {fakeregfile_128x64 5.0 fakeregfile_32x46 2.0}

# TIMING REPAIR
# The hold margins come from the flow's measured correlation with sign-off: the flow's
# extraction read hold at FF up to 9 ps above sign-off's on 1.0's routed layouts (runs
# full2 to full6), so every repair aims at 12 ps, where 1.0 kept 15. The SDC's 8 ps of
# hold uncertainty stands apart from it. With 15 ps at the routed ECO alone the ECO
# added 1,135 hold cells (run compact-t4).
set hold_margin 12
set eco_hold_margin 12
# Hold is repaired with the kit's hold cells, which the dont-use list bars elsewhere: at FF
# HB4xp67 gives 37.8 ps for 0.102 um2 (371 ps/um2) against BUFx2's 16.7 ps for 0.073 um2
# (229 ps/um2). RVT, so that SS costs the paths' setup no more than needed.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
