# ----------------------------------------------------------------------------
# felis_ppe.toml          Sign-off of felis_ppe at 1.1 GHz
# ----------------------------------------------------------------------------

include = ["signoff/felis_ppe.limits.toml", "signoff/felis_ppe.common.toml"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/felis_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/felis_ppe_shift.sdc"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"

# ----------------------------------------------------------------------------
# Goals of this grade
# ----------------------------------------------------------------------------

# Release 1.4's power aim, at 1.1 GHz: the grade's run reports power at its
# own clock
[[goal]]
figure = "power_mw"
max    = 61.0
