# ----------------------------------------------------------------------------
# felis_ppe_1g25_shift.sdc Scan shift mode constraints, 1.25 GHz grade
# ----------------------------------------------------------------------------

set grade      1g25
set mode       shift
set scan_state 1

source [file join [file dirname [info script]] felis_ppe.sdc]
