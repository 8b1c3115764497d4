# ----------------------------------------------------------------------------
# place_repair.tcl       Setup repair after placement buffering
# ----------------------------------------------------------------------------

# SDF* is barred so that synthesis maps no scan flop, which also bars the
# swapped SDFH from sizing. Its LVT sizes are freed here, because a loaded
# SDFHx1 QN otherwise starts the worst paths.
unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_L]

# Wide nets are split, because extraction can put a select net of about a
# hundred loads over the 320 ps Liberty slew limit where the estimate keeps
# it under. The limit is set here rather than in the constraints that global
# placement reads, whose timing-driven repair diverges with it (GPL-0307).
set_max_fanout 40 [current_design]
estimate_parasitics -placement
repair_design

# Both corners are loaded, so setup is repaired where it is worst (slow)
estimate_parasitics -placement
repair_timing_helper -setup

# Repair buffers need their supplies before the next stage
global_connect
report_worst_slack -max
report_tns
