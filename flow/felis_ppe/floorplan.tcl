# ----------------------------------------------------------------------------
# floorplan.tcl          Keep-out, corridor and register regions
# ----------------------------------------------------------------------------

source $::env(FLOW_BLOCK_DIR)/plan.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set site_height [$site getHeight]

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------

# Keep-out box, lower-left corner by fraction of the die
set size     [expr {round($::plan_keepout_size * $units)}]
set exact_x  [expr {[$die xMin] + round($::plan_keepout_x * ([$die xMax] - [$die xMin]))}]
set exact_y  [expr {[$die yMin] + round($::plan_keepout_y * ([$die yMax] - [$die yMin]))}]

# Cells and rows stop at the box snapped outward to the site grid, so that
# whole rows end at its edges
set core   [$block getCoreArea]
set x_low  [expr {[$core xMin] + (($exact_x - [$core xMin]) / $site_width) * $site_width}]
set y_low  [expr {[$core yMin] + (($exact_y - [$core yMin]) / $site_height) * $site_height}]
set x_high [expr {[$core xMin] + int(ceil(($exact_x + $size - [$core xMin]) / double($site_width))) * $site_width}]
set y_high [expr {[$core yMin] + int(ceil(($exact_y + $size - [$core yMin]) / double($site_height))) * $site_height}]
odb::dbBlockage_create $block $x_low $y_low $x_high $y_high

# Wires on M1 to M4 stay out of the exact box. The rails on the snapped
# edges lie outside it and keep feeding the rows next to the keep-out.
foreach name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        $exact_x $exact_y [expr {$exact_x + $size}] [expr {$exact_y + $size}]
}
utl::info FLW 911 [format "Keep-out %.3f %.3f %.3f %.3f, rows cut at %.3f %.3f %.3f %.3f" \
    [expr {double($exact_x) / $units}] [expr {double($exact_y) / $units}] \
    [expr {double($exact_x + $size) / $units}] [expr {double($exact_y + $size) / $units}] \
    [expr {double($x_low) / $units}] [expr {double($y_low) / $units}] \
    [expr {double($x_high) / $units}] [expr {double($y_high) / $units}]]

# Rows stop at the edges of a box, so that taps, rails and cells end there
proc floorplan_cut_rows {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $y_low && [$box yMin] < $y_high && [$box xMax] > $x_low && [$box xMin] < $x_high} {
            lappend rows $row
        }
    }
    foreach row $rows {
        set box    [$row getBBox]
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set width  [$site getWidth]
        odb::dbRow_destroy $row
        if {$x_low > [$box xMin]} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL \
                [expr {($x_low - [$box xMin]) / $width}] $width
        }
        if {[$box xMax] > $x_high} {
            odb::dbRow_create $block ${name}_east $site $x_high [$box yMin] $orient HORIZONTAL \
                [expr {([$box xMax] - $x_high) / $width}] $width
        }
    }
    return [llength $rows]
}

floorplan_cut_rows $x_low $y_low $x_high $y_high

# ----------------------------------------------------------------------------
# Monitor corridor
# ----------------------------------------------------------------------------

# The monitor's signals and supply leave the keep-out northward on M3 tracks
# to the die edge. The corridor's edges lie half a pitch outside its outer
# tracks, so that it holds exactly the planned number of whole tracks.
set corridor_layer [[ord::get_db_tech] findLayer $::plan_corridor_layer]
if {$corridor_layer eq "NULL" || [$corridor_layer getDirection] ne "VERTICAL"} {
    utl::error FLW 914 "Corridor layer $::plan_corridor_layer is not a vertical routing layer."
}
lassign [[$block findTrackGrid $corridor_layer] getGridPatternX 0] track_origin track_count pitch
set tracks  $::plan_corridor_tracks
set middle  [expr {$exact_x + $size / 2.0}]
set first   [expr {round(($middle - $track_origin) / double($pitch) - ($tracks - 1) / 2.0)}]
set track_x [expr {$track_origin + $first * $pitch}]
if {$first < 0 || $first + $tracks > $track_count} {
    utl::error FLW 915 "Corridor tracks $first to [expr {$first + $tracks - 1}] are off the track grid."
}

set corridor_x0 [expr {$track_x - $pitch / 2}]
set corridor_x1 [expr {$corridor_x0 + $tracks * $pitch}]
set corridor_y0 [expr {$exact_y + $size}]
set corridor_y1 [$die yMax]

# Routing blockages over the whole corridor on its layer and on M2, so that
# no wire of the block runs there on either and no V1, V2 or V3 lands there.
# M4 wires may still cross it.
foreach name $::plan_corridor_open {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        $corridor_x0 $corridor_y0 $corridor_x1 $corridor_y1
}

# Cells, taps and rails stop one minimum spacing outside the corridor,
# snapped outward to the site grid, from the keep-out's own row cut up to the
# die edge. The abstract opens that band too, and the M2 rails must stay out
# of it.
set spacing 0
foreach name $::plan_corridor_open {
    set spacing [expr {max($spacing, [[[ord::get_db_tech] findLayer $name] getSpacing])}]
}
set cut_x0 [expr {[$core xMin] + (($corridor_x0 - $spacing - [$core xMin]) / $site_width) * $site_width}]
set cut_x1 [expr {[$core xMin] + int(ceil(($corridor_x1 + $spacing - [$core xMin]) / double($site_width))) * $site_width}]
odb::dbBlockage_create $block $cut_x0 $y_high $cut_x1 $corridor_y1
set cut_rows [floorplan_cut_rows $cut_x0 $y_high $cut_x1 $corridor_y1]

utl::info FLW 916 [format "Corridor %s %.3f %.3f %.3f %.3f, %d tracks from x %.3f, rows cut at %.3f %.3f %.3f %.3f (%d rows)" \
    $::plan_corridor_layer \
    [expr {double($corridor_x0) / $units}] [expr {double($corridor_y0) / $units}] \
    [expr {double($corridor_x1) / $units}] [expr {double($corridor_y1) / $units}] \
    $tracks [expr {double($track_x) / $units}] \
    [expr {double($cut_x0) / $units}] [expr {double($y_high) / $units}] \
    [expr {double($cut_x1) / $units}] [expr {double($corridor_y1) / $units}] $cut_rows]

# ----------------------------------------------------------------------------
# Register regions
# ----------------------------------------------------------------------------

# Inclusive regions: the named registers must stay inside, other cells may
# join them. Buffers added later belong to no region.
proc floorplan_region {name x_low x_high pattern} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low [$core yMin] $x_high [$core yMax]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    utl::info FLW 913 "Region $name holds $count instances."
}

set strip  [expr {round($::plan_probe_strip / (double($site_width) / $units)) * $site_width}]
set column [expr {round($::plan_east_column / (double($site_width) / $units)) * $site_width}]
floorplan_region probe_strip [$core xMin] [expr {[$core xMin] + $strip}] {u_probe_in.p0_*}
floorplan_region east_column [expr {[$core xMax] - $column}] [$core xMax] {u_window.*}
