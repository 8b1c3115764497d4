# ----------------------------------------------------------------------------
# floorplan.tcl          Keep-out and register regions of felis_ppe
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

# Rows stop at the keep-out's edges, so that taps, rails and cells end there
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
