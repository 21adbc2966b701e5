# SLVT SWAP ON THE ROUTED GRADE
# The swap of vtswap.tcl on the routed database, with extracted parasitics, ahead of the
# ECO stage: it takes the paths that detailed routing left under the target, without
# moving a cell or a wire. The ECO stage then repairs the ends that still miss its margins.
set vtswap_stage vtswap_routed
source flow/mrn_950mhz/vtswap.tcl
