# ----------------------------------------------------------------------------
# size_outline.tcl       Die and core size from the scan netlist
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set utilization 0.48
set aspect      1.5
set margin_x    2.0
set margin_y    1.89
set tap_pitch   25.0

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site  [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width  [expr {double([$site getWidth]) / $units}]
set row_height  [expr {double([$site getHeight]) / $units}]
set tap_area    [expr {double([[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]) / $units * $row_height}]

# Cells and memories
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps follow the core, so iterate: two endcaps and one tap each tap_pitch
# in every row
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]

    # Core height from a 3:2 die: (aspect * (h + 2 my) - 2 mx) * h = area
    set a $aspect
    set b [expr {2 * $aspect * $margin_y - 2 * $margin_x}]
    set core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a)}]
    set rows        [expr {int(ceil($core_height / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2 * $margin_y}]
    set die_width   [expr {$aspect * $die_height}]
    set sites       [expr {int(floor(($die_width - 2 * $margin_x) / $site_width))}]
    set core_width  [expr {$sites * $site_width}]
    set tap_total   [expr {$rows * (2 + ceil($core_width / $tap_pitch)) * $tap_area}]
}
set core_x [expr {($die_width - $core_width) / 2}]
set core_x [expr {round($core_x / $site_width) * $site_width}]

set channel [open $::env(REPORTS_DIR)/outline.txt w]
foreach out [list stdout $channel] {
    puts $out [format "%-22s %10.1f um2" cells $cell_area]
    puts $out [format "%-22s %10.1f um2" taps_estimate $tap_total]
    puts $out [format "%-22s %10.1f um2" macros $macro_area]
    puts $out [format "%-22s %10.1f um2" core_needed [expr {($cell_area + $macro_area + $tap_total) / $utilization}]]
    puts $out [format "%-22s %10.3f x %.3f um" core $core_width $core_height]
    puts $out [format "%-22s %10.3f x %.3f um" die $die_width $die_height]
    puts $out [format "%-22s %10.1f %%" utilization \
        [expr {100 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]
    puts $out [format "DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
    puts $out [format "CORE_AREA = %.3f %.3f %.3f %.3f" $core_x $margin_y \
        [expr {$core_x + $core_width}] [expr {$margin_y + $core_height}]]
}
close $channel
