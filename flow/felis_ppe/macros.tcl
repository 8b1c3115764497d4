# ----------------------------------------------------------------------------
# macros.tcl             Set-table memory placement of felis_ppe
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/plan.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set south [expr {double([[$block getCoreArea] yMin]) / $units}]

set macros [plan_macros]
set slots  [plan_macro_slots]
if {[llength $macros] != [llength $slots]} {
    utl::error FLW 912 "[llength $macros] memories for [llength $slots] slots."
}

# South row, flush with the core edge, so no short row lies under a memory
foreach inst $macros x $slots orient $::plan_orients {
    place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orient
    $inst setPlacementStatus LOCKED
}
