# ----------------------------------------------------------------------------
# pins.tcl               Port placement of felis_ppe
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB_DIR)/pins.tcl
source $::env(FLOW_BLOCK_DIR)/plan.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_west  [expr {double([$core xMin]) / $units}]
set core_east  [expr {double([$core xMax]) / $units}]
set core_south [expr {double([$core yMin]) / $units}]
set core_north [expr {double([$core yMax]) / $units}]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $units}]
set middle     [expr {($core_south + $core_north) / 2}]

# Probe port over the whole west edge, set index and valid at the south end
# next to the address pins of the select memories
set probe [concat [pins_named probe_count*] [pins_named probe_set*] [pins_named probe_valid]]
pins_spread [lreverse $probe] west $core_south $core_north {M4 M6}

# Results on the east edge, trigger at its middle
place_pin -pin_name trig_over_budget -layer M4 -location [list $core_east $middle] \
    -pin_size {0.24 0.024} -force_to_die_boundary
pins_spread [concat [pins_named pred_valid] [pins_named pred_value*]] east \
    [expr {$middle + 1.0}] $core_north {M6 M4}
pins_spread [concat [pins_named win_energy*] [pins_named win_valid]] east \
    $core_south [expr {$middle - 1.0}] {M6 M4}

# AHB and its clock over the east part of the north edge, clear of the
# monitor's corridor, whose wires would otherwise have to jog around the
# pins' access
set fabric [concat [pins_named hclk] [pins_named ahb_*]]
set corridor_middle [expr {($::plan_keepout_x * $die_width) + $::plan_keepout_size / 2}]
set corridor_pitch  [expr {double([[[ord::get_db_tech] findLayer $::plan_corridor_layer] getPitch]) / $units}]
set corridor_half   [expr {$::plan_corridor_tracks * $corridor_pitch / 2 + $::plan_corridor_pin_clearance}]
pins_spread $fabric north [expr {0.60 * $die_width}] [expr {$core_east - 2.0}] {M5 M7} \
    [list [expr {$corridor_middle - $corridor_half}] [expr {$corridor_middle + $corridor_half}]]

# clk_core over the channel between M1 and M2, where crossbar meets MAC array
set slots [plan_macro_slots]
set macro_width [expr {double([[[ord::get_db] findMaster $::plan_macro_master] getWidth]) / $units}]
if {$::plan_clock_pin_x <= [lindex $slots 1] + $macro_width || $::plan_clock_pin_x >= [lindex $slots 2]} {
    utl::error FLW 915 "clk_core at x = $::plan_clock_pin_x um is not over the channel between M1 and M2."
}
place_pin -pin_name clk_core -layer M7 -location [list $::plan_clock_pin_x $core_north] \
    -pin_size {0.032 0.24} -force_to_die_boundary

# Resets and scan on the south edge east of the macro row
if {$::plan_test_pins_west < [plan_macro_row_end] + 2.0} {
    utl::error FLW 916 "Test pins from x = $::plan_test_pins_west um reach the memory row's halo."
}
set test [concat [pins_named rst_core_n] [pins_named hresetn] [pins_named scan_*]]
pins_spread $test south $::plan_test_pins_west [expr {$core_east - 2.0}] {M5 M7}
