# ----------------------------------------------------------------------------
# handoff_sdc.tcl        Hand-off SDC of one mode at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries and parasitics are read, because the port
# budgets resolve to different numbers at SS and FF
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] libraries.tcl]
read_corner_libraries $::env([string toupper $::env(VIEWS_CORNER)]_LIB_FILES) \
    [file join $::env(OBJECTS_DIR) liberty]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Project constraints on the built tree
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]

# The SDC asked for clock arrivals before its loads were in the delay
# calculation, so the parasitics are read again, as sign-off does
read_spef $::env(VIEWS_SPEF)
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

# Every port delay of the project's constraints has the register nearest the
# mean clock arrival as its -reference_pin. The timer adds that register's
# late arrival to a -max delay and its early arrival to a -min delay, at
# inputs and outputs alike, so those two arrivals are what each budget is
# moved by here.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin   $::clock_arrival::chosen($key)
    set name  [get_full_name $pin]
    set arrival($name,max) [get_property $pin arrival_max_rise]
    set arrival($name,min) [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival($name,max)] || ![string is double -strict $arrival($name,min)]} {
        error "no clock arrival at the reference register $name"
    }
    lappend references [list $clock $name $arrival($name,max) $arrival($name,min) [mean_clock_arrival $clock]]
}
if {![llength $references]} {
    error "the constraints named no reference register, so the clock tree was not seen"
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

set timer_sdc $::env(VIEWS_OUT).timer
write_sdc -no_timestamp -digits 4 $timer_sdc
set channel [open $timer_sdc]
set text [read $channel]
close $channel
file delete $timer_sdc

# Design ports by bus, so that a whole bus is written as NAME[*]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
        dict lappend bus_bits $bus $name
    }
}

proc port_list {names} {
    upvar #0 bus_bits bus_bits
    set count {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict incr count $bus
        }
    }
    set listed {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $count $bus] == [llength [dict get $bus_bits $bus]]} {
            set name "$bus\[*\]"
        }
        lappend listed $name
    }
    return "\[get_ports {[join [lsort -unique -dictionary $listed]]}\]"
}

set sections {clocks {} exceptions {} cases {} drivers {} delays {} derates {}}
set grouped {}
set budgets {}
foreach line [split [regsub -all {\\\n\s*} $text { }] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} {
        continue
    }
    set command [lindex [split $line] 0]

    # Port delays, moved from the reference register to the clock's edge
    if {$command in {set_input_delay set_output_delay}} {
        if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{(.+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
                $line -> command budget clock side reference port]} {
            error "port delay not understood: $line"
        }
        set value $budget
        if {$reference ne ""} {
            if {![info exists arrival($reference,$side)]} {
                error "reference register $reference was not chosen by the helper"
            }
            set shift $arrival($reference,$side)
            set value [expr {$command eq "set_input_delay" ? $budget + $shift : $budget - $shift}]
        }
        set key [list delays $clock $command $side [format %.10g $budget] [format %.3f $value]]
        dict lappend grouped $key $port
        continue
    }

    # Other per-port settings, gathered by their options
    if {$command in {set_load set_driving_cell set_input_transition set_case_analysis}} {
        if {![regexp {^(.+) \[get_ports \{([^\}]+)\}\]$} $line -> options port]} {
            error "port setting not understood: $line"
        }
        set section [expr {$command eq "set_case_analysis" ? "cases" : "drivers"}]
        dict lappend grouped [list $section $options] $port
        continue
    }

    switch -- $command {
        create_clock - set_clock_uncertainty - set_propagated_clock - set_clock_groups {
            dict lappend sections clocks $line
        }
        set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_disable_timing {
            dict lappend sections exceptions $line
        }
        set_timing_derate {
            dict lappend sections derates $line
        }
        default {
            error "constraint not expected in the hand-off SDC: $line"
        }
    }
}

