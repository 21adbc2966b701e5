# SETTINGS OF THE BANK-INTERLEAVE ECO
# Release 3.0's settings hold. The edit swaps drivers on 3.0's final database, route
# routes the touched nets alone, and final writes the parasitics and reports. No repair:
# a resized or added cell would break the base layers.
source flow/mrn_compact/settings.tcl
set stages {edit route final}
