# ----------------------------------------------------------------------------
# clock_targets.tcl      Clock tree and loop targets of felis_ppe
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 10.4. The gated branches start at their
# clock gates, ahead of the registers, so the skew over all registers is
# wider than between neighbours. Memories lie within 45 ps of the mean.
set clock_target(clk_core_insertion_ps_slow) 500
set clock_target(clk_core_skew_ps_slow)      150
set clock_target(clk_core_insertion_ps_fast) 350
set clock_target(clk_core_skew_ps_fast)      130
set clock_target(hclk_insertion_ps_slow)     350
set clock_target(hclk_skew_ps_slow)          90
set clock_target(hclk_insertion_ps_fast)     250
set clock_target(hclk_skew_ps_fast)          70
set clock_target(memory_window_ps)           45

# FELIS-PPE Specification, sections 7 and 10.4
set clock_target(memory_master)              fakeram_256x128
set clock_target(loop_registers)             {u_window.energy*}
set clock_target(loop_compare)               {u_window.compare_energy*}
set clock_target(loop_clear)                 {u_window.open*}
set clock_target(loop_trigger)               {u_window.trig_over_budget* u_window.trig_out*}

# FELIS-PPE Specification, section 10.4: the loop's registers part on one
# net at most four cells above their clock pins (a leaf, the gate's root and
# the gate; a leaf and three heads), and lie within a few ps of each other
set clock_target(loop_tree_cells)            4
set clock_target(loop_skew_ps_slow)          15
set clock_target(loop_skew_ps_fast)          15

# Release 1.4's aim for the accumulate loop at SS, judged when clk_core runs
# at the 1.25 GHz grade's period. Both grades time one layout, so at 1.1 GHz
# the loop has 109 ps more, and there it is held to positive slack only.
set clock_target(loop_slack_aim_ps)          100
set clock_target(loop_slack_aim_period_ps)   800

# FELIS-PPE Specification, section 10.4: the registers of each probe
# pipeline stage hang on that stage's branch
set clock_target(probe_stages) {
    P0 {u_probe_in.p0_*}
    P1 {u_probe_in.p1_count*}
    P2 {u_probe_in.p2_count*}
}
