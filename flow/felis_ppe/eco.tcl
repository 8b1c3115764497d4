# ----------------------------------------------------------------------------
# eco.tcl                Port skew, setup and hold by Vt swap on the routed database
# ----------------------------------------------------------------------------
#
# Reads the routed database of detailed routing (ECO_IN) and its extracted
# parasitics (ECO_SPEF, from eco_extract.tcl). Leaf clock buffers of port
# registers that lie too far after the mean arrival, and then cells of the
# setup paths that miss the target at the slow corner, and the leaf clock
# buffers of registers and memories that miss the hold target, are swapped
# to the SLVT cell of the same footprint, which leaves placement and routing
# as they are. A hold miss that no swap mends stays in the report.
# The result goes to ECO_OUT, with a report of the figures before and after
# in ECO_REPORT.

# The database alone, without the stage's constraints: those hold input
# delays with reference pins, which the constraints read below may not
# replace
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_BLOCK_DIR)/supply_rc.tcl

set_propagated_clock [all_clocks]

# Port budgets count from the register nearest the mean arrival of the built
# tree, which the constraints pick from the arrivals at the time they are
# read: they are read once the extracted parasitics are in.
proc read_constraints {} {
    set ::clock_tree_built 1
    set port_hold_margins 0
    source $::env(PROJECT_DIR)/constraints/felis_ppe_flow.sdc
    set_propagated_clock [all_clocks]
    # The flow's constraints leave scan_en and scan_mode free, so that
    # repair sees the shift paths. No sign-off mode times a path from them,
    # since func and shift both hold them constant by case analysis, so the
    # ECO, which judges by sign-off's delays, drops their hold checks as the
    # flow's constraints drop their setup.
    # (through a variable: OpenSTA parses the calling line of an exception
    # as a list, which a braced argument inside brackets breaks in a proc)
    set controls [get_ports {scan_en scan_mode}]
    set_false_path -hold -from $controls
}

set report [open $::env(ECO_REPORT) w]
proc note {line} {
    global report
    puts $line
    puts $report $line
}

# Extraction (eco_extract.tcl), read for each corner, as sign-off does
proc read_parasitics {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

proc slack_line {label} {
    set setup [sta::worst_slack -max -corner slow]
    set hold  [sta::worst_slack -min -corner fast]
    note [format "%-8s setup at slow %8.2f ps, hold at fast %8.2f ps" $label $setup $hold]
    foreach {delay corner} {max slow min fast} {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 3 -endpoint_path_count 1] {
            note [format "         %s %s %8.2f ps  %s to %s" $delay $corner [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return [list $setup $hold]
}

# Targets in ps. The hold target is the hold aim of +8.0 ps at FF with 1 ps
# to spare, because the flow's own extraction and sign-off's can differ
# slightly.
set hold_target  [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 9}]
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 2}]

read_parasitics
read_constraints
lassign [slack_line before] setup hold
note "on entry: [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period
# (45.45 ps) of the mean arrival at each corner. Where one lies more than
# ECO_PORT_LIMIT ps after the mean at the slow corner, its leaf buffer is
# swapped to the SLVT cell of the same footprint, and in a second pass the
# buffer that feeds the leaf. A swap is kept unless it brings the earliest
# port register of the clock further than the limit before the mean.
source $::env(FLOW_LIB_DIR)/clock.tcl
set port_limit [expr {[info exists ::env(ECO_PORT_LIMIT)] ? $::env(ECO_PORT_LIMIT) : 38}]
set block [ord::get_db_block]
set ports [port_registers $block clk_core]

proc port_spread {ports mean} {
    set late ""
    set early ""
    foreach inst $ports {
        set arrival [clock_arrival "[$inst getName]/CLK"]
        if {$arrival eq ""} {
            continue
        }
        set offset [expr {$arrival - $mean}]
        if {$late eq "" || $offset > [lindex $late 1]} {
            set late [list $inst $offset]
        }
        if {$early eq "" || $offset < [lindex $early 1]} {
            set early [list $inst $offset]
        }
    }
    return [list $late $early]
}

# The SLVT cell of the same footprint as an LVT cell, or ""
proc faster_cell {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
        return ""
    }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        return ""
    }
    return $master
}

# The same for a clock buffer alone, so that no clock gate is swapped
proc faster_master {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return ""
    }
    return [faster_cell $inst]
}

