# ----------------------------------------------------------------------------
# place_repair.tcl       Setup repair after placement buffering
# ----------------------------------------------------------------------------

# SDF* is barred so that synthesis maps no scan flop, which also bars the
# swapped SDFH from sizing. Free its LVT sizes here: a loaded SDFHx1 QN was
# the first stage of the worst paths.
unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_L]

# Both corners are loaded, so setup is repaired where it is worst (slow)
estimate_parasitics -placement
repair_timing_helper -setup

# Repair buffers need their supplies before the next stage
global_connect
report_worst_slack -max
report_tns
