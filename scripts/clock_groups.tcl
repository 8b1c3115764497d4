# ----------------------------------------------------------------------------
# clock_groups.tcl       Clock arrival and hold buffers by register group
# ----------------------------------------------------------------------------

# Environment: GROUPS_ODB, a database with a built tree; GROUPS_CORNER, slow
# or fast; GROUPS_LIBS, that corner's Liberty files; GROUPS_SPEF (optional),
# its parasitics, else placement estimates; GROUPS_BEFORE (optional), a file
# with the names of the hold buffers of an earlier stage's database, one a
# line, against which the buffers added since are counted; GROUPS_NAMES
# (optional), a file to which the names of this database's hold buffers are
# written. Run from the project folder, one corner a session. It prints
# three tables: the mean late clock arrival of each register group against
# the mean of every clk_core register, the place of each memory's clock
# buffer, and the hold buffers by the path that they delay.

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

source flow/lib/clock.tcl

set corner [need GROUPS_CORNER]
define_corners $corner
foreach library [need GROUPS_LIBS] {
    read_liberty -corner $corner $library
}
set odb [need GROUPS_ODB]
if {![file exists $odb]} {
    puts "FAIL no database $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/felis_ppe_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    read_spef $::env(GROUPS_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
puts "# [file tail $odb], corner $corner, $parasitics"

# ----------------------------------------------------------------------------
# Register groups of the probe pipeline (FELIS-PPE Specification, section 4)
# ----------------------------------------------------------------------------

# Stage of a register or memory by name, or "" outside the probe pipeline
proc probe_stage {name} {
    foreach {stage patterns} {
        P0 {u_probe_in.p0_*}
        P1 {u_probe_in.p1_* u_set_table.g_macro*.p1_set*}
        P2 {u_probe_in.p2_* u_set_table.g_macro*.p2_set* u_set_table.select_read* u_set_table.chan_sel_low*}
        X1 {u_gather.features* u_set_table.g_pair_group.pair_read* u_set_table.pair_delay* u_set_table.coef_early*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $stage
            }
        }
    }
    return ""
}

# Late arrival of a pin in ps, or ""
proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
        return ""
    }
    return [expr {$arrival * 1.0}]
}

