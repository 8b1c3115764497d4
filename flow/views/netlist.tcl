# ----------------------------------------------------------------------------
# netlist.tcl            Sign-off netlist of felis_ppe
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Taps, fill and other cells without a Liberty view are left out
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_OUT)
