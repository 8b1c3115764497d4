# ----------------------------------------------------------------------------
# review_timing.tcl      Output port and cross-region stage timing
# ----------------------------------------------------------------------------

# Environment: REVIEW_ODB, REVIEW_SPEF, REVIEW_LIBS (slow corner Liberty),
# REVIEW_SDC (func constraints of a grade). Run from the project folder.

if {![info exists ::env(REVIEW_SDC)] || ![file exists $::env(REVIEW_SDC)]} {
    puts "FAIL no constraints in REVIEW_SDC"
    exit 1
}

define_corners slow
foreach library $::env(REVIEW_LIBS) {
    read_liberty -corner slow $library
}
read_db $::env(REVIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(REVIEW_SDC)
read_spef $::env(REVIEW_SPEF)
set_propagated_clock [all_clocks]

proc worst {label args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {[llength $paths] == 0} {
        puts [format "%-44s %s" $label "no path"]
        return
    }
    set path [lindex $paths 0]
    puts [format "%-44s %8.1f ps  %s -> %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts "# Worst setup slack at SS, func, extracted parasitics, propagated clocks"
puts [format "# Constraints: %s, clk_core period %.0f ps" [file tail $::env(REVIEW_SDC)] [get_property [get_clocks clk_core] period]]

# Output ports
worst "pred_value to port (365 ps outside)"    -to [get_ports pred_*]
worst "win_energy, win_valid (365 ps outside)" -to [get_ports win_*]
worst "trig_over_budget (455 ps outside)"      -to [get_ports trig_*]
worst "probe inputs to P0 (410 ps outside)"    -from [get_ports probe_*]

# Stages that cross regions
set p0     [get_cells u_probe_in.p0_*]
set window [get_cells u_window.*]
set mac    [get_cells u_mac.*]
worst "P0 (probe strip) to registers"            -from $p0 -to [all_registers -data_pins]
worst "MAC array to the east column"           -from $mac -to $window
worst "within and from the east column"         -from $window -to [all_registers -data_pins]
worst "memories to their read registers"       -from [get_cells -filter "ref_name == fakeram_256x128" *]
worst "into the memories"                      -to [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"]
