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
# The layout closes at the 1.25 GHz grade, whose functional constraints are
# read unless SUMMARY_SDC names another file
set sdc [expr {[info exists ::env(SUMMARY_SDC)] && $::env(SUMMARY_SDC) ne "" ?
    $::env(SUMMARY_SDC) : "$::env(PROJECT_DIR)/constraints/felis_ppe_1g25_func.sdc"}]
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$propagated} {
    set_propagated_clock [all_clocks]
}
# A database after global route can be read with its routes' parasitics,
# and a routed one with its extracted SPEF
set parasitics [expr {[info exists ::env(SUMMARY_PARASITICS)] ? $::env(SUMMARY_PARASITICS) : "placement"}]
if {$parasitics eq "extracted"} {
    read_spef $::env(SUMMARY_SPEF)
} else {
    if {$parasitics eq "global_routing"} {
        read_guides $::env(RESULTS_DIR)/route.guide
    }
    estimate_parasitics -$parasitics
}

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

out "# Constraints: [file tail $sdc], clk_core period [get_property [get_clocks clk_core] period] ps"
out "# Slack in ps, functional mode, 5% OCV, locked uncertainties, [expr {$propagated ? "propagated clocks" : "ideal clocks"}], $parasitics parasitics"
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
# Setup by stage
# ----------------------------------------------------------------------------

# Stage of a path, by its capturing register (FELIS-PPE Specification,
# section 4): hclk, ports, scan inputs, clock gate enables and memory reads
# first, then the stage whose edge loads the endpoint. A path into a memory
# counts with the memory's inputs.
proc stage_of {group start end} {
    if {$group eq "hclk"} { return hclk }
    if {$group ne "clk_core"} { return other }
    if {![string match */* $start]} { return port_in }
    if {![string match */* $end]} { return port_out }
    set start_cell [file dirname $start]
    set end_cell   [file dirname $end]
    if {[file tail $end] eq "SI"} { return scan_in }
    if {[string match *_gate.u_icg $end_cell]} { return gate_enable }
    if {[string match *u_ram $start_cell]} { return memory_read }
    if {[string match *u_ram $end_cell]} { return memory_in }
    foreach {stage patterns} {
        P0 {u_probe_in.p0_*}
        P1 {u_probe_in.p1_* *.p1_set*}
        P2 {u_probe_in.p2_* *.p2_set* u_set_table.select_read* u_set_table.chan_sel_low*}
        X1 {u_gather.features* u_set_table.*pair_read* u_set_table.pair_delay*}
        PU {u_pair.* u_set_table.coef_read* u_set_table.*coef_delay* u_set_table.*coef_early*}
        M1 {u_mac.g_level*}
        M2 {u_mac.m2_rows*}
        M3 {u_mac.prediction*}
        AC {u_window.*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $end_cell]} { return $stage }
        }
    }
    return control
}

set stages {P0 P1 P2 X1 PU M1 M2 M3 AC memory_in memory_read gate_enable port_in port_out scan_in control hclk}
foreach stage $stages {
    set stage_worst($stage) ""
    set stage_failing($stage) 0
    set stage_count($stage) 0
    set stage_path($stage) ""
}
foreach group {clk_core hclk} {
    foreach path [find_timing_paths -path_group $group -path_delay max -corner slow \
                      -group_path_count 200000 -endpoint_path_count 1] {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set stage [stage_of $group $start $end]
        if {![info exists stage_count($stage)]} {
            lappend stages $stage
            set stage_worst($stage) ""
            set stage_failing($stage) 0
            set stage_count($stage) 0
        }
        incr stage_count($stage)
        if {$slack < 0} {
            incr stage_failing($stage)
        }
        if {$stage_worst($stage) eq "" || $slack < $stage_worst($stage)} {
            set stage_worst($stage) $slack
            set stage_path($stage) "$start -> $end"
        }
    }
}
out ""
out "# Setup by stage (slow): worst slack, failing and all endpoints, worst path"
out [format "%-12s %10s %8s %8s  %s" stage worst failing endpoints path]
foreach stage $stages {
    if {$stage_count($stage) == 0} {
        out [format "%-12s %10s %8d %8d" $stage none 0 0]
        continue
    }
    out [format "%-12s %10.1f %8d %8d  %s" $stage $stage_worst($stage) $stage_failing($stage) \
        $stage_count($stage) $stage_path($stage)]
}

# ----------------------------------------------------------------------------
# Accumulate loop
# ----------------------------------------------------------------------------

# Energy, compare-copy and window-open registers to the energy, compare-copy
# and trigger registers, in one cycle: accumulate, clear and compare. The
# sets are the clock check's.
source $::env(PROJECT_DIR)/checks/clock_targets.tcl
set energy  [get_cells $clock_target(loop_registers)]
set compare [get_cells $clock_target(loop_compare)]
set trigger [get_cells $clock_target(loop_trigger)]
set loop_start [concat $energy $compare [get_cells $clock_target(loop_clear)]]
set loop_end   [concat $energy $compare $trigger]
set loop [find_timing_paths -from $loop_start -to $loop_end -corner slow -path_delay max]
out ""
out [format "%-32s %10s" "accumulate loop (slow, setup)" [get_property [lindex $loop 0] slack]]
out [format "%-32s %10d" "energy registers" [llength $energy]]
report_checks -from $loop_start -to $loop_end -corner slow -path_delay max \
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
