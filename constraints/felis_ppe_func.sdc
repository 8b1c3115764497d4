# ----------------------------------------------------------------------------
# felis_ppe_func.sdc     Functional mode constraints, 1.1 GHz
# ----------------------------------------------------------------------------

set grade      1g1
set mode       func
set scan_state 0

source [file join [file dirname [info script]] felis_ppe.sdc]
