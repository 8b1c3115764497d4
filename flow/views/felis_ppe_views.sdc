# ----------------------------------------------------------------------------
# felis_ppe_views.sdc    Constraints for the timing models
# ----------------------------------------------------------------------------

# Functional clocks with scan_en and scan_mode left free, so that each model
# carries the arcs of both modes. The arcs do not depend on the period, so
# one model serves both grades.
set grade      1g25
set mode       func
set scan_state free

# write_timing_model adds a port's driving cell to every arc from that port,
# and the clock ports' drivers to every check and clock-to-output. The top
# times its own drivers, so the shared file's set_driving_cell lines are
# skipped while it is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] .. .. constraints felis_ppe.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# A 20 ps edge at every input stands in for the top's drivers. It is about
# what the shared file's BUFx2 gives on a short port net at SS.
set_input_transition 20 [all_inputs]
