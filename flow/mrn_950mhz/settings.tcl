# SETTINGS OF THE 950 MHZ GRADE
# Read by flow/mrn/setup.tcl over the settings of release 1.0 when make runs the grade's
# stages. Only what differs from 1.0 stands here, each with its reason.

# STAGES
# Two stages of the grade follow placement: plan builds the rst_n feedthrough to
# cfg_req_ready and the rn_flush tree; vtswap reads the placed timing at SS and puts the
# cells of the failing cones into SLVT, within the specification's 25% of the cells; the
# same swap runs on the routed database (vtswap_routed) ahead of the ECO stage.
set stages {floorplan swap gplace stitch place plan vtswap clock repair groute droute vtswap_routed eco fill final}

# PLANNED NETS
# rn_flush's sinks are grouped on a grid of this pitch, one SLVT driver a group.
set flush_group_um 20.0

# SLVT SWAP
# The swap aims well past the flow's setup margin of 10 ps: the clock tree took 36 ps from
# the placed slack of the worst paths (run grade-t2: +26.4 placed, -10.3 behind the
# tree). It may bring SLVT to 20% of the placed cells: repair and the tree add cells that
# are not SLVT, so the share can only fall from there, and the specification allows 25%.
set vtswap_target 60.0
set vtswap_max_share 0.20
set vtswap_rounds 30
set vtswap_paths 4000
# On the routed database the swap aims at the flow's setup margin, and leaves cells whose
# output has under 25 ps of hold slack: a swap there took hold under the ECO's margin of
# 15 ps, and the ECO's 841 hold buffers cost the tracker update 60 ps of setup once
# routed (run grade-t5).
set vtswap_routed_target 10.0
set vtswap_hold_guard 25.0

# ECO
# The routed grade is repaired to 10 ps of setup by the flow's extraction, as the repair
# stage aims: detailed routing took 20 to 23 ps from the global route's slack on runs
# grade-t3 and grade-a2, and the ECO with 1.0's margin of 0 left +3.3 ps.
set eco_setup_margin 10

# CONSTRAINTS OF THE MODES
# The grade's SDCs: those of 850 MHz with the period of 1.052 ns (shift 10 ns).
set mode_sdc_prefix constraints/mrn_950mhz
set views_sdc constraints/mrn_950mhz_views.sdc

# PINS
# Release 1.1's ports, as they are: the grade takes 1.1's place in the core.
set frozen_pins flow/mrn_950mhz/pins_1_1.tcl
