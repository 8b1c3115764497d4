# ----------------------------------------------------------------------------
# place_repair.tcl       Setup repair after placement buffering
# ----------------------------------------------------------------------------

# SDF* is barred so that synthesis maps no scan flop, which also bars the
# swapped SDFH from sizing. Free its LVT sizes here: a loaded SDFHx1 QN was
# the first stage of the worst paths.
unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_L]

# A select net of 106 loads read 348 ps of slew after extraction (run r3)
# against the 320 ps Liberty limit, where the estimate had kept it under.
# Wide nets are split here rather than in the constraints that global
# placement reads, whose timing-driven repair then diverged (GPL-0307).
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
