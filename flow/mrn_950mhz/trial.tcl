# SETTINGS OF THE 950 MHZ GRADE'S TRIAL
# The grade's settings with the stages of release 1.0: the netlist synthesized at 1.052 ns,
# placed on the frozen floorplan with 1.1's ports, before any planned net or SLVT swap.
source flow/mrn_950mhz/settings.tcl
set stages {floorplan swap gplace stitch place clock repair groute droute eco fill final}
