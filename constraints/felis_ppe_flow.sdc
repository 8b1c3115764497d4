# ----------------------------------------------------------------------------
# felis_ppe_flow.sdc     Implementation constraints, scan controls free
# ----------------------------------------------------------------------------

# Functional clocks and budgets with scan_en and scan_mode left unset. Every
# shift path (QN to SI) is then timed for hold at the functional clocks, whose
# hold checks equal those of the shift mode, and is repaired with the rest.
# The layout closes at the 1.25 GHz grade, which also covers 1.1 GHz
set grade      1g25
set mode       func
set scan_state free

# ----------------------------------------------------------------------------
# Hold margins at input ports
# ----------------------------------------------------------------------------

# Hold on a path from an input port reads up to about 21 ps lower extracted
# than at the placement estimate, where repair works to a margin of 15 ps,
# and the global-route estimate, which the last repair reads, can give such
# a path a few ps more than the placement estimate. Each group's minimum
# input delay is therefore lowered by its own worst drop plus 10 ps, less
# those 15 ps, so that repair adds data-path delay before routing. The probe
# ports get 19 ps as well, because on their own clock branch they can read
# up to about 24 ps lower. ahb_hsel reads higher extracted and gets none.
# The ECO sets port_hold_margins to 0 and judges by sign-off's delays.
if {![info exists port_hold_margins] || $port_hold_margins} {
    set hold_margin_probe        19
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

# No sign-off mode times a path from scan_en or scan_mode: func and shift
# both hold them constant by case analysis, and the specification names no
# mode in which they switch. Their setup at the functional period is no path
# of either mode, and would only grow their trees. Their hold checks stay, so
# that repair gives these paths hold delay all the same.
set_false_path -setup -from [get_ports {scan_en scan_mode}]
