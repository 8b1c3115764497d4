# ----------------------------------------------------------------------------
# synth_scan.tcl         Synthesis counts and scan flop swap
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB_DIR)/report.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

set channel [open $::env(REPORTS_DIR)/synth_cells.txt w]
report_cell_counts $channel "synthesized netlist"

# Reset synchronizers stay plain flops and join no chain
scan_swap scan_en {*reset_sync*}

report_cell_counts $channel "with scan flops"
close $channel
