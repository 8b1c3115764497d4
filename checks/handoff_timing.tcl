# ----------------------------------------------------------------------------
# handoff_timing.tcl     Hand-off SDC against the sign-off slacks
# ----------------------------------------------------------------------------

# Environment: HANDOFF_GRADE (1g1 or 1g25), HANDOFF_MODE (func or shift)
# and HANDOFF_CORNER (SS or FF); HANDOFF_LIBS, that corner's Liberty files
# with the memory's; HANDOFF_NETLIST, HANDOFF_SPEF and HANDOFF_SDC, the
# hand-off views of that grade, mode and corner; HANDOFF_SIGNOFF, the output
# folder of the grade's sign-off run on the same database.

# Largest difference from sign-off, in ps
set tolerance 1.0

source [file join [file dirname [info script]] verdict.tcl]

foreach name {HANDOFF_GRADE HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_SIGNOFF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict handoff_timing 0 "not run, $name is not set"
        finish
    }
}
set grade  $::env(HANDOFF_GRADE)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set label  ${grade}_${mode}_$corner
foreach file [concat $::env(HANDOFF_LIBS) [list $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]] {
    if {![file readable $file]} {
        verdict handoff_timing_$label 0 "not run, $file is missing"
        finish
    }
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

set report [file join $::env(HANDOFF_SIGNOFF) report.json]
set facts  [file join $::env(HANDOFF_SIGNOFF) timing $mode $corner sta.tsv]
foreach file [list $report $facts] {
    if {![file readable $file]} {
        verdict handoff_timing_$label 0 "not run, no sign-off file $file"
        finish
    }
}

set channel [open $report]
set text [read $channel]
close $channel
foreach {side figure} {max setup min hold} {
    if {![regexp "\"${figure}_slack_${mode}_${corner}_ns\":\\s*(-?\[0-9.eE+-\]+)" $text -> value]} {
        verdict handoff_timing_$label 0 "not run, no ${figure}_slack_${mode}_${corner}_ns in $report"
        finish
    }
    set signoff_worst($side) [expr {$value * 1000.0}]
}

# Worst slack of each endpoint, in ps
set channel [open $facts]
set signoff_ends {max {} min {}}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
        continue
    }
    lassign $fields - side role port slack pin
    set pin [string map {\\ {}} $pin]
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $signoff_ends $side $pin] || $slack < [dict get $signoff_ends $side $pin]} {
        dict set signoff_ends $side $pin $slack
    }
}
close $channel
if {[dict size [dict get $signoff_ends max]] == 0 || [dict size [dict get $signoff_ends min]] == 0} {
    verdict handoff_timing_$label 0 "not run, no endpoint slacks in $facts"
    finish
}

# ----------------------------------------------------------------------------
# Hand-off session
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow views libraries.tcl]
read_corner_libraries $::env(HANDOFF_LIBS) \
    [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] handoff_timing_[pid]]
read_verilog $::env(HANDOFF_NETLIST)
link_design felis_ppe
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Analysis settings of the sign-off sessions, which are no part of an SDC
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

puts "grade $grade, mode $mode, corner $corner"
puts "netlist $::env(HANDOFF_NETLIST)"
puts "parasitics $::env(HANDOFF_SPEF)"
puts "constraints $::env(HANDOFF_SDC)"
puts "sign-off $::env(HANDOFF_SIGNOFF)"

# ----------------------------------------------------------------------------
# Worst slack and every endpoint
# ----------------------------------------------------------------------------

foreach {side figure} {max setup min hold} {
    set worst($side) [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set difference [expr {abs($worst($side) - $signoff_worst($side))}]
    verdict ${figure}_$label [expr {$difference <= $tolerance}] \
        [format "worst %.3f ps, sign-off %.3f ps, difference %.3f ps (at most %.1f)" \
            $worst($side) $signoff_worst($side) $difference $tolerance]

    set ends {}
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
        set pin [string map {\\ {}} [get_full_name [$end pin]]]
        set slack [expr {[$end slack] * 1e12}]
        if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
            dict set ends $pin $slack
        }
    }
    set expected [dict get $signoff_ends $side]
    set missing {}
    set extra {}
    set off {}
    set largest 0.0
    set largest_pin ""
    dict for {pin slack} $expected {
        if {![dict exists $ends $pin]} {
            lappend missing $pin
            continue
        }
        set difference [expr {abs([dict get $ends $pin] - $slack)}]
        if {$difference > $largest} {
            set largest $difference
            set largest_pin $pin
        }
        if {$difference > $tolerance} {
            lappend off [format "%s %.3f against %.3f" $pin [dict get $ends $pin] $slack]
        }
    }
    dict for {pin slack} $ends {
        if {![dict exists $expected $pin]} {
            lappend extra $pin
        }
    }
    set ok [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $off] == 0}]
    verdict ${figure}_endpoints_$label $ok [format \
        "%d endpoints, %d not timed here, %d timed here only, %d more than %.1f ps off, largest %.3f ps %s" \
        [dict size $expected] [llength $missing] [llength $extra] [llength $off] $tolerance $largest $largest_pin]
    foreach entry [concat [lrange $missing 0 4] [lrange $extra 0 4] [lrange $off 0 4]] {
        puts "       $entry"
    }
    set endpoints($side) [dict size $expected]
    set endpoint_largest($side) $largest
}

puts [format "ROW %-5s  %-6s  %-6s  %9.3f  %9.3f  %9.3f  %9.3f  %10d  %10d  %9.3f" $grade $mode $corner \
    $worst(max) $signoff_worst(max) $worst(min) $signoff_worst(min) $endpoints(max) $endpoints(min) \
    [expr {max($endpoint_largest(max), $endpoint_largest(min))}]]
finish
