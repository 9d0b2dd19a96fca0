# After the clock tree: repair, then the SLVT share
source $::env(LANDFALL_SCRIPTS)/post_cts.tcl
source $::env(LANDFALL_SCRIPTS)/vt_share_asap7.tcl
