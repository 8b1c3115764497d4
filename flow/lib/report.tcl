# ----------------------------------------------------------------------------
# report.tcl             Cell, flavour and area counts
# ----------------------------------------------------------------------------

# Flavour of an ASAP7 cell from its name suffix
proc report_flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master_name -> tag]} {
        return [dict get {SL SLVT L LVT R RVT SRAM SRAM} $tag]
    }
    return macro
}

# Counts of the block's instances, written as aligned lines to a channel
proc report_cell_counts {channel title} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set counts [dict create all 0 logic 0 flops 0 scan 0 buffers 0 ties 0 \
        inverters 0 taps 0 fill 0 macros 0 clock_gates 0]
    set area [dict create all 0.0 logic 0.0 macros 0.0 taps 0.0]
    set flavours [dict create]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set size [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set area macros [expr {[dict get $area macros] + $size}]
            continue
        }
        if {[string match TAPCELL* $name]} {
            dict incr counts taps
            dict set area taps [expr {[dict get $area taps] + $size}]
            continue
        }
        if {[string match FILLER* $name] || [string match DECAP* $name]} {
            dict incr counts fill
            continue
        }
        dict incr counts all
        dict set area all [expr {[dict get $area all] + $size}]
        dict incr flavours [report_flavour $name]
        if {[string match BUF* $name] || [string match HB* $name]} {
            dict incr counts buffers
            continue
        }
        if {[string match TIE* $name]} {
            dict incr counts ties
            continue
        }
        dict incr counts logic
        dict set area logic [expr {[dict get $area logic] + $size}]
        if {[string match INV* $name]} {
            dict incr counts inverters
        }
        if {[string match DFF* $name] || [string match SDF* $name]} {
            dict incr counts flops
        }
        if {[string match SDF* $name]} {
            dict incr counts scan
        }
        if {[string match ICG* $name]} {
            dict incr counts clock_gates
        }
    }

    puts $channel "# $title"
    foreach key {all logic buffers inverters ties flops scan clock_gates macros taps fill} {
        puts $channel [format "%-24s %10d" cells_$key [dict get $counts $key]]
    }
    foreach key {all logic macros taps} {
        puts $channel [format "%-24s %10.1f" area_${key}_um2 [dict get $area $key]]
    }
    set total [dict get $counts all]
    foreach flavour [lsort [dict keys $flavours]] {
        set count [dict get $flavours $flavour]
        puts $channel [format "%-24s %10d %6.1f%%" flavour_$flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    return [list $counts $area $flavours]
}
