# ----------------------------------------------------------------------------
# channel.tcl            Probe channel density, hold cells and moves
# ----------------------------------------------------------------------------

# The probe channel runs over the core height from the east edge of the
# probe strip region to the row cut west of the westmost memory, which is
# found as the east end of the rows beside that memory.
proc channel_box {} {
    set block [ord::get_db_block]
    set region [$block findRegion probe_strip]
    if {$region eq "NULL"} {
        error "no region probe_strip"
    }
    set strip [lindex [$region getBoundaries] 0]
    set memory ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            if {$memory eq "" || [[$inst getBBox] xMin] < [$memory xMin]} {
                set memory [$inst getBBox]
            }
        }
    }
    if {$memory eq ""} {
        error "no memory placed"
    }
    set cut ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [$memory yMax] && [$box yMax] > [$memory yMin] && [$box xMax] <= [$memory xMin]
                && ($cut eq "" || [$box xMax] > $cut)} {
            set cut [$box xMax]
        }
    }
    if {$cut eq ""} {
        error "no row west of the westmost memory"
    }
    set core [$block getCoreArea]
    return [list [$strip xMax] [$core yMin] $cut [$core yMax] [$strip xMin]]
}

# Hold buffers of timing repair, by name
proc channel_is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc channel_get {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

# Cells of the clock tree: clock gates and cells that drive a clock net
proc channel_is_clock {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Standard cells, without fill, as {inst x0 y0 x1 y1}
proc channel_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        lappend cells [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $cells
}

# Cell area over bins that tile the probe strip (one column) and the channel
# (columns of about bin_width um), in rows of bin_height um from the core's
# south edge. Each cell counts by its overlap with the bin. Cells that
# overlap one another before legalization count in full, so a bin can read
# over 100%. Writes one line per bin and the densest bin of each part, with
# the share of hold buffers.
proc channel_bins {channel label bin_width bin_height} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    lassign [channel_box] x0 y0 x1 y1 strip_x0
    set step_x [expr {round($bin_width * $units)}]
    set step_y [expr {round($bin_height * $units)}]
    # A rest narrower than half a bin joins the last bin
    set columns [list [list strip $strip_x0 $x0]]
    for {set bx0 $x0} {$bx0 < $x1} {incr bx0 $step_x} {
        set bx1 [expr {$x1 - ($bx0 + $step_x) < $step_x / 2 ? $x1 : $bx0 + $step_x}]
        lappend columns [list channel $bx0 $bx1]
        if {$bx1 == $x1} {
            break
        }
    }
    set rows {}
    for {set by0 $y0} {$by0 < $y1} {incr by0 $step_y} {
        lappend rows [list $by0 [expr {min($by0 + $step_y, $y1)}]]
    }

    set area [dict create]
    set hold [dict create]
    foreach cell [channel_cells] {
        lassign $cell inst cx0 cy0 cx1 cy1
        if {$cx1 <= $strip_x0 || $cx0 >= $x1} {
            continue
        }
        foreach column $columns {
            lassign $column part bx0 bx1
            set width [expr {min($cx1, $bx1) - max($cx0, $bx0)}]
            if {$width <= 0} {
                continue
            }
            foreach row $rows {
                lassign $row by0 by1
                set height [expr {min($cy1, $by1) - max($cy0, $by0)}]
                if {$height <= 0} {
                    continue
                }
                set key $bx0,$by0
                set overlap [expr {double($width) * $height}]
                dict set area $key [expr {[channel_get $area $key] + $overlap}]
                if {[channel_is_hold $inst]} {
                    dict set hold $key [expr {[channel_get $hold $key] + $overlap}]
                }
            }
        }
    }

    puts $channel "# Probe strip and channel, $label: strip x [format %.2f [expr {double($strip_x0) / $units}]]\
        to [format %.2f [expr {double($x0) / $units}]] um, channel to [format %.2f [expr {double($x1) / $units}]] um,\
        rows of $bin_height um, channel bins $bin_width um wide"
    puts $channel [format "%-8s %-11s %-9s %9s %9s" part "x, um" "y, um" "cells, %" "hold, %"]
    set densest [dict create strip {-1.0 ""} channel {-1.0 ""}]
    foreach column $columns {
        lassign $column part bx0 bx1
        foreach row $rows {
            lassign $row by0 by1
            set size [expr {double($bx1 - $bx0) * ($by1 - $by0)}]
            set load [expr {100.0 * [channel_get $area $bx0,$by0] / $size}]
            set hold_load [expr {100.0 * [channel_get $hold $bx0,$by0] / $size}]
            set where [format "%.1f-%.1f %.0f-%.0f" [expr {double($bx0) / $units}] [expr {double($bx1) / $units}] \
                [expr {double($by0) / $units}] [expr {double($by1) / $units}]]
            puts $channel [format "%-8s %-21s %9.1f %9.1f" $part $where $load $hold_load]
            if {$load > [lindex [dict get $densest $part] 0]} {
                dict set densest $part [list $load [format "%s (hold %.1f%%)" $where $hold_load]]
            }
        }
    }
    foreach part {channel strip} {
        lassign [dict get $densest $part] load where
        puts $channel [format "densest %s bin: %.1f%% at x, y %s" $part $load $where]
    }
}

# Hold buffers over the block and inside the channel: count and area in um2
proc channel_hold_cells {channel} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [channel_box] x0 y0 x1 y1 strip_x0
    set counts {0 0 0}
    set areas {0.0 0.0 0.0}
    foreach cell [channel_cells] {
        lassign $cell inst cx0 cy0 cx1 cy1
        if {![channel_is_hold $inst]} {
            continue
        }
        set size [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / ($units * $units)}]
        lset counts 0 [expr {[lindex $counts 0] + 1}]
        lset areas 0 [expr {[lindex $areas 0] + $size}]
        set x [expr {($cx0 + $cx1) / 2}]
        set y [expr {($cy0 + $cy1) / 2}]
        if {$x >= $x0 && $x < $x1} {
            lset counts 1 [expr {[lindex $counts 1] + 1}]
            lset areas 1 [expr {[lindex $areas 1] + $size}]
        } elseif {$x >= $strip_x0 && $x < $x0} {
            lset counts 2 [expr {[lindex $counts 2] + 1}]
            lset areas 2 [expr {[lindex $areas 2] + $size}]
        }
    }
    puts $channel [format "hold buffers: %d (%.1f um2) in the block, %d (%.1f um2) in the channel, %d (%.1f um2) in the strip" \
        [lindex $counts 0] [lindex $areas 0] [lindex $counts 1] [lindex $areas 1] [lindex $counts 2] [lindex $areas 2]]
}