set mean [mean_register_arrival clk_core]
lassign [port_spread $ports $mean] late early
note [format "port registers: %d, latest %.1f ps after the mean (%s), earliest %.1f ps before" \
    [llength $ports] [lindex $late 1] [[lindex $late 0] getName] [expr {-[lindex $early 1]}]]
for {set pass 0} {$pass < 2} {incr pass} {
    set stages [dict create]
    foreach inst $ports {
        set arrival [clock_arrival "[$inst getName]/CLK"]
        if {$arrival eq "" || $arrival - $mean <= $port_limit} {
            continue
        }
        set stage [net_driver [[$inst findITerm CLK] getNet]]
        for {set up 0} {$up < $pass && $stage ne "" && [$stage findITerm A] ne "NULL"} {incr up} {
            set stage [net_driver [[$stage findITerm A] getNet]]
        }
        if {$stage ne "" && [faster_master $stage] ne ""} {
            dict set stages [$stage getName] $stage
        }
    }
    dict for {name stage} $stages {
        set old [$stage getMaster]
        set early_before [lindex $early 1]
        $stage swapMaster [faster_master $stage]
        set mean [mean_register_arrival clk_core]
        lassign [port_spread $ports $mean] late early
        if {[lindex $early 1] < -$port_limit && [lindex $early 1] < $early_before} {
            $stage swapMaster $old
            note "port pass $pass: $name kept at [$old getName], which would bring a port register too early"
        } else {
            note [format "port pass %d: %s to %s, latest port register now %.1f ps after the mean" \
                $pass $name [[$stage getMaster] getName] [lindex $late 1]]
        }
    }
}
set mean [mean_register_arrival clk_core]
lassign [port_spread $ports $mean] late early
note [format "port registers: latest %.1f ps after the mean (%s), earliest %.1f ps before" \
    [lindex $late 1] [[lindex $late 0] getName] [expr {-[lindex $early 1]}]]

# ----------------------------------------------------------------------------
# Slew over a pin's limit
# ----------------------------------------------------------------------------

# The flow repairs slew on estimates with a margin, and extraction can still
# put a long net a few ps over its load pin's limit. The driver of each such
# pin is swapped to the SLVT cell of the same footprint, and the swap is kept
# where the violation goes and setup and hold stay at their targets or where
# they were.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "slew report read [llength $pins] pins for [sta::max_slew_violation_count] violations"
    }
    return $pins
}
foreach pin_name [slew_violators] {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "" || [faster_cell $driver] eq ""} {
        note "slew: $pin_name, no SLVT cell of the same footprint for its driver"
        continue
    }
    set old [$driver getMaster]
    set count_before [sta::max_slew_violation_count]
    set setup_before [sta::worst_slack -max -corner slow]
    set hold_before  [sta::worst_slack -min -corner fast]
    $driver swapMaster [faster_cell $driver]
    set setup_now [sta::worst_slack -max -corner slow]
    set hold_now  [sta::worst_slack -min -corner fast]
    if {[sta::max_slew_violation_count] >= $count_before
            || $setup_now < min($setup_target, $setup_before) || $hold_now < min($hold_target, $hold_before)} {
        $driver swapMaster $old
        note "slew: $pin_name, [$driver getName] kept at [$old getName]"
    } else {
        note [format "slew: %s, swapped %s: %s to %s, setup %.2f ps, hold %.2f ps" $pin_name \
            [$driver getName] [$old getName] [[$driver getMaster] getName] $setup_now $hold_now]
    }
}
note "slew violations left: [sta::max_slew_violation_count]"

