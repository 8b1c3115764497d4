# ----------------------------------------------------------------------------
# pins.tcl               Port placement along the die edges
# ----------------------------------------------------------------------------

# Place ports evenly over a stretch of one die edge, in the order given,
# alternating between layers. from and to are in um along the edge (x on
# north and south, y on west and east).
proc pins_spread {ports edge from to layers {gap {}}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set x_min [expr {double([$die xMin]) / $units}]
    set y_min [expr {double([$die yMin]) / $units}]
    set x_max [expr {double([$die xMax]) / $units}]
    set y_max [expr {double([$die yMax]) / $units}]

    # An optional gap {low high} along the edge is left free of pins
    set skip 0.0
    if {[llength $gap] == 2} {
        lassign $gap gap_low gap_high
        set skip [expr {$gap_high - $gap_low}]
    }
    set count [llength $ports]
    set step  [expr {($to - $from - $skip) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$skip > 0 && $along >= $gap_low} {
            set along [expr {$along + $skip}]
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $units}]
        switch $edge {
            west  { set location [list $x_min $along]; set size [list 0.24 $width] }
            east  { set location [list $x_max $along]; set size [list 0.24 $width] }
            south { set location [list $along $y_min]; set size [list $width 0.24] }
            north { set location [list $along $y_max]; set size [list $width 0.24] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Port names matching a pattern, buses in descending bit order
proc pins_named {pattern} {
    set names [lmap port [get_ports $pattern] {get_full_name $port}]
    return [lsort -dictionary -decreasing $names]
}