# Locations of the standard cells, by instance name
proc channel_locations {} {
    set locations [dict create]
    foreach cell [channel_cells] {
        lassign $cell inst cx0 cy0
        dict set locations [$inst getName] [list $cx0 $cy0]
    }
    return $locations
}

# Cells moved since the locations were taken: the count over limit_um, and
# the largest moves, with and without the clock tree's cells
proc channel_moves {channel before limit_um} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set moves {}
    foreach cell [channel_cells] {
        lassign $cell inst cx0 cy0
        set name [$inst getName]
        if {![dict exists $before $name]} {
            continue
        }
        lassign [dict get $before $name] bx by
        set distance [expr {(abs($cx0 - $bx) + abs($cy0 - $by)) / double($units)}]
        if {$distance > 0} {
            lappend moves [list $name $distance [[$inst getMaster] getName] [channel_is_clock $inst]]
        }
    }
    set moves [lsort -real -decreasing -index 1 $moves]
    set over 0
    foreach move $moves {
        if {[lindex $move 1] > $limit_um} {
            incr over
        }
    }
    puts $channel "cells moved: [llength $moves], over $limit_um um: $over (distances are Manhattan)"
    foreach move [lrange $moves 0 4] {
        lassign $move name distance master
        puts $channel [format "  %.2f um  %s (%s)" $distance $name $master]
    }
    foreach move $moves {
        lassign $move name distance master clock
        if {!$clock} {
            puts $channel [format "largest move outside the clock tree: %.2f um, %s (%s)" $distance $name $master]
            break
        }
    }
}
