# SETTINGS OF THE 950 MHZ GRADE
# Read by flow/mrn/setup.tcl over the settings of release 1.0 when make runs the grade's
# stages. Only what differs from 1.0 stands here, each with its reason.

# STAGES
# The SLVT swap follows placement: it reads the placed timing at SS and puts the cells of
# the failing cones into SLVT, within the specification's 25% of the cells.
set stages {floorplan swap gplace stitch place vtswap clock repair groute droute eco fill final}

# SLVT SWAP
# The swap aims past the flow's setup margin of 10 ps, for what the clock tree's skew and
# the routed wires take from placed timing. It may bring SLVT to 20% of the placed cells:
# repair and the tree add cells that are not SLVT, so the share can only fall from there,
# and the specification allows 25%.
set vtswap_target 25.0
set vtswap_max_share 0.20
set vtswap_rounds 12
set vtswap_paths 4000
