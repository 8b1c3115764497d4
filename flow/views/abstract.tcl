# ----------------------------------------------------------------------------
# abstract.tcl           LEF abstract of felis_ppe
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/plan.tcl

# Every layer that the block uses is blocked over its whole outline, so the
# top routes to the pins only. The monitor's windows are cut out below.
read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {args} {
    return [lmap value $args {expr {double($value) / $::units}}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Pieces of a rectangle around a window that overlaps it
proc subtract {rect window} {
    lassign $rect x0 y0 x1 y1
    lassign $window wx0 wy0 wx1 wy1
    set low  [expr {max($y0, $wy0)}]
    set high [expr {min($y1, $wy1)}]
    set pieces {}
    foreach piece [list [list $x0 $y0 $x1 $wy0] [list $x0 $wy1 $x1 $y1] \
            [list $x0 $low $wx0 $high] [list $wx1 $low $x1 $high]] {
        lassign $piece px0 py0 px1 py1
        if {$px1 > $px0 && $py1 > $py0} {
            lappend pieces $piece
        }
    }
    return $pieces
}

# ----------------------------------------------------------------------------
# Monitor windows
# ----------------------------------------------------------------------------

# Keep-out. Cells stop at its placement blockage, so the implant layers open
# over that box. M1 to M4 open only over their routing blockages, because the
# block's rails on the row-cut edges and its wires may run between the boxes.
set windows {}
set keepout ""
set centre_x [expr {[$die xMin] + round(($::plan_keepout_x * [$die dx]) + $::plan_keepout_size / 2 * $units)}]
set centre_y [expr {[$die yMin] + round(($::plan_keepout_y * [$die dy]) + $::plan_keepout_size / 2 * $units)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $centre_x && [$box xMax] > $centre_x && [$box yMin] < $centre_y && [$box yMax] > $centre_y} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    error "no keep-out blockage in the database"
}
foreach layer {LVTN LVTP SLVTN SLVTP} {
    lappend windows [list $layer {*}[microns [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]]
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4}
            && [$box getDX] > 10 * $units && [$box getDY] > 10 * $units} {
        lappend windows [list [$layer getName] {*}[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}
if {[llength $windows] != 8} {
    error "keep-out windows on [llength $windows] of 8 layers"
}

# Corridor, from the keep-out to the north edge, open on M2 and M3. The block
# keeps its own wires one minimum spacing away from the corridor's
# blockages, so each window is that much wider on either side and a wire on
# each outer track of the corridor is legal against the abstract.
set corridor {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $::plan_corridor_open && [$box yMax] >= [$die yMax]
            && [$box xMin] >= [$keepout xMin] && [$box xMax] <= [$keepout xMax]} {
        set spacing [$layer getSpacing]
        lappend corridor [list [$layer getName] {*}[microns [expr {[$box xMin] - $spacing}] [$box yMin] \
            [expr {[$box xMax] + $spacing}] [$box yMax]]]
    }
}
if {[lsort [lmap window $corridor {lindex $window 0}]] ne [lsort $::plan_corridor_open]} {
    error "corridor blockages on [lmap window $corridor {lindex $window 0}], one on each of $::plan_corridor_open expected"
}
lappend windows {*}$corridor

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set channel [open $::env(VIEWS_OUT)]
set text [read $channel]
close $channel

# Only the OBS section is touched. A shape on a window's layer that is not a
# plain RECT can't be cut, so it stops the view.
set cuts [lrepeat [llength $windows] 0]
set lines {}
set layer ""
set inside 0
foreach line [split $text \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
        set inside 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    }
    set mine [lsearch -all -index 0 $windows $layer]
    if {!$inside || ![llength $mine] || ![regexp {^\s*(RECT|POLYGON)\M} $line]} {
        lappend lines $line
        continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
        error "shape on $layer not cut: [string trim $line]"
    }
    set rects [list [list $x0 $y0 $x1 $y1]]
    foreach index $mine {
        set window [lrange [lindex $windows $index] 1 4]
        set kept {}
        foreach rect $rects {
            if {[overlaps $rect $window]} {
                lappend kept {*}[subtract $rect $window]
                lset cuts $index [expr {[lindex $cuts $index] + 1}]
            } else {
                lappend kept $rect
            }
        }
        set rects $kept
    }
    if {$rects eq [list [list $x0 $y0 $x1 $y1]]} {
        lappend lines $line
        continue
    }
    foreach rect $rects {
        lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
    }
}

foreach window $windows count $cuts {
    if {$count == 0} {
        error "nothing cut on [lindex $window 0] for the window [lrange $window 1 4]"
    }
}

# The view is committed, and every whole sign-off run checks that the build
# gives the same file
set channel [open $::env(VIEWS_OUT) w]
puts $channel "# felis_ppe LEF abstract, generated by make views-lef (flow/views/abstract.tcl)"
puts $channel "# from the routed database. Do not edit: make views-lef writes it again."
puts -nonewline $channel [join $lines \n]
close $channel
foreach window $windows {
    puts [format "window on %-6s %.3f %.3f %.3f %.3f" {*}$window]
}
