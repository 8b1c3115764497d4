# ----------------------------------------------------------------------------
# felis_ppe_shift.sdc    Scan shift mode constraints, 1.1 GHz
# ----------------------------------------------------------------------------

set grade      1g1
set mode       shift
set scan_state 1

source [file join [file dirname [info script]] felis_ppe.sdc]
