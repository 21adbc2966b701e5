# SETTINGS OF THE BANK-INTERLEAVE ECO
# Release 3.0's settings hold. The edit swaps drivers on 3.0's final database, record
# gates the record write enables on spares (eco/record_write/edit.tcl), route routes the
# nets of both alone, and final writes the parasitics and reports. No repair: a resized
# or added cell would break the base layers.
source flow/mrn_compact/settings.tcl
set stages {edit record route final}
