# ----------------------------------------------------------------------------
# place_congestion.tcl   Global route estimate of a placed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
set odb [expr {[info exists ::env(SUMMARY_ODB)] ? $::env(SUMMARY_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb

# The flow's own layer adjustments; nothing is written back
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_iterations 30 -verbose
