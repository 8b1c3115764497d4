# ----------------------------------------------------------------------------
# abstract.tcl           LEF abstract of felis_ppe
# ----------------------------------------------------------------------------

# Every layer that the block uses is blocked over its whole outline but the
# keep-out, so the top routes to the pins only
read_db $::env(VIEWS_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)

# Keep-out window
# The cluster places its process and thermal monitor in the keep-out, so
# the device layers and M1 to M4 stay open there in the abstract. The
# abstract covers the whole outline on every layer, so each of those
# rectangles is cut into four around the keep-out's placement blockage.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] > 10 * $units && [$box getDY] > 10 * $units} {
        set keepout [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
            [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
}
if {$keepout eq ""} {
    error "no keep-out blockage in the database"
}
lassign $keepout kx0 ky0 kx1 ky1

set channel [open $::env(VIEWS_OUT)]
set text [read $channel]
close $channel

set open_layers {LVTN LVTP SLVTN SLVTP M1 M2 M3 M4}
set cut 0
set lines {}
set layer ""
foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set layer $name
    }
    if {$layer in $open_layers
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
            && $x0 <= $kx0 && $y0 <= $ky0 && $x1 >= $kx1 && $y1 >= $ky1} {
        foreach {a b c d} [list $x0 $y0 $x1 $ky0  $x0 $ky1 $x1 $y1  $x0 $ky0 $kx0 $ky1  $kx1 $ky0 $x1 $ky1] {
            lappend lines [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $a $b $c $d]
        }
        incr cut
        continue
    }
    lappend lines $line
}
if {$cut != [llength $open_layers]} {
    error "keep-out cut on $cut of [llength $open_layers] layers"
}
set channel [open $::env(VIEWS_OUT) w]
puts -nonewline $channel [join $lines \n]
close $channel
puts [format "keep-out %.3f %.3f %.3f %.3f left open on %s" $kx0 $ky0 $kx1 $ky1 [join $open_layers {, }]]