if {$hold >= $hold_target && $setup >= $setup_target} {
    note "no timing repair: hold and setup meet the targets ($hold_target ps, $setup_target ps)"
    slack_line after
    close $report
    write_db $::env(ECO_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Repair by threshold voltage alone
# ----------------------------------------------------------------------------

# LVT and SLVT cells of one function share their footprint and pins, so a
# swap leaves every cell and wire in place and needs no routing. Repair that
# would add or move cells needs global routes of the routed nets, which the
# router does not build here (RSZ-0074), so it is not tried: a miss that
# swaps cannot mend stays in the report.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# The resizer's own swap stops in the router's callbacks on a routed
# database (signal 11 in grt::GlobalRouter::addDirtyNet), so the cells of
# each failing path are swapped here (faster_cell), slowest first, until it
# meets the target or has no LVT cell left.
for {set round 0} {$round < 200} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $setup_target \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        break
    }
    set path [lindex $paths 0]
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && $previous ne "" && [get_property $pin direction] eq "output"} {
            set inst [sta::sta_to_db_inst $cell]
            set delay [expr {$arrival - $previous}]
            if {[faster_cell $inst] ne "" && $delay > $best_delay} {
                set best $inst
                set best_delay $delay
            }
        }
        set previous $arrival
    }
    if {$best eq ""} {
        note "no LVT cell left on the path to [get_full_name [get_property $path endpoint]]"
        break
    }
    $best swapMaster [faster_cell $best]
}
# Hold misses: the clock buffer that drives the capturing register or
# memory (in later passes the buffers up to three levels above it) is
# swapped to SLVT, so that the capture edge comes earlier. Misses left after
# the flow's repair come from clock wires that its estimates do not see,
# such as a long net from the register tree to a memory's clock buffer. A
# swap is kept only where the missing endpoint's hold at the fast corner
# rises by half a picosecond or more, the worst hold does not fall below
# where it was or the target, setup at the slow corner stays at the target
# or above, and no port register of clk_core moves beyond the port limit
# from the mean. The floor keeps the buffers high in the register tree,
# which gain almost nothing for one endpoint, from being swapped.
proc worst_hold {} {
    return [sta::worst_slack -min -corner fast]
}
proc worst_setup {} {
    return [sta::worst_slack -max -corner slow]
}
proc endpoint_hold {pin} {
    set paths [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1]
    if {[llength $paths] == 0} {
        error "ECO: no hold path to [get_full_name $pin]"
    }
    return [get_property [lindex $paths 0] slack]
}
# The clock pin of a register (CLK) or of a memory (clk)
proc capture_clock_pin {inst} {
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}
set hold_gain_min 0.5
set tried [dict create]
for {set pass 0} {$pass < 4 && [worst_hold] < $hold_target} {incr pass} {
    # The paths are read out first: a swap invalidates the path objects, and
    # leaves the endpoint pins, which belong to other cells
    set candidates {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
            -group_path_count 50 -endpoint_path_count 1] {
        set end_pin [get_property $path endpoint]
        lappend candidates [list [get_full_name [get_property $path startpoint]] $end_pin \
            [sta::sta_to_db_inst [get_cells -of_objects $end_pin]]]
    }
    foreach candidate $candidates {
        lassign $candidate start end_pin end_inst
        set end_name [get_full_name $end_pin]
        set clock_pin [capture_clock_pin $end_inst]
        if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
            continue
        }
        set stage [net_driver [$clock_pin getNet]]
        for {set up 0} {$up < $pass && $stage ne "" && [$stage findITerm A] ne "NULL"} {incr up} {
            set stage [net_driver [[$stage findITerm A] getNet]]
        }
        if {$stage eq "" || [dict exists $tried [$stage getName]] || [faster_master $stage] eq ""} {
            continue
        }
        dict set tried [$stage getName] 1
        set hold_before  [worst_hold]
        set setup_before [worst_setup]
        set end_before   [endpoint_hold $end_pin]
        set old [$stage getMaster]
        $stage swapMaster [faster_master $stage]
        set mean [mean_register_arrival clk_core]
        lassign [port_spread $ports $mean] late early
        set hold_now  [worst_hold]
        set setup_now [worst_setup]
        set end_now   [endpoint_hold $end_pin]
        if {$end_now < $end_before + $::hold_gain_min || $hold_now < min($hold_target, $hold_before)
                || $setup_now < min($setup_target, $setup_before)
                || [lindex $late 1] > $port_limit || [lindex $early 1] < -$port_limit} {
            $stage swapMaster $old
            note [format "hold pass %d: %s kept (%s %.2f, worst hold %.2f, setup %.2f ps with the swap)" \
                $pass [$stage getName] $end_name $end_now $hold_now $setup_now]
        } else {
            note [format "hold pass %d: %s to %s for %s to %s, hold there %.2f to %.2f ps, worst %.2f ps, setup %.2f ps" \
                $pass [$stage getName] [[$stage getMaster] getName] $start $end_name $end_before $end_now \
                $hold_now $setup_now]
        }
    }
}
set swapped 0
set other 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr other
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr swapped
        note "swapped $name: [dict get $before $name] to [[$inst getMaster] getName]"
    }
}
if {$other} {
    error "ECO: repair added $other cells, which this stage does not route"
}
note "repair: $swapped cells swapped"

# The swapped cells keep their wires, so the parasitics read still hold
slack_line after
close $report
write_db $::env(ECO_OUT)
