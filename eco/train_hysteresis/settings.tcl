# SETTINGS OF THE TRAIN-HYSTERESIS ECO
# The spare base's settings hold. The ECO's stages are its own: the edit joins spares on
# the spare base's final database, route routes the touched nets alone, and final writes
# the parasitics and reports. No repair: resized or added cells would break the base
# layers.
source flow/mrn_950mhz_spares/settings.tcl
set stages {edit route final}
