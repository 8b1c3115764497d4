# ----------------------------------------------------------------------------
# felis_ppe_flow.sdc     Implementation constraints, scan controls free
# ----------------------------------------------------------------------------

# Functional clocks and budgets with scan_en and scan_mode left unset. Every
# shift path (QN to SI) is then timed for hold at the functional clocks, whose
# hold checks equal those of the shift mode, and is repaired with the rest.
set mode       func
set scan_state free

# ORFS copies this file into its results folder, so the shared file is found
# from the project folder that the flow's settings export.
source $::env(PROJECT_DIR)/constraints/felis_ppe.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# scan_en and scan_mode are static in func and switch only in shift, at
# 100 MHz, where each sign-off mode times them. Their setup at the functional
# period is no real path, and would only grow their trees. Hold stays.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
