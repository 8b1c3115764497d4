# ----------------------------------------------------------------------------
# timing_model.tcl       Liberty model of felis_ppe at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are read. With two corners in one session,
# write_timing_model gives the fast model the slow clock-to-output, which
# hides hold misses at the top.
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $::env(VIEWS_CORNER)]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Parasitics are read after the constraints, so the port loads are timed
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(DESIGN_NAME) $::env(VIEWS_OUT)

# Supply pins
# write_timing_model lists the supply ports as plain inputs. They are written
# as pg_pin groups instead, as in the kit's libraries, so that the top finds
# no signal input left open.
set channel [open $::env(VIEWS_OUT)]
set text [read $channel]
close $channel
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
    error "no nominal voltage in the model"
}
set maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name  [$bterm getName]
    set role  [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set level [expr {$type eq "POWER" ? $voltage : 0}]
    append maps "  voltage_map ($name, $level);\n"
    set plain "    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
    set supply "    pg_pin(\"$name\") \{\n      pg_type : $role;\n      voltage_name : \"$name\";\n    \}\n"
    if {[string first $plain $text] < 0} {
        error "supply $name is not a plain input of the model"
    }
    set text [string map [list $plain $supply] $text]
}
regsub {\n  nom_voltage[^\n]*\n} $text "&$maps" text

# ----------------------------------------------------------------------------
# Arcs from the block's own timing
# ----------------------------------------------------------------------------

# write_timing_model sets the derates and the port loads aside while it
# works, and builds each clock-to-output table from the driving cell's own
# table over load, which leaves out the wire between that cell and the pin.
# The top derates the model's delays but never a check inside it. Each setup
# and hold value is therefore set to the block's own, with the derates of
# the constraints, and each clock-to-output table is moved to give the
# block's own delay without derates. A Liberty arc holds one delay. The late
# model (VIEWS_DELAY max) therefore carries the latest clock-to-output, and
# the early model (min), which the top reads for hold, the earliest. The
# block's delay grows faster with load than the table, which has no wire.
# The late tables are matched at the load of the constraints, the most that
# the top may put on a pin, and the early ones at no load, so that each
# reads on its safe side at every load in between. OpenSTA adds the model
# pin's capacitance to the load of the port.

# The timer keeps the reduced wire models of the model's own run, which had
# no port loads, until the parasitics are read again
read_spef $::env(VIEWS_SPEF)
set_clock_uncertainty 0 [all_clocks]

# Index of the closing brace of the group that opens at start
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set index [string first "\{" $text $start]} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return $index
                }
            }
        }
    }
    error "unbalanced group at $start"
}

# Start and end of a pin's group in the model
proc pin_span {text name} {
    set start [string first "    pin(\"$name\") \{" $text]
    if {$start < 0} {
        error "pin $name is not in the model"
    }
    return [list $start [group_end $text $start]]
}

