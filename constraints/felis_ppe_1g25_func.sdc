# ----------------------------------------------------------------------------
# felis_ppe_1g25_func.sdc Functional mode constraints, 1.25 GHz grade
# ----------------------------------------------------------------------------

set grade      1g25
set mode       func
set scan_state 0

source [file join [file dirname [info script]] felis_ppe.sdc]
