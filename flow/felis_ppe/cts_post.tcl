# ----------------------------------------------------------------------------
# cts_post.tcl           Memory clocks, loop leaf, port budgets and repair
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB_DIR)/clock.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

hang_memories $block $::memory_clock_pins BUFx12f_ASAP7_75t_L clk_core

# ----------------------------------------------------------------------------
# Accumulate loop on one leaf
# ----------------------------------------------------------------------------

# The energy registers launch and capture the single-cycle loop, so they
# share one leaf buffer and see no skew between them.
set loop_pins {}
foreach inst [$block getInsts] {
    if {[string match {u_window.energy*} [$inst getName]]} {
        lappend loop_pins [$inst findITerm CLK]
    }
}
join_one_leaf $block $loop_pins BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/felis_ppe_flow.sdc
set_propagated_clock [all_clocks]

# Input ports have no minimum delay, and the 5% derates on each side of
# the insertion delay leave about 40 ps of hold to fix at every probe
# register. The platform bars the delay cells (*xp*); they take that in one
# or two cells where plain buffers need five.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

estimate_parasitics -placement
puts "clock arrival by register group (count, least, mean, most)"
arrival_summary {u_probe_in.p0_* u_probe_in.p1_* u_set_table.* u_gather.* u_pair.* u_mac.* u_window.* u_ctrl.* u_ahb_regs.* u_table_load.*}
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
