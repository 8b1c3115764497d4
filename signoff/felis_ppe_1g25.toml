# ----------------------------------------------------------------------------
# felis_ppe_1g25.toml     Sign-off of felis_ppe at the 1.25 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/felis_ppe_1g25.limits.toml", "signoff/felis_ppe.common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/felis_ppe_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/felis_ppe_1g25_shift.sdc"]

# The accumulate loop's aim at 800 ps is judged by the project's clock
# check at this grade (checks/clock_targets.tcl); sign-off gives no figure
# for one path

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload's activity at the grade's own clock. The bench takes the
# first period_ns it is given, ahead of the design's 909 ps.
[power]
workload = "+test=workload +seed=1 +period_ns=0.8"
