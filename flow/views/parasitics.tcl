# ----------------------------------------------------------------------------
# parasitics.tcl         SPEF of felis_ppe at one corner
# ----------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Extraction of the routed wires
if {$::env(VIEWS_PARASITICS) eq "extract"} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        error "[file tail $::env(VIEWS_ODB)] has no routed signal wires to extract"
    }

    # ASAP7 has one set of extraction rules, so both corners extract with it
    define_process_corner -ext_model_index 0 $::env(VIEWS_CORNER)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEWS_OUT)

# Estimate from placement, for trial views before routing
} elseif {$::env(VIEWS_PARASITICS) eq "estimate"} {
    puts "VIEWS NOTE: parasitics estimated from placement, not extracted"
    source $::env(PLATFORM_TCL)
    foreach lib $::env([string toupper $::env(VIEWS_CORNER)]_LIB_FILES) {
        read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(VIEWS_OUT)

} else {
    error "VIEWS_PARASITICS is extract or estimate, not $::env(VIEWS_PARASITICS)"
}
