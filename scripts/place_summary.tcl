# ----------------------------------------------------------------------------
# place_summary.tcl      Timing, loop, Vt and congestion of placement
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/report.tcl

set odb  [expr {[info exists ::env(SUMMARY_ODB)] ? $::env(SUMMARY_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set stem [expr {[info exists ::env(SUMMARY_NAME)] ? $::env(SUMMARY_NAME) : "place"}]
read_db $odb

# Sign-off view of the functional mode: scan controls held by case analysis.
# With a built tree, port budgets count from its mean arrival.
set propagated [expr {[info exists ::env(SUMMARY_PROPAGATED)] && $::env(SUMMARY_PROPAGATED)}]
if {$propagated} {
    set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/felis_ppe_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$propagated} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set channel [open $::env(REPORTS_DIR)/${stem}_summary.txt w]
proc out {line} {
    upvar #0 channel channel
    puts $line
    puts $channel $line
}

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

proc clock_figures {clock corner delay} {
    set paths [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner]
    set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
    return [list $slack $total [llength $paths]]
}

out "# Slack in ps, functional mode, 5% OCV, locked uncertainties, [expr {$propagated ? "propagated clocks" : "ideal clocks"}], placement parasitics"
out [format "%-10s %-6s %-6s %10s %12s %10s" clock corner check worst total failing]
foreach clock {clk_core hclk} {
    foreach {corner delay check} {slow max setup fast min hold slow min hold} {
        lassign [clock_figures $clock $corner $delay] slack total count
        out [format "%-10s %-6s %-6s %10s %12.1f %10d" $clock $corner $check $slack $total $count]
    }
}

# Crossings and asynchronous inputs under set_max_delay
lassign [clock_figures {path delay} slow max] slack total count
out [format "%-10s %-6s %-6s %10s %12.1f %10d" max_delay slow setup $slack $total $count]
report_checks -path_group {path delay} -path_delay max -corner slow -group_path_count 5 \
    -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/${stem}_crossings.rpt

# ----------------------------------------------------------------------------
# Accumulate loop
# ----------------------------------------------------------------------------

# Energy register to itself and to the trigger register, in one cycle
set energy  [get_cells {u_window.energy*}]
set trigger [get_cells {*trig_over_budget$*}]
set loop [find_timing_paths -from $energy -to [concat $energy $trigger] -corner slow -path_delay max]
out ""
out [format "%-32s %10s" "accumulate loop (slow, setup)" [get_property [lindex $loop 0] slack]]
out [format "%-32s %10d" "energy registers" [llength $energy]]
report_checks -from $energy -to [concat $energy $trigger] -corner slow -path_delay max \
    -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stem}_loop.rpt

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

out ""
out "# Worst clk_core setup endpoints (slow)"
set worst [find_timing_paths -path_group clk_core -path_delay max -corner slow \
    -group_path_count 5 -endpoint_path_count 1]
foreach path $worst {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    out [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}
report_checks -path_group clk_core -path_delay max -corner slow -group_path_count 5 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stem}_worst.rpt

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------

out ""
lassign [report_cell_counts $channel "placed cells"] counts area flavours
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set used [expr {[dict get $area all] + [dict get $area macros] + [dict get $area taps]}]
out [format "%-24s %10.1f" core_area_um2 $core_area]
out [format "%-24s %10.1f %%" utilization [expr {100.0 * $used / $core_area}]]
foreach flavour [lsort [dict keys $flavours]] {
    puts [format "%-24s %10d" flavour_$flavour [dict get $flavours $flavour]]
}

close $channel
