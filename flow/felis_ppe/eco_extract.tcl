# ----------------------------------------------------------------------------
# eco_extract.tcl        Extraction of the routed database for the ECO
# ----------------------------------------------------------------------------

# Writes the parasitics of ECO_IN to ECO_SPEF. The ECO reads them in a
# session of its own, because the constraints fail to read in a session
# that has extracted ("list element in braces followed by ]").

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_IN)] 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