# Linear inside the table and beyond its ends, as the timer reads it
proc table_value {axis values load} {
    set last [expr {[llength $axis] - 2}]
    for {set index 0} {$index < $last && $load > [lindex $axis $index+1]} {incr index} {}
    lassign [lrange $axis $index $index+1] x0 x1
    lassign [lrange $values $index $index+1] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Setup and hold at the inputs, from one launch clock at a time
set inputs [all_inputs -no_clocks]
set clocks [all_clocks]
foreach clock $clocks {
    set_input_delay 0 -clock $clock $inputs
    foreach other $clocks {
        if {$other ne $clock} {
            set_false_path -from $clock -to $other
        }
    }
    set period [get_property $clock period]
    foreach port $inputs {
        foreach edge {rise fall} {
            set late  [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            if {[finite $late]} {
                set block([get_full_name $port],[get_name $clock],setup,$edge) [expr {$period - $late}]
            }
            if {[finite $early]} {
                set block([get_full_name $port],[get_name $clock],hold,$edge) [expr {-$early}]
            }
        }
    }
}

set moved {}
foreach port $inputs {
    set name [get_full_name $port]
    lassign [pin_span $text $name] start end
    set group [string range $text $start $end]
    set offset 0
    while {[regexp -indices -start $offset {timing\(\) \{} $group span]} {
        set arc_start [lindex $span 0]
        set arc_end [group_end $group $arc_start]
        set arc [string range $group $arc_start $arc_end]
        if {[regexp {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;} $arc -> clock check]} {
            foreach edge {rise fall} {
                set pattern [format {%s_constraint\(scalar\) \{\s*values\("([^"]+)"\);} $edge]
                if {![regexp -indices $pattern $arc -> value_span]} {
                    error "no scalar $edge $check value at $name"
                }
                if {![info exists block($name,$clock,$check,$edge)]} {
                    error "$name has a $check arc to $clock that the block does not time"
                }
                set value $block($name,$clock,$check,$edge)
                lappend moved [list [expr {$value - [string range $arc {*}$value_span]}] $name $check $edge]
                set arc [string replace $arc {*}$value_span [format %.5f $value]]
            }
            set group [string replace $group $arc_start $arc_end $arc]
        }
        set offset [expr {$arc_start + [string length $arc]}]
    }
    set text [string replace $text $start $end $group]
}
set moved [lsort -real -index 0 $moved]
puts [format "setup and hold values of %d arcs moved by %+.3f (%s %s %s) to %+.3f ps (%s %s %s)" \
    [llength $moved] {*}[lindex $moved 0] {*}[lindex $moved end]]

# Clock-to-output without derates
unset_timing_derate
set delay $::env(VIEWS_DELAY)
if {$delay ni {max min}} {
    error "VIEWS_DELAY is max or min, not $delay"
}

# The port loads reach the timer only through a new read of the parasitics
if {$delay eq "min"} {
    set_load -min 0 [all_outputs]
    read_spef $::env(VIEWS_SPEF)
}
set moved {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    lassign [pin_span $text $name] start end
    set group [string range $text $start $end]
    set arcs [regexp -all {timing\(\)} $group]
    if {$arcs == 0} {
        continue
    }
    if {$arcs != 1 || ![regexp {related_pin : "([^"]+)";\s*timing_type : rising_edge;} $group -> clock]
            || ![regexp {capacitance : ([0-9.]+);} $group -> pin_capacitance]} {
        error "output $name has other arcs than one clock-to-output"
    }
    set_output_delay 0 -clock [get_clocks $clock] $port
    set period [get_property [get_clocks $clock] period]
    set load [expr {([sta::port_ext_pin_cap $port $delay] + [sta::port_ext_wire_cap $port $delay]) * 1e15 + $pin_capacitance}]
    foreach edge {rise fall} {
        set pattern [format {cell_%s\([^)]*\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);} $edge]
        if {![regexp -indices $pattern $group -> axis_span values_span]} {
            error "no cell_$edge table at $name"
        }
        set axis   [split [string map {" " ""} [string range $group {*}$axis_span]] ,]
        set values [split [string range $group {*}$values_span] ,]
        set slack [get_property $port slack_${delay}_$edge]
        if {![finite $slack]} {
            error "output $name has no $edge path from $clock"
        }

        # With an output delay of 0 the hold slack is the early arrival
        set arrival [expr {$delay eq "max" ? $period - $slack : $slack}]
        set shift [expr {$arrival - [table_value $axis $values $load]}]
        set group [string replace $group {*}$values_span \
            [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
        lappend moved [list $shift $name $edge]
    }
    set text [string replace $text $start $end $group]
}
set moved [lsort -real -index 0 $moved]
puts [format "%s clock-to-output tables of %d arcs moved by %+.3f (%s %s) to %+.3f ps (%s %s)" \
    [expr {$delay eq "max" ? "late" : "early"}] [llength $moved] {*}[lindex $moved 0] {*}[lindex $moved end]]

# The view is committed, and every whole sign-off run checks that the build
# gives the same figures
set channel [open $::env(VIEWS_OUT) w]
puts $channel "/* felis_ppe timing model, generated by make views-lib (flow/views/timing_model.tcl)"
puts $channel "   from the routed database. Do not edit: make views-lib writes it again. */"
puts -nonewline $channel $text
close $channel