# Memory groups by the stage whose edge clocks them: a memory whose address
# comes from P0's set register without a register between is clocked at P1's
# edge. The memories are told apart by the register that drives their address
# through the write mux and its buffers.
proc memory_group {inst} {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {![string match addr_in* [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach name [driving_registers $iterm 12] {
            if {[string match {u_probe_in.p0_set*} $name]} {
                return "memories at P1"
            }
            if {[string match {u_set_table.g_macro*.p1_set*} $name]} {
                return "memories at P2"
            }
            if {[string match {u_set_table.g_macro*.p2_set*} $name]} {
                return "memories at X1"
            }
        }
    }
    return "memories, other"
}

# Group of a register for the arrival table: the stages' branches apart
# from the registers of the same stages on the register tree
proc arrival_group {name} {
    foreach {group patterns} {
        P0 {u_probe_in.p0_*}
        "P1 count" {u_probe_in.p1_*}
        "P2 count" {u_probe_in.p2_*}
        "P1, P2 set copies" {u_set_table.g_macro*.p1_set* u_set_table.g_macro*.p2_set*}
        "P2 select read" {u_set_table.select_read* u_set_table.chan_sel_low*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return [probe_stage $name]
}

set sums [dict create]
set all {}
set memory_arrivals [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master isBlock]} {
        set group [memory_group $inst]
        set pin_name clk
    } elseif {[string match ICG* [$master getName]]} {
        continue
    } else {
        set group [arrival_group $name]
        if {$group eq ""} {
            set group "other clk_core registers"
        }
        set pin_name CLK
    }
    set pin [get_pins -quiet $name/$pin_name]
    if {$pin eq ""} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk_core"} {
        continue
    }
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    if {[$master isBlock]} {
        dict set memory_arrivals $name $arrival
    } else {
        lappend all $arrival
    }
    dict lappend sums $group $arrival
}
if {[llength $all] == 0} {
    puts "FAIL no clk_core register has an arrival"
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

puts ""
puts "# Late clock arrival, ps, clk_core, corner $corner"
puts [format "%-26s %6s %8s %8s %8s %9s" group count least mean most "mean-all"]
foreach group {P0 "P1 count" "P2 count" "P1, P2 set copies" "P2 select read" X1 "memories at P1" "memories at P2"
               "memories at X1" "other clk_core registers"} {
    if {![dict exists $sums $group]} {
        puts [format "%-26s %6d" $group 0]
        continue
    }
    set values [dict get $sums $group]
    set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-26s %6d %8.1f %8.1f %8.1f %+9.1f" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] $group_mean [tcl::mathfunc::max {*}$values] [expr {$group_mean - $mean}]]
}
puts [format "%-26s %6d %8.1f %8.1f %8.1f" "all clk_core registers" [llength $all] \
    [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]

# ----------------------------------------------------------------------------
# Memory clock buffers
# ----------------------------------------------------------------------------

# Release 1.4's aims for each memory's clock buffer, as Manhattan distances
# between pin centres: from the output of the cell that drives the buffer to
# the buffer's input, and from the buffer's output to the memory's clock
# pin. The feed net is shared with leaf buffers, so its routed length says
# nothing about where the buffer stands.
set memory_driver_limit 60.0
set memory_pin_limit    20.0

# Centre of a pin, in um
proc pin_centre {object} {
    set box [$object getBBox]
    set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc pin_distance {from to} {
    lassign [pin_centre $from] from_x from_y
    lassign [pin_centre $to] to_x to_y
    return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

set memory_failures {}
set memory_count 0
set driver_worst 0.0
set pin_worst 0.0
puts ""
puts "# Memory clock buffers, um and ps, clk_core, corner $corner"
puts [format "%-36s %-16s %-28s %9s %9s %9s" memory buffer driver "to driver" "to pin" "mean-all"]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr memory_count
    set name [$inst getName]
    set label [string map {\\ ""} $name]
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set buffer [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        lappend memory_failures "FAIL memory_clock_buffers: $label has no clock buffer"
        continue
    }
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set source ""
    set driver_name "none"
    if {$feed ne "NULL"} {
        set output [$feed getFirstOutput]
        if {$output ne "NULL"} {
            set source $output
            set driver_name [[$output getInst] getName]
        } elseif {[llength [$feed getBTerms]]} {
            set source [lindex [$feed getBTerms] 0]
            set driver_name "port [$source getName]"
        }
    }
    if {$source eq ""} {
        lappend memory_failures "FAIL memory_clock_buffers: [$buffer getName] of $label has no driver"
        continue
    }
    set to_driver [pin_distance $source $input]
    set to_pin [pin_distance [$buffer findITerm Y] $clock_pin]
    set driver_worst [expr {max($driver_worst, $to_driver)}]
    set pin_worst [expr {max($pin_worst, $to_pin)}]
    set offset "-"
    if {[dict exists $memory_arrivals $name]} {
        set offset [format %+.1f [expr {[dict get $memory_arrivals $name] - $mean}]]
    }
    puts [format "%-36s %-16s %-28s %9.1f %9.1f %9s" $label [$buffer getName] $driver_name $to_driver $to_pin $offset]
    if {$to_driver > $memory_driver_limit} {
        lappend memory_failures [format "FAIL memory_clock_buffers: %s of %s %.1f um from its driver %s (at most %.0f)" \
            [$buffer getName] $label $to_driver $driver_name $memory_driver_limit]
    }
    if {$to_pin > $memory_pin_limit} {
        lappend memory_failures [format "FAIL memory_clock_buffers: %s %.1f um from the clock pin of %s (at most %.0f)" \
            [$buffer getName] $to_pin $label $memory_pin_limit]
    }
}
if {$memory_count == 0} {
    lappend memory_failures "FAIL memory_clock_buffers: no memory in [file tail $odb]"
}
set failed [expr {[llength $memory_failures] > 0}]
if {$failed} {
    puts [join $memory_failures \n]
} else {
    puts [format "PASS memory_clock_buffers: %d memories, at most %.1f um from the driver (%.0f) and %.1f um from the pin (%.0f)" \
        $memory_count $driver_worst $memory_driver_limit $pin_worst $memory_pin_limit]
}

# ----------------------------------------------------------------------------
# Hold buffers by the path that they delay
# ----------------------------------------------------------------------------

# A hold buffer is a cell that repair named hold*. Its path is found by
# walking back through buffers and inverters to the driver (a port or a
# register) and on through them to the first load that is neither. The scan
# flops have only an inverted output, so most register-to-register paths
# without logic pass an inverter.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc path_start {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return "cell [$inst getName]"
        }
    }
    return ""
}

# Loads that are neither buffers nor inverters, as {instance pin}, up to
# limit of them
proc path_ends {inst {limit 64}} {
    set ends {}
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue] && [llength $ends] < $limit} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_buffer $load]} {
                if {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend queue $load
                }
            } else {
                lappend ends [list [$load getName] [[$iterm getMTerm] getName]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends [list "port [$bterm getName]" ""]
        }
    }
    return $ends
}

