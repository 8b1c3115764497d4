# ----------------------------------------------------------------------------
# clock_tree.tcl         Clock insertion, skew and the accumulate loop
# ----------------------------------------------------------------------------

# Environment: CLOCK_ODB, a database with a built tree; CLOCK_SDC, the func
# constraints of a grade; CLOCK_CORNER, slow or fast; CLOCK_LIBS, that
# corner's Liberty files; CLOCK_SPEF (optional), its parasitics, else
# placement estimates. Run from the project folder.

source [file join [file dirname [info script]] clock_targets.tcl]

source [file join [file dirname [info script]] verdict.tcl]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {![info exists ::env(CLOCK_ODB)] || ![file exists $::env(CLOCK_ODB)]} {
    verdict clock_tree 0 "not measured, no database in CLOCK_ODB"
    exit 1
}

if {![info exists ::env(CLOCK_LIBS)] || [llength $::env(CLOCK_LIBS)] == 0} {
    verdict clock_tree 0 "not measured, no Liberty files in CLOCK_LIBS"
    exit 1
}

if {![info exists ::env(CLOCK_SDC)] || ![file exists $::env(CLOCK_SDC)]} {
    verdict clock_tree 0 "not measured, no constraints in CLOCK_SDC"
    exit 1
}

# One corner in the session
define_corners $corner
foreach library $::env(CLOCK_LIBS) {
    read_liberty -corner $corner $library
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
puts "corner $corner, $parasitics, [$block getName], [file tail $::env(CLOCK_SDC)], clk_core at $period ps"

# ----------------------------------------------------------------------------
# Insertion delay and skew by clock
# ----------------------------------------------------------------------------

# Latency of a register clock pin, late rise, in ps
proc pin_latency {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return [expr {$arrival * 1.0}]
}

foreach clock {clk_core hclk} {
    set pins [get_pins -quiet -of_objects [all_registers -clock $clock -edge_triggered] -filter "direction == input"]
    set latencies {}
    set by_pin {}
    foreach pin $pins {
        if {![get_property $pin is_clock]} {
            continue
        }
        set latency [pin_latency $pin]
        if {$latency ne ""} {
            lappend latencies $latency
            lappend by_pin [list [get_full_name $pin] $latency]
        }
    }
    if {[llength $latencies] == 0} {
        verdict ${clock}_insertion 0 "no register clock pin of $clock has an arrival"
        continue
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    set limit_insertion $clock_target(${clock}_insertion_ps_$corner)
    set limit_skew      $clock_target(${clock}_skew_ps_$corner)
    verdict ${clock}_insertion_$corner [expr {$high <= $limit_insertion}] \
        [format "%d sinks, insertion %.1f to %.1f ps, mean %.1f (at most %.0f)" \
            [llength $latencies] $low $high $mean $limit_insertion]
    verdict ${clock}_skew_$corner [expr {$skew <= $limit_skew}] \
        [format "%.1f ps (at most %.0f)" $skew $limit_skew]
    set ordered [lsort -real -index 1 $by_pin]
    foreach entry [concat [lrange $ordered 0 2] [lrange $ordered end-2 end]] {
        puts [format "       %-8s %8.1f  %s" $clock [lindex $entry 1] [lindex $entry 0]]
    }
    set mean_latency($clock) $mean
}

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# Each memory's clock pin lies near the registers' mean arrival
set window $clock_target(memory_window_ps)
set memories [get_cells -quiet -filter "ref_name == $clock_target(memory_master)" *]
set off {}
foreach memory $memories {
    set pin [get_pins -of_objects $memory -filter "lib_pin_name == clk"]
    set latency [pin_latency $pin]
    if {$latency eq "" || ![info exists mean_latency(clk_core)]
            || abs($latency - $mean_latency(clk_core)) > $window} {
        lappend off [format "%s at %s" [get_full_name $memory] $latency]
    }
}
verdict memory_clocks [expr {[llength $memories] > 0 && [llength $off] == 0}] \
    [format "%d memories, %d more than %.0f ps off the register mean %s" [llength $memories] \
        [llength $off] $window [join $off {, }]]

# ----------------------------------------------------------------------------
# Accumulate loop
# ----------------------------------------------------------------------------

set energy [get_cells $clock_target(loop_registers)]
set nets [dict create]
foreach cell $energy {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    dict incr nets [get_full_name [get_nets -of_objects $pin]]
}
verdict loop_leaf [expr {[llength $energy] > 0 && [dict size $nets] == 1}] \
    "[llength $energy] energy registers on [dict size $nets] leaf nets ([join [dict keys $nets] {, }])"

# Every register of the loop reaches one net within loop_tree_cells cells
# above its clock pin, where the paths of launch and capture part: the nets
# on each clock path from the pin up to the port, lowest first
proc clock_path_nets {pin} {
    set nets {}
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
        lappend nets [get_full_name $net]
        set driver ""
        foreach term [get_pins -of_objects $net -filter "direction == output"] {
            set driver [get_cells -of_objects $term]
        }
        if {$driver eq ""} {
            break
        }
        set input [get_pins -of_objects $driver -filter "direction == input && is_clock == 1"]
        if {$input eq ""} {
            set input [get_pins -of_objects $driver -filter "direction == input"]
        }
        if {[llength $input] != 1} {
            break
        }
        set net [get_nets -of_objects $input]
    }
    return $nets
}
set loop_cells [concat $energy [get_cells $clock_target(loop_compare)] \
    [get_cells $clock_target(loop_clear)] [get_cells $clock_target(loop_trigger)]]
set paths {}
foreach cell $loop_cells {
    lappend paths [clock_path_nets [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
}
set parting ""
set deepest ""
if {[llength $paths]} {
    foreach net [lindex $paths 0] {
        set everywhere 1
        foreach path $paths {
            if {[lsearch -exact $path $net] < 0} {
                set everywhere 0
                break
            }
        }
        if {$everywhere} {
            set parting $net
            break
        }
    }
}
if {$parting ne ""} {
    set deepest 0
    foreach path $paths {
        set deepest [expr {max($deepest, [lsearch -exact $path $parting])}]
    }
}
verdict loop_tree [expr {[llength $loop_cells] > 0 && $parting ne "" && $deepest <= $clock_target(loop_tree_cells)}] \
    [format "%d loop registers part at %s, at most %s cells above them (at most %d)" [llength $loop_cells] \
        [expr {$parting eq "" ? "no common net" : $parting}] [expr {$deepest eq "" ? "-" : $deepest}] \
        $clock_target(loop_tree_cells)]

# Late arrival over the loop's registers
set arrivals {}
foreach cell $loop_cells {
    set latency [pin_latency [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    if {$latency ne ""} {
        lappend arrivals $latency
    }
}
if {[llength $arrivals] != [llength $loop_cells] || [llength $arrivals] == 0} {
    verdict loop_skew 0 "[llength $arrivals] of [llength $loop_cells] loop registers clocked"
} else {
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    verdict loop_skew [expr {$spread <= $clock_target(loop_skew_ps_$corner)}] \
        [format "%.1f ps from the earliest to the latest loop register, %.1f to %.1f ps (at most %.0f)" $spread \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $clock_target(loop_skew_ps_$corner)]
}

# ----------------------------------------------------------------------------
# Probe pipeline branches
# ----------------------------------------------------------------------------

# Each register of a probe pipeline stage hangs on a leaf net, which drives
# no clock buffer, and all registers of the stage meet two buffers above
# their leaves, at one net: the stage's branch root. A register on a trunk
# net, or on a leaf of another branch, fails its stage.
proc clock_buffer_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst
}

# A buffer or inverter on the net that drives a load of its own; the tree
# builder's dummy loads drive nothing
proc drives_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
                return 1
            }
        }
    }
    return 0
}

