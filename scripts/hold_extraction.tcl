# ----------------------------------------------------------------------------
# hold_extraction.tcl    Input-port hold, placement estimate against SPEF
# ----------------------------------------------------------------------------

# Environment: HOLD_ODB, a routed database; HOLD_SPEF, its extraction;
# HOLD_LIBS, the fast corner's Liberty files; HOLD_OUT, the table written.
# Run from the project folder. One line a path endpoint: start port,
# endpoint, slack at the placement estimate, slack extracted, difference (ps).
define_corners fast
foreach library $::env(HOLD_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(HOLD_ODB)

# The flow's constraints without their port margins, as sign-off sees them
set ::clock_tree_built 1
set port_hold_margins 0
set ::env(PROJECT_DIR) [pwd]
source constraints/felis_ppe_flow.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

proc input_hold {} {
    set result [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
            -group_path_count 20000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set result [get_full_name [get_property $path endpoint]] \
            [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    return $result
}

estimate_parasitics -placement
set estimated [input_hold]
read_spef $::env(HOLD_SPEF)
set extracted [input_hold]

set channel [open $::env(HOLD_OUT) w]
dict for {pin value} $estimated {
    if {![dict exists $extracted $pin]} {
        error "endpoint $pin not timed from an input with the extraction"
    }
    lassign $value before start
    set after [lindex [dict get $extracted $pin] 0]
    puts $channel [format "%s %s %.2f %.2f %.2f" $start $pin $before $after [expr {$after - $before}]]
}
close $channel
puts "[dict size $estimated] endpoints"
