# ----------------------------------------------------------------------------
# place_scan.tcl         Scan chains of felis_ppe by location
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB_DIR)/scan.tcl

# Seven chains on clk_core, gated or not, and one on hclk. No chain ends on a
# synchronizer stage, so no shift path starts a crossing.
scan_stitch {{clk_core 7} {hclk 1}} 2.7 {*sync*} $::env(RESULTS_DIR)/scan_chains.txt

# Port and timing-driven buffers of global placement need their supplies
global_connect

estimate_parasitics -placement
