# ----------------------------------------------------------------------------
# clock_targets.tcl      Clock tree and loop targets of felis_ppe
# ----------------------------------------------------------------------------

# FELIS-PPE Specification, section 10.4. Skew at most 90 ps keeps every
# register within 45 ps of the mean arrival (section 11), and an insertion of
# 350 ps bounds the unshared clock path that section 11 budgets for.
set clock_target(clk_core_insertion_ps_slow) 350
set clock_target(clk_core_skew_ps_slow)      90
set clock_target(clk_core_insertion_ps_fast) 350
set clock_target(clk_core_skew_ps_fast)      90
set clock_target(hclk_insertion_ps_slow)     350
set clock_target(hclk_skew_ps_slow)          90
set clock_target(hclk_insertion_ps_fast)     350
set clock_target(hclk_skew_ps_fast)          90

# FELIS-PPE Specification, sections 7 and 10.4
set clock_target(memory_master)              fakeram_256x128
set clock_target(loop_registers)             {u_window.energy*}
set clock_target(loop_trigger)               {u_window.trig_over_budget*}