# Grouped lines, delays by clock
foreach key [lsort -dictionary [dict keys $grouped]] {
    set ports [port_list [dict get $grouped $key]]
    if {[lindex $key 0] eq "delays"} {
        lassign $key section clock command side budget value
        dict lappend sections delays [list $clock \
            "# $budget ps budget, -$side" \
            "$command $value -clock \[get_clocks {$clock}\] -$side -add_delay $ports"]
        lappend budgets [format "%-8s  %-16s  %-4s  %9s  %9s  %s" $clock $command -$side $budget $value $ports]
    } else {
        lassign $key section options
        dict lappend sections $section "$options $ports"
    }
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

proc ruled {title} {
    set rule "# [string repeat - 76]"
    return [list "" $rule "# $title" $rule ""]
}

set target   [file tail [file rootname $::env(VIEWS_OUT)]]
set odb_sha1 [lindex [exec sha1sum $::env(VIEWS_ODB)] 0]
set lines {}
lappend lines "# [string repeat - 76]" \
    [format "# %-22s Hand-off constraints, %s mode at %s" $target $::env(VIEWS_MODE) $::env(VIEWS_LABEL)] \
    "# [string repeat - 76]" "#"
lappend lines \
    "# Generated by 'make $::env(VIEWS_RULE)' (flow/views/handoff_sdc.tcl) from" \
    "# [file tail $::env(VIEWS_MODE_SDC)]. Edits are lost when the views are built again." \
    "#" \
    "# Database    $::env(VIEWS_ODB)" \
    "# SHA-1       $odb_sha1" \
    "# Parasitics  $::env(VIEWS_SPEF)" \
    "# Liberty     $::env(VIEWS_CORNER) corner of the flow" \
    "# Units       ps, fF" \
    "#" \
    "# Each port budget of the project's constraints counts from the mean clock" \
    "# arrival at the registers, through the register nearest that mean. Here" \
    "# the budget is written from the clock's edge at its port: the register's" \
    "# late arrival is added to a -max input delay and taken from a -max output" \
    "# delay, and its early arrival likewise for -min. The numbers hold for this" \
    "# database and corner only." \
    "#" \
    [format "# %-8s  %-44s  %8s  %8s  %8s" Clock "Reference register" Late Early Mean]
foreach reference $references {
    lassign $reference clock name late early mean
    lappend lines [format "# %-8s  %-44s  %8.3f  %8.3f  %8.3f" $clock $name $late $early $mean]
}
lappend lines "" "current_design $::env(DESIGN_NAME)"

lappend lines {*}[ruled Clocks] {*}[dict get $sections clocks]
if {[llength [dict get $sections exceptions]]} {
    lappend lines {*}[ruled Crossings] {*}[dict get $sections exceptions]
}
if {[llength [dict get $sections cases]]} {
    lappend lines {*}[ruled "Scan controls"] {*}[dict get $sections cases]
}
lappend lines {*}[ruled "Drivers and loads"] {*}[dict get $sections drivers]
foreach reference $references {
    set clock [lindex $reference 0]
    lappend lines {*}[ruled "Ports of $clock"]
    foreach entry [dict get $sections delays] {
        if {[lindex $entry 0] eq $clock} {
            lappend lines {*}[lrange $entry 1 end]
        }
    }
}
foreach entry [dict get $sections delays] {
    if {[lindex $entry 0] ni [lmap reference $references {lindex $reference 0}]} {
        error "port delay of [lindex $entry 0], which has no reference register"
    }
}
lappend lines {*}[ruled Derates] {*}[dict get $sections derates]

set output [join $lines \n]\n
foreach word {source -reference_pin expr at_mean_arrival mean_clock_arrival} {
    if {[string first $word [regsub -all -line {^#.*$} $output {}]] >= 0} {
        error "hand-off SDC still holds '$word'"
    }
}
set channel [open $::env(VIEWS_OUT) w]
puts -nonewline $channel $output
close $channel

puts "HANDOFF SDC $target"
foreach reference $references {
    puts [format "reference  %-8s  %s  late %.3f  early %.3f  mean %.3f" {*}$reference]
}
foreach budget $budgets {
    puts "budget     $budget"
}
