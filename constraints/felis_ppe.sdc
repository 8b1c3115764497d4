# ----------------------------------------------------------------------------
# felis_ppe.sdc          Constraints shared by every mode
# ----------------------------------------------------------------------------
#
# Sourced by the mode files of each grade (felis_ppe_func.sdc and
# felis_ppe_shift.sdc at 1.1 GHz, felis_ppe_1g25_func.sdc and
# felis_ppe_1g25_shift.sdc at 1.25 GHz) and by felis_ppe_flow.sdc, which set
# grade (1g1 or 1g25), mode (func or shift) and scan_state (0, 1 or free).
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Hold margins at input ports, in ps, as lower minimum input delays. Only the
# flow's own file sets them.
foreach group {probe reset fabric_reset scan_in ahb} {
    if {![info exists hold_margin_$group]} {
        set hold_margin_$group 0
    }
}

# The grade sets clk_core's period in func and the crossings' bound in every
# mode; the external port delays below are the same at both grades
if {![info exists grade]} {
    error "felis_ppe.sdc: set grade to 1g1 or 1g25 before sourcing it"
}
switch -exact -- $grade {
    1g1     { set grade_period 909 }
    1g25    { set grade_period 800 }
    default { error "felis_ppe.sdc: unknown grade '$grade' (1g1 or 1g25)" }
}

if {$mode eq "func"} {
    set core_period   $grade_period
    set fabric_period 2500
} else {
    set core_period   10000
    set fabric_period 10000
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# Each sign-off mode holds scan_mode and scan_en at its own value. The flow's
# own file leaves them free, so that the shift paths get hold repair.
if {$scan_state ne "free"} {
    set_case_analysis $scan_state [get_ports scan_mode]
    set_case_analysis $scan_state [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load 4 [all_outputs]
set_load 8 [get_ports trig_*]

# ----------------------------------------------------------------------------
# Ports of clk_core
# ----------------------------------------------------------------------------

set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival hclk]

set core_share   [expr {0.4 * $core_period}]
set fabric_share [expr {0.4 * $fabric_period}]

set probe_ports   [get_ports probe_*]
set result_ports  [get_ports {pred_* win_*}]
set trigger_ports [get_ports trig_*]
set core_reset    [get_ports rst_core_n]
set core_control  [get_ports {scan_en scan_mode}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

if {$mode eq "func"} {
    set_input_delay  {*}$core -max 410 $probe_ports
    set_output_delay {*}$core -max 365 $result_ports
    set_output_delay {*}$core -max 455 $trigger_ports
} else {
    set_input_delay  {*}$core -max $core_share $probe_ports
    set_output_delay {*}$core -max $core_share $result_ports
    set_output_delay {*}$core -max $core_share $trigger_ports
}
set_input_delay  {*}$core -min [expr {-$hold_margin_probe}] $probe_ports
set_output_delay {*}$core -min 0 $result_ports
set_output_delay {*}$core -min 0 $trigger_ports

set_input_delay  {*}$core -max $core_share $core_reset
set_input_delay  {*}$core -min [expr {-$hold_margin_reset}] $core_reset
set_input_delay  {*}$core -max $core_share $core_control
set_input_delay  {*}$core -min 0           $core_control
set_input_delay  {*}$core -max $core_share $core_scan_in
set_input_delay  {*}$core -min [expr {-$hold_margin_scan_in}] $core_scan_in
set_output_delay {*}$core -max $core_share $core_scan_out
set_output_delay {*}$core -min 0           $core_scan_out

# ----------------------------------------------------------------------------
# Ports of hclk
# ----------------------------------------------------------------------------

set ahb_select   [get_ports ahb_hsel]
set ahb_inputs   [get_ports {ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs  [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

if {$mode eq "func"} {
    set_input_delay  {*}$fabric -max 1250 [concat $ahb_select $ahb_inputs]
    set_output_delay {*}$fabric -max 1250 $ahb_outputs
} else {
    set_input_delay  {*}$fabric -max $fabric_share [concat $ahb_select $ahb_inputs]
    set_output_delay {*}$fabric -max $fabric_share $ahb_outputs
}
set_input_delay  {*}$fabric -min 0 $ahb_select
set_input_delay  {*}$fabric -min [expr {-$hold_margin_ahb}] $ahb_inputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

set_input_delay  {*}$fabric -max $fabric_share [get_ports {hresetn scan_in[7]}]
set_input_delay  {*}$fabric -min [expr {-$hold_margin_fabric_reset}] [get_ports hresetn]
set_input_delay  {*}$fabric -min [expr {-$hold_margin_scan_in}] [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_share [get_ports scan_out[7]]
set_output_delay {*}$fabric -min 0             [get_ports scan_out[7]]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a synchronizer or
# a held register whose load follows a synchronized handshake, so each path
# is bounded to one functional clk_core period of the grade, in shift too,
# and its hold check is removed.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memory has only a typical view, so its delays get a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
