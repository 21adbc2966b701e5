# SETTINGS OF THE SPARE BASE
# Read over 1.0's settings as the grade's are, for the spare base of release 2.1 and the
# metal-only ECO on it. The grade's settings hold; what differs stands below.
source flow/mrn_950mhz/settings.tcl

# STAGES
# No repair and no ECO stage: both would resize or add cells of 2.0, which the frozen
# placement forbids. The spare stage places, connects and routes its own cells and nets
# on 2.0's final database, and final writes the parasitics and reports.
set stages {spares final}

# SPARE CLUSTERS
# Cluster centres on a grid over the core, so that no cell stands more than about 15 um
# from one (half the diagonal of a 20.3 x 20.5 um cell of the grid is 14.4 um). A centre
# that falls in a keep-out takes the nearest free sites around it.
set spare_pitch_x 20.3
set spare_pitch_y 20.5
# Extra clusters beside the configuration registers at the north edge, the training
# decision between the predictor's east column and the record banks, and the verify
# result logic east of the store tables: the logic that changes after release.
set spare_extra_centres {
    {22.0 203.0} {36.0 201.0}
    {65.0 105.0} {65.0 122.0}
    {98.0 104.0} {98.0 128.0}
}
# Cells of one cluster, as kind, master and count. Inputs of NAND2 cells are tied high and
# all others low, so that both tie cells of a cluster have loads.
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
# Cells of a cluster take free sites within this distance of its centre.
set spare_reach_um 8.0
# Keep-outs: each macro with a margin of two rows, and a channel on the pin side of each
# bank, where the read crossbar, the collars and the hold buffers of the macro pins
# crowd: the whole channel beside a predictor bank, 2 um beside a record or store table
# bank. A cluster at a record bank's pins moved a write data net there by 5.5 um.
set spare_macro_margin_um 0.54
set spare_pin_channels {fakeregfile_128x64 5.0 fakeregfile_32x46 2.0}
# A spare flop joins a clock leaf only if every register of that leaf has this much setup
# slack at its output and hold slack at its inputs by the flow's extraction, and only if
# the leaf has a sink within the reach of the cluster's centre (Manhattan distance). A pair of spare flops
# adds about 2 fF, a few ps on the leaf.
set spare_leaf_setup_guard 15.0
set spare_leaf_hold_guard 10.0
set spare_leaf_reach_um 40.0
# The flops of a cluster stand up to this far from its centre, toward their leaf.
set spare_flop_offset_um 14.0
