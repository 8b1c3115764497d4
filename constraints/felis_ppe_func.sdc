# ----------------------------------------------------------------------------
# felis_ppe_func.sdc     Functional mode constraints
# ----------------------------------------------------------------------------

set mode       func
set scan_state 0

source [file join [file dirname [info script]] felis_ppe.sdc]