# A buffer that delays a scan input counts as a scan input's, even where
# the register's output also reaches a functional input through it: the
# shift path has no logic at all, so it is the one that needs the buffer
proc hold_group {start ends} {
    foreach end $ends {
        if {[lindex $end 1] eq "SI"} {
            return "scan inputs"
        }
    }
    if {[string match {port probe_*} $start]} {
        return "probe inputs"
    }
    if {[string match {port *} $start]} {
        return "other input ports"
    }
    set from [probe_stage [lindex $start 1]]
    foreach end $ends {
        lassign $end end_name end_pin
        set to [probe_stage $end_name]
        if {$from ne "" && $to ne ""} {
            return "$from to $to"
        }
        if {$from ne "" && [string match {addr_in*} $end_pin]} {
            return "$from to memories"
        }
    }
    return "other paths"
}

set before [dict create]
if {[info exists ::env(GROUPS_BEFORE)] && $::env(GROUPS_BEFORE) ne ""} {
    set channel [open $::env(GROUPS_BEFORE)]
    foreach line [split [read $channel] \n] {
        if {$line ne ""} {
            dict set before $line 1
        }
    }
    close $channel
}

set names {}
set counts [dict create]
set areas [dict create]
set added [dict create]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    lappend names $name
    set group [hold_group [path_start $inst] [path_ends $inst]]
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
    dict incr counts $group
    dict set areas $group [expr {([dict exists $areas $group] ? [dict get $areas $group] : 0.0) + $area}]
    if {[dict size $before] && ![dict exists $before $name]} {
        dict incr added $group
    }
}
if {[info exists ::env(GROUPS_NAMES)] && $::env(GROUPS_NAMES) ne ""} {
    set channel [open $::env(GROUPS_NAMES) w]
    puts $channel [join [lsort $names] \n]
    close $channel
}

puts ""
puts "# Hold buffers by path[expr {[dict size $before] ? ", and those added since [file tail $::env(GROUPS_BEFORE)]" : ""}]"
puts [format "%-26s %6s %10s %8s" path count "area um2" added]
set total 0
set total_area 0.0
set total_added 0
foreach group [lsort [dict keys $counts]] {
    set count [dict get $counts $group]
    set area [dict get $areas $group]
    set new [expr {[dict exists $added $group] ? [dict get $added $group] : 0}]
    puts [format "%-26s %6d %10.1f %8s" $group $count $area [expr {[dict size $before] ? $new : "-"}]]
    incr total $count
    set total_area [expr {$total_area + $area}]
    incr total_added $new
}
puts [format "%-26s %6d %10.1f %8s" total $total $total_area [expr {[dict size $before] ? $total_added : "-"}]]

# Release 1.4's aims for the hold buffers, where GROUPS_MAX_TOTAL and
# GROUPS_MAX_ADDED are set
if {[info exists ::env(GROUPS_MAX_TOTAL)] && $::env(GROUPS_MAX_TOTAL) ne ""} {
    set ok [expr {$total <= $::env(GROUPS_MAX_TOTAL)}]
    puts [format "%s hold_buffers: %d in the database (at most %d)" [expr {$ok ? "PASS" : "FAIL"}] $total \
        $::env(GROUPS_MAX_TOTAL)]
    set failed [expr {$failed || !$ok}]
}
if {[info exists ::env(GROUPS_MAX_ADDED)] && $::env(GROUPS_MAX_ADDED) ne ""} {
    if {[dict size $before] == 0} {
        puts "FAIL hold_buffers_added: not measured, no earlier stage's hold buffers in GROUPS_BEFORE"
        set failed 1
    } else {
        set ok [expr {$total_added <= $::env(GROUPS_MAX_ADDED)}]
        puts [format "%s hold_buffers_added: %d since the tree (at most %d)" [expr {$ok ? "PASS" : "FAIL"}] \
            $total_added $::env(GROUPS_MAX_ADDED)]
        set failed [expr {$failed || !$ok}]
    }
}
exit $failed