foreach {stage patterns} $clock_target(probe_stages) {
    set roots [dict create]
    set on_trunk {}
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        set master [$inst getMaster]
        if {!$matched || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        incr count
        set net [[$inst findITerm CLK] getNet]
        if {[drives_buffers $net]} {
            lappend on_trunk "$name on [$net getName]"
            continue
        }
        set root "no buffer two levels above [$net getName]"
        for {set level 0} {$level < 2} {incr level} {
            set buffer [clock_buffer_driver $net]
            if {$buffer eq ""} {
                break
            }
            set net [[$buffer findITerm A] getNet]
        }
        if {$level == 2} {
            set root [$net getName]
        }
        dict lappend roots $root $name
    }
    set text [format "%d registers, %d on trunk nets%s, %d branch roots" $count [llength $on_trunk] \
        [expr {[llength $on_trunk] ? " ([join [lrange $on_trunk 0 2] {, }])" : ""}] [dict size $roots]]
    dict for {root names} $roots {
        append text [format "; %s: %d" $root [llength $names]]
    }
    verdict probe_branch_$stage [expr {$count > 0 && [llength $on_trunk] == 0 && [dict size $roots] == 1
        && ![string match "no buffer*" [lindex [dict keys $roots] 0]]}] $text
}

if {$corner eq "slow"} {
    # Accumulate, clear and compare in one cycle: the energy registers, the
    # compare's copy of them and the window state launch; the energy
    # registers, the copy and the trigger registers capture
    set trigger [get_cells $clock_target(loop_trigger)]
    set compare [get_cells $clock_target(loop_compare)]
    if {[llength $compare] == 0} {
        verdict loop_slack 0 "no compare register matches $clock_target(loop_compare)"
    }
    set sources [concat $energy $compare [get_cells $clock_target(loop_clear)]]
    set captures [concat $energy $compare $trigger]
    set paths [find_timing_paths -from $sources -to $captures -path_delay max]
    if {[llength $paths] == 0} {
        verdict loop_slack 0 "no timed path from the energy registers"
    } else {
        set slack [get_property [lindex $paths 0] slack]
        verdict loop_slack [expr {$slack >= 0}] [format "worst %.1f ps at SS, setup, clk_core at %.0f ps" $slack $period]
        if {abs($period - $clock_target(loop_slack_aim_period_ps)) < 0.5} {
            verdict loop_slack_aim [expr {$slack >= $clock_target(loop_slack_aim_ps)}] \
                [format "worst %.1f ps at SS (at least %.0f)" $slack $clock_target(loop_slack_aim_ps)]
        }
        report_checks -from $sources -to $captures -path_delay max \
            -fields {fanout cap slew} -digits 1
    }
}

if {[llength $failures]} {
    puts "RESULT FAIL [join $failures {, }]"
    exit 1
}
puts "RESULT PASS"
