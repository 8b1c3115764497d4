# ----------------------------------------------------------------------------
# felis_ppe_flow.sdc     Implementation constraints, scan controls free
# ----------------------------------------------------------------------------

# Functional clocks and budgets with scan_en and scan_mode left unset. Every
# shift path (QN to SI) is then timed for hold at the functional clocks, whose
# hold checks equal those of the shift mode, and is repaired with the rest.
set mode       func
set scan_state free

# ----------------------------------------------------------------------------
# Hold margins at input ports
# ----------------------------------------------------------------------------

# Hold on a path from an input port read up to 21 ps lower extracted than at
# the placement estimate (runs r5, r9 and r12), where repair works to a margin
# of 15 ps, and the global-route estimate, which the last repair reads, gave
# such a path up to 3.4 ps more than the placement estimate (run r14). Each
# group's minimum input delay is therefore lowered by its own worst drop plus
# 10 ps, less those 15 ps, so that repair adds data-path delay before
# routing. The probe ports read higher extracted on their own clock branch,
# and ahb_hsel too, so they get none. The ECO sets port_hold_margins to 0
# and judges by sign-off's delays.
if {![info exists port_hold_margins] || $port_hold_margins} {
    set hold_margin_reset        12
    set hold_margin_fabric_reset 17
    set hold_margin_scan_in      15
    set hold_margin_ahb          41
}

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
