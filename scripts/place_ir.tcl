# ----------------------------------------------------------------------------
# place_ir.tcl           Static drop estimate of the placed grid
# ----------------------------------------------------------------------------

# Typical corner, as sign-off judges drop, with the memories' typical view
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set odb [expr {[info exists ::env(SUMMARY_ODB)] ? $::env(SUMMARY_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb
read_sdc $::env(PROJECT_DIR)/constraints/felis_ppe_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

source $::env(FLOW_BLOCK_DIR)/supply_rc.tcl

# Each memory reads every cycle
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.0035
    }
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
report_power > $::env(REPORTS_DIR)/place_power.txt
analyze_power_grid -net VDD -source_type FULL -voltage_file $::env(REPORTS_DIR)/ir_vdd.csv
analyze_power_grid -net VSS -source_type FULL -voltage_file $::env(REPORTS_DIR)/ir_vss.csv
