# ----------------------------------------------------------------------------
# floorplan.tcl          Floorplan and scan checks of felis_ppe
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

set failures 0

# One result line for a target. The script returns {ok measured}, and an
# error inside it is a failure, never a skip.
proc check {name wanted script} {
    global failures
    if {[catch {uplevel #0 $script} result]} {
        set ok 0
        set measured "not measured, [lindex [split $result \n] 0]"
    } else {
        lassign $result ok measured
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $measured ($wanted)"
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Names of a list, shortened for a result line
proc some {names} {
    set text [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append text ", ..."
    }
    return $text
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![info exists ::env(FLOORPLAN_ODB)] || ![file exists $::env(FLOORPLAN_ODB)]} {
    puts "FAIL database: no file in FLOORPLAN_ODB (a placed felis_ppe database)"
    exit 1
}
if {[catch {read_db $::env(FLOORPLAN_ODB)} message]} {
    puts "FAIL database: $message (a placed felis_ppe database)"
    exit 1
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [corners [$block getDieArea]]
set core  [corners [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

check die_aspect "3:2 within [expr {100 * $target(die_aspect_tolerance)}]%" {
    set ratio [expr {double($die_width) / $die_height}]
    list [expr {abs($ratio / $target(die_aspect) - 1.0) <= $target(die_aspect_tolerance)}] \
        "[um $die_width] x [um $die_height] um, [format %.4f $ratio]"
}

check utilization "$target(utilization_pct)% +- $target(utilization_tolerance_pct) points" {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [matches [$master getName] $target(fill_masters)]} {
            continue
        }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    lassign $core x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    set percent [expr {100.0 * $used / $area}]
    list [expr {abs($percent - $target(utilization_pct)) <= $target(utilization_tolerance_pct)}] \
        [format "%.1f um2 over %.1f um2 of core, %.2f%%" \
            [expr {$used / $units / $units}] [expr {$area / $units / $units}] $percent]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_size [expr {$target(keepout_size_um) * $units}]
set keepout_x0   [expr {$die_x0 + $target(keepout_x_fraction) * $die_width}]
set keepout_y0   [expr {$die_y0 + $target(keepout_y_fraction) * $die_height}]
set keepout      [list $keepout_x0 $keepout_y0 [expr {$keepout_x0 + $keepout_size}] [expr {$keepout_y0 + $keepout_size}]]

# Coordinates are integers, so the box is shrunk by one grid step before a
# cover test
set grid   [expr {max(1, [$tech getManufacturingGrid])}]
set inside [list [expr {$keepout_x0 + $grid}] [expr {$keepout_y0 + $grid}] \
    [expr {$keepout_x0 + $keepout_size - $grid}] [expr {$keepout_y0 + $keepout_size - $grid}]]

set keepout_text "[um $keepout_x0] [um $keepout_y0], $target(keepout_size_um) x $target(keepout_size_um) um"
set tolerance [expr {$target(keepout_tolerance_um) * $units}]

check keepout_blockage "hard, lower-left at $keepout_text, each within $target(keepout_tolerance_um) um, covering the keep-out" {
    set best ""
    set best_area 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$blockage getInstance] ne "NULL"} {
            continue
        }
        set box [corners [$blockage getBBox]]
        if {![overlaps $box $keepout]} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        if {$area > $best_area} {
            set best $box
            set best_area $area
        }
    }
    if {$best eq ""} {
        list 0 "no hard placement blockage over the keep-out"
    } else {
        lassign $best x0 y0 x1 y1
        set ok [expr {abs($x0 - $keepout_x0) <= $tolerance && abs($y0 - $keepout_y0) <= $tolerance
            && abs($x1 - $x0 - $keepout_size) <= $tolerance && abs($y1 - $y0 - $keepout_size) <= $tolerance
            && [contains $best $inside]}]
        list $ok "lower-left [um $x0] [um $y0], [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um,\
            [expr {[contains $best $inside] ? "covers" : "does not cover"} ] the keep-out"
    }
}

check keepout_cells "no instance in the keep-out" {
    set inside_names {}
    set depth 0
    foreach inst [$block getInsts] {
        set box [corners [$inst getBBox]]
        if {[$inst isPlaced] && [overlaps $box $keepout]} {
            lappend inside_names [$inst getName]
            lassign $box x0 y0 x1 y1
            lassign $keepout kx0 ky0 kx1 ky1
            set half [expr {$keepout_size / 2.0}]
            set reach [expr {min(min($x1 - $kx0, $kx1 - $x0, $half), min($y1 - $ky0, $ky1 - $y0, $half))}]
            set depth [expr {max($depth, $reach)}]
        }
    }
    list [expr {[llength $inside_names] == 0}] \
        "[llength $inside_names] instances[expr {[llength $inside_names] ? ", up to [um $depth] um deep ([some $inside_names])" : ""}]"
}

check keepout_routing_blocked "obstructions covering the keep-out on [join $target(keepout_blocked_layers) {, }]" {
    set covered {}
    set missing {}
    foreach name $target(keepout_blocked_layers) {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $name
                    && [contains [corners $box] $inside]} {
                set found 1
            }
        }
        if {$found} {
            lappend covered $name
        } else {
            lappend missing $name
        }
    }
    list [expr {[llength $missing] == 0}] \
        "covered on [expr {[llength $covered] ? [join $covered { }] : "no layer"}][expr {[llength $missing] ? ", open on [join $missing { }]" : ""}]"
}

check keepout_routing_open "no obstruction over the keep-out on [join $target(keepout_open_layers) {, }]" {
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $target(keepout_open_layers)
                && [overlaps [corners $box] $keepout]} {
            lappend blocked [$layer getName]
        }
    }
    list [expr {[llength $blocked] == 0}] \
        "[expr {[llength $blocked] ? "blocked on [join [lsort -unique $blocked] { }]" : "open on every layer"}]"
}

# Supply rails and via stacks on the blocked layers stop at the keep-out's
# edges as well
check keepout_supply "no supply wire or via in the keep-out on [join $target(keepout_blocked_layers) {, }]" {
    set shapes 0
    set layers {}
    foreach name $target(supply_nets) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    set touched [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set touched [list [[$box getTechLayer] getName]]
                }
                set hit 0
                foreach layer $touched {
                    if {$layer in $target(keepout_blocked_layers)} {
                        set hit 1
                    }
                }
                if {$hit && [overlaps [corners $box] $keepout]} {
                    incr shapes
                    lappend layers {*}$touched
                }
            }
        }
    }
    list [expr {$shapes == 0}] \
        "$shapes shapes[expr {$shapes ? " on [join [lsort -unique $layers] { }]" : ""}]"
}

# ----------------------------------------------------------------------------
# Monitor corridor
# ----------------------------------------------------------------------------

# Planned corridor: centred on the keep-out, from its north edge to the die's,
# with its edges half a pitch off the track grid of its layer
proc corridor_plan {} {
    global block tech units target keepout_x0 keepout_y0 keepout_size die_y1
    set layer [$tech findLayer $target(corridor_layer)]
    if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
        error "no vertical layer $target(corridor_layer)"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no track grid on $target(corridor_layer)"
    }
    set tracks [$grid getGridX]
    set pitch  [$layer getPitch]
    set width  [expr {round($target(corridor_width_um) * $units)}]
    set west   [expr {$keepout_x0 + ($keepout_size - $width) / 2.0}]
    set index  [expr {round(($west + $pitch / 2.0 - [lindex $tracks 0]) / $pitch)}]
    if {$index < 0 || $index >= [llength $tracks]} {
        error "corridor off the $target(corridor_layer) track grid"
    }
    set x0 [expr {[lindex $tracks $index] - $pitch / 2}]
    return [list $x0 [expr {$keepout_y0 + $keepout_size}] [expr {$x0 + $width}] $die_y1]
}

# Wires and vias of some nets that touch one of the layers inside a box, as
# {kind layer net} items
proc shapes_in {nets layers box} {
    set found {}
    foreach net $nets {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set touched [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    set kind "special via [$via getName]"
                } else {
                    set touched [list [[$shape getTechLayer] getName]]
                    set kind "special wire"
                }
                foreach layer $touched {
                    if {$layer in $layers && [overlaps [corners $shape] $box]} {
                        lappend found [list $kind $layer [$net getName]]
                        break
                    }
                }
            }
        }

        # Routed wires, segment by segment, each grown by half its width
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set point {}
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set layer [$decoder getLayer]
                set point {}
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set next [lrange [$decoder getPoint] 0 1]
                if {[llength $point] && ([$layer getName] in $layers)} {
                    set half [expr {[$layer getWidth] / 2}]
                    lassign $point x0 y0
                    lassign $next x1 y1
                    set segment [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
                    if {[overlaps $segment $box]} {
                        lappend found [list wire [$layer getName] [$net getName]]
                    }
                }
                set point $next
            } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
                set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set outline [$via getBBox]
                lassign $point x y
                set cut [list [expr {$x + [$outline xMin]}] [expr {$y + [$outline yMin]}] \
                    [expr {$x + [$outline xMax]}] [expr {$y + [$outline yMax]}]]
                foreach touched [list [$via getBottomLayer] [$via getTopLayer]] {
                    if {[$touched getName] in $layers && [overlaps $cut $box]} {
                        lappend found [list "via [$via getName]" [$touched getName] [$net getName]]
                        break
                    }
                }
                set layer [$decoder getLayer]
            } elseif {$opcode == $odb::dbWireDecoder_RECT && ([$layer getName] in $layers)} {
                # The patch's offsets can't be read from Tcl, so it counts as
                # its anchor point grown by one pitch of its layer
                set reach [$layer getPitch]
                lassign $point x y
                set patch [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
                if {[overlaps $patch $box]} {
                    lappend found [list patch [$layer getName] [$net getName]]
                }
            }
        }
    }
    return $found
}

# Counts by kind and layer, with a few net names
proc shape_summary {found} {
    set counts [dict create]
    foreach item $found {
        lassign $item kind layer net
        dict lappend counts "$kind on $layer" $net
    }
    set parts {}
    dict for {key nets} $counts {
        lappend parts "[llength $nets] $key ([some [lsort -unique $nets]])"
    }
    return [join $parts "; "]
}

check corridor "routing blockage on $target(corridor_layer) from the keep-out to the north edge,\
        $target(corridor_tracks) tracks ($target(corridor_width_um) um) inside it, centred on the keep-out" {
    set plan  [corridor_plan]
    set layer [$tech findLayer $target(corridor_layer)]
    lassign $plan px0 py0 px1 py1
    set probe [list [expr {$px0 + $grid}] [expr {$py0 + $grid}] [expr {$px1 - $grid}] [expr {$py1 - $grid}]]
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $target(corridor_layer)
                && [overlaps [corners $box] $probe]} {
            lappend found [corners $box]
        }
    }
    if {[llength $found] != 1} {
        list 0 "[llength $found] routing blockages on $target(corridor_layer) over the corridor"
    } else {
        lassign [lindex $found 0] x0 y0 x1 y1
        set pitch  [$layer getPitch]
        set tracks [$block findTrackGrid $layer]
        set inside 0
        foreach x [$tracks getGridX] {
            if {$x > $x0 && $x < $x1} {
                incr inside
            }
        }
        set origin [lindex [$tracks getGridX] 0]
        set offset [expr {$keepout_x0 + $keepout_size / 2.0 - ($x0 + $x1) / 2.0}]
        set ok [expr {$inside == $target(corridor_tracks) && $x1 - $x0 == $inside * $pitch
            && ($x0 - $origin) % $pitch == $pitch / 2
            && abs($offset) <= $pitch && $x0 >= $keepout_x0 && $x1 <= $keepout_x0 + $keepout_size
            && $y0 <= $py0 + $grid && $y1 >= $die_y1}]

        # The other open layers carry a blockage of the same box
        set missing {}
        foreach name $target(corridor_open_layers) {
            if {$name eq $target(corridor_layer)} {
                continue
            }
            set same 0
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $name
                        && [corners $box] eq [list $x0 $y0 $x1 $y1]} {
                    set same 1
                }
            }
            if {!$same} {
                lappend missing $name
                set ok 0
            }
        }
        set others [expr {[llength $missing] ? "no blockage of that box on [join $missing {, }]"
            : "the same blockage on [join $target(corridor_open_layers) {, }]"}]
        list $ok "[um $x0] [um $y0] [um $x1] [um $y1], $inside tracks in [um [expr {$x1 - $x0}]] um,\
            edges [um [expr {($x0 - $origin) % $pitch}]] um off the track grid, [um $offset] um off centre,\
            $others"
    }
}

check corridor_cells "no instance or row in the corridor" {
    set plan  [corridor_plan]
    set names {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [corners [$inst getBBox]] $plan]} {
            lappend names [$inst getName]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        if {[overlaps [corners [$row getBBox]] $plan]} {
            lappend rows [$row getName]
        }
    }
    list [expr {[llength $names] == 0 && [llength $rows] == 0}] \
        "[llength $names] instances[expr {[llength $names] ? " ([some $names])" : ""}],\
        [llength $rows] rows[expr {[llength $rows] ? " ([some $rows])" : ""}]"
}

# The abstract leaves the corridor open on its layers together with one
# minimum spacing on either side, so that a wire on each outer track is legal
# against it. The block must keep that band clear as well, of pins too.
check corridor_wires "no wire, via or pin of the block on [join $target(corridor_open_layers) {, }] in the\
        corridor or within its minimum spacing of it" {
    lassign [corridor_plan] x0 y0 x1 y1
    set spacing 0
    foreach name $target(corridor_open_layers) {
        set spacing [expr {max($spacing, [[$tech findLayer $name] getSpacing])}]
    }
    set band [list [expr {$x0 - $spacing}] $y0 [expr {$x1 + $spacing}] $y1]
    set found [shapes_in [$block getNets] $target(corridor_open_layers) $band]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $target(corridor_open_layers)
                        && [overlaps [corners $box] $band]} {
                    lappend found [list pin [$layer getName] [$bterm getName]]
                }
            }
        }
    }
    list [expr {[llength $found] == 0}] \
        "[llength $found] shapes[expr {[llength $found] ? ": [shape_summary $found]" : ""}]"
}

check corridor_supply "no supply wire or via on [join $target(corridor_clear_layers) {, }] in the corridor" {
    set nets {}
    foreach name $target(supply_nets) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        lappend nets $net
    }
    set found [shapes_in $nets $target(corridor_clear_layers) [corridor_plan]]
    list [expr {[llength $found] == 0}] \
        "[llength $found] shapes[expr {[llength $found] ? ": [shape_summary $found]" : ""}]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports $bterm
    }
}

# Edge, layer and centre of each placed pin shape of a port
proc port_shapes {bterm} {
    global die_x0 die_y0 die_x1 die_y1
    set shapes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        foreach box [$bpin getBoxes] {
            lassign [corners $box] x0 y0 x1 y1
            if {$x0 <= $die_x0} {
                set edge west
            } elseif {$x1 >= $die_x1} {
                set edge east
            } elseif {$y0 <= $die_y0} {
                set edge south
            } elseif {$y1 >= $die_y1} {
                set edge north
            } else {
                set edge inside
            }
            lappend shapes [list $edge [[$box getTechLayer] getName] \
                [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
        }
    }
    return $shapes
}

set ruled {}
foreach rule $target(pin_rules) {
    lassign $rule name patterns edge layers part
    set wanted "[join $patterns {, }] on the $edge edge"
    if {[llength $layers]} {
        append wanted " on [join $layers { or }]"
    }
    if {$part ne "whole"} {
        append wanted " in its [string map {_ { }} $part]"
    }
    check pins_$name $wanted {
        set count 0
        set wrong {}
        foreach bterm $signal_ports {
            if {![matches [$bterm getName] $patterns]} {
                continue
            }
            incr count
            lappend ruled [$bterm getName]
            set shapes [port_shapes $bterm]
            set good [expr {[llength $shapes] > 0}]
            foreach shape $shapes {
                lassign $shape side layer x y
                if {$side ne $edge || ([llength $layers] && $layer ni $layers)} {
                    set good 0
                }
                if {$part eq "east_half" && $x < ($die_x0 + $die_x1) / 2.0} {
                    set good 0
                }
            }
            if {!$good} {
                lappend wrong "[$bterm getName] [expr {[llength $shapes] ? "[lindex $shapes 0 0] [lindex $shapes 0 1]" : "unplaced"}]"
            }
        }
        list [expr {$count > 0 && [llength $wrong] == 0}] \
            "[expr {$count - [llength $wrong]}] of $count ports[expr {[llength $wrong] ? ", off: [some $wrong]" : ""}]"
    }
}

check pins_ruled "every signal port under a pin rule" {
    set loose {}
    foreach bterm $signal_ports {
        if {[$bterm getName] ni $ruled} {
            lappend loose [$bterm getName]
        }
    }
    list [expr {[llength $loose] == 0}] \
        "[llength $signal_ports] ports, [llength $loose] without a rule[expr {[llength $loose] ? " ([some $loose])" : ""}]"
}

check pins_trigger_middle "$target(trigger_pin) on the east edge within [expr {round(100 * $target(trigger_offset_fraction))}]% of its middle" {
    set bterm [$block findBTerm $target(trigger_pin)]
    if {$bterm eq "NULL"} {
        error "no port $target(trigger_pin)"
    }
    set shapes [port_shapes $bterm]
    if {![llength $shapes]} {
        error "$target(trigger_pin) is not placed"
    }
    lassign [lindex $shapes 0] side layer x y
    set offset [expr {abs($y - ($die_y0 + $die_y1) / 2.0) / $die_height}]
    list [expr {$side eq "east" && $offset <= $target(trigger_offset_fraction)}] \
        [format "%s edge, %.1f%% of the edge from its middle" $side [expr {100 * $offset}]]
}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $target(macro_master)} {
        lappend macros $inst
    }
}

# DEF names of the orientations
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

# Macro number from the first index in an instance name
proc macro_number {inst} {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> number]} {
        error "no macro number in [$inst getName]"
    }
    return $number
}

# Side of the instance that a group of its pins lies on, or "mixed"
proc pin_side {inst patterns} {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![matches [[$iterm getMTerm] getName] $patterns]} {
            continue
        }
        lassign [corners [$iterm getBBox]] px0 py0 px1 py1
        set nearest ""
        set smallest ""
        foreach side {west east south north} distance [list [expr {$px0 - $x0}] [expr {$x1 - $px1}] \
                [expr {$py0 - $y0}] [expr {$y1 - $py1}]] {
            if {$smallest eq "" || $distance < $smallest} {
                set nearest $side
                set smallest $distance
            }
        }
        lappend sides $nearest
    }
    set sides [lsort -unique $sides]
    return [expr {[llength $sides] == 1 ? $sides : "mixed"}]
}

# Half of the instance that a group of its pins lies in, along its pin edge
proc pin_end {inst patterns} {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[matches [[$iterm getMTerm] getName] $patterns]} {
            lassign [corners [$iterm getBBox]] px0 py0 px1 py1
            set sum [expr {$sum + ($py0 + $py1) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        error "no pin $patterns on [$inst getName]"
    }
    return [expr {$sum / $count > ($y0 + $y1) / 2.0 ? "north" : "south"}]
}

check macro_count "exactly $target(macro_count) $target(macro_master)" {
    set blocks 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr blocks
        }
    }
    list [expr {[llength $macros] == $target(macro_count) && $blocks == [llength $macros]}] \
        "[llength $macros] $target(macro_master), $blocks block instances in all"
}

check macro_placed "every memory placed, FIRM or LOCKED" {
    set states {}
    set ok [expr {[llength $macros] > 0}]
    foreach inst $macros {
        set status [$inst getPlacementStatus]
        lappend states "M[macro_number $inst] $status"
        if {$status ni {PLACED FIRM LOCKED COVER}} {
            set ok 0
        }
    }
    list $ok [join [lsort -dictionary $states] ", "]
}

check macro_orientation "[join $target(macro_orients) { or }] for every memory" {
    set orients {}
    set ok [expr {[llength $macros] > 0}]
    foreach inst $macros {
        set orient [dict get $def_orient [$inst getOrient]]
        lappend orients "M[macro_number $inst] $orient"
        if {$orient ni $target(macro_orients)} {
            set ok 0
        }
    }
    list $ok [join [lsort -dictionary $orients] ", "]
}

check macro_pin_edges "pin edge $target(macro_pin_edge_even) for even M, $target(macro_pin_edge_odd) for odd M, read data at the $target(macro_read_end) end" {
    set edges {}
    set ok [expr {[llength $macros] > 0}]
    foreach inst $macros {
        set number [macro_number $inst]
        set side [pin_side $inst *]
        set end [pin_end $inst $target(macro_read_pins)]
        lappend edges "M$number $side/$end"
        set wanted [expr {$number % 2 ? $target(macro_pin_edge_odd) : $target(macro_pin_edge_even)}]
        if {$side ne $wanted || $end ne $target(macro_read_end)} {
            set ok 0
        }
    }
    list $ok [join [lsort -dictionary $edges] ", "]
}

check macro_inside "every memory inside the core" {
    set outside {}
    foreach inst $macros {
        if {![contains $core [corners [$inst getBBox]]]} {
            lappend outside "M[macro_number $inst]"
        }
    }
    list [expr {[llength $macros] > 0 && [llength $outside] == 0}] \
        "[expr {[llength $macros] - [llength $outside]}] of [llength $macros] inside"
}

check macro_overlap "no memory overlapping another or the keep-out" {
    set clashes {}
    foreach inst $macros {
        set box [corners [$inst getBBox]]
        if {[overlaps $box $keepout]} {
            lappend clashes "M[macro_number $inst]/keep-out"
        }
        foreach other $macros {
            if {[$other getId] > [$inst getId] && [overlaps $box [corners [$other getBBox]]]} {
                lappend clashes "M[macro_number $inst]/M[macro_number $other]"
            }
        }
    }
    list [expr {[llength $macros] > 0 && [llength $clashes] == 0}] \
        "[llength $clashes] overlaps[expr {[llength $clashes] ? " ([some $clashes])" : ""}]"
}

check macro_row "one row within $target(macro_row_gap_um) um of the core's south edge, M0 at the west end" {
    set bottoms {}
    set by_x {}
    foreach inst $macros {
        lassign [corners [$inst getBBox]] x0 y0
        lappend bottoms $y0
        lappend by_x [list [macro_number $inst] $x0]
    }
    set bottoms [lsort -unique -integer $bottoms]
    set west [lindex [lsort -integer -index 1 $by_x] 0 0]
    set gap [expr {[lindex $bottoms 0] - [lindex $core 1]}]
    list [expr {[llength $bottoms] == 1 && $gap >= 0 && $gap <= $target(macro_row_gap_um) * $units && $west == 0}] \
        "rows [llength $bottoms], bottom [um [lindex $bottoms 0]] um, [um $gap] um above the core edge, M$west at the west end"
}

# Room for the probe pipeline and its hold buffers between the strip of P0
# registers and the westmost memory
check probe_channel "at least $target(probe_channel_um) um from the probe strip's east edge to the westmost memory" {
    set region [$block findRegion $target(probe_strip_region)]
    if {$region eq "NULL"} {
        error "no region $target(probe_strip_region)"
    }
    set strip_east [[lindex [$region getBoundaries] 0] xMax]
    set west ""
    foreach inst $macros {
        set x [[$inst getBBox] xMin]
        if {$west eq "" || $x < $west} {
            set west $x
        }
    }
    if {$west eq ""} {
        error "no memory"
    }
    set width [expr {$west - $strip_east}]
    list [expr {$width >= round($target(probe_channel_um) * $units)}] \
        "[um $width] um, strip to x = [um $strip_east] um, memory from x = [um $west] um"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# A missing layer leaves the level at 0, so every routing layer counts as
# above it
set top_level 0
set top_layer [$tech findLayer $target(signal_top_layer)]
if {$top_layer ne "NULL"} {
    set top_level [$top_layer getRoutingLevel]
}

check routing_top_layer "MAX_ROUTING_LAYER and the database's setting $target(signal_top_layer)" {
    set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/felis_ppe/config.mk"}]
    set channel [open $config]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $text -> setting]} {
        error "no MAX_ROUTING_LAYER in $config"
    }
    set level [$block getMaxRoutingLayer]
    set stored "unset"
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && $level > 0 && [$layer getRoutingLevel] == $level} {
            set stored [$layer getName]
        }
    }
    list [expr {$setting eq $target(signal_top_layer) && $stored eq $target(signal_top_layer)}] \
        "flow setting $setting, database $stored"
}

proc above_top {layer} {
    return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::top_level}]
}

check signal_layers "no signal pin or wire above $target(signal_top_layer)" {
    set pins 0
    foreach bterm $signal_ports {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[above_top [$box getTechLayer]]} {
                    incr pins
                }
            }
        }
    }

    set routed 0
    set shapes 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [above_top [$box getTechLayer]]} {
                    incr shapes
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        incr routed
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } else {
                set layer [$decoder getLayer]
            }
            if {[above_top $layer]} {
                incr shapes
            }
        }
    }
    list [expr {$pins == 0 && $shapes == 0}] \
        "$pins pin shapes and $shapes wire items above it, $routed routed signal nets"
}

check supply_straps "straps of [join $target(supply_nets) { and }] on [join $target(supply_layers) { and }]" {
    set found {}
    set ok 1
    foreach name $target(supply_nets) {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            error "no supply net $name"
        }
        set counts [dict create]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    dict incr counts [[$box getTechLayer] getName]
                }
            }
        }
        foreach layer $target(supply_layers) {
            set count [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
            lappend found "$name $layer $count"
            if {$count == 0} {
                set ok 0
            }
        }
    }
    list $ok [join $found ", "]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Kind of a master: scan, flop, gate (clock gate), pass (one input, one
# output, no state) or other
proc master_kind {master} {
    global kinds
    set name [$master getName]
    if {[info exists kinds($name)]} {
        return $kinds($name)
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
        set kind other
    } elseif {[$master isSequential] && "SI" in $inputs && "D" in $inputs} {
        set kind scan
    } elseif {[$master isSequential] && "D" in $inputs} {
        set kind flop
    } elseif {[$master isSequential]} {
        set kind gate
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set kind pass
    } else {
        set kind other
    }
    set kinds($name) $kind
    return $kind
}

proc net_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Input of a pass cell, or the clock input of a clock gate
proc pass_input {inst} {
    set kind [master_kind [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$kind eq "pass" || ($kind eq "gate" && [$mterm getSigType] eq "CLOCK")} {
            return $iterm
        }
    }
    return ""
}

# Clock port of an instance's clock pin, back through buffers, inverters and
# clock gates
proc clock_root {inst} {
    global roots
    set iterm ""
    foreach candidate [$inst getITerms] {
        if {[[$candidate getMTerm] getSigType] eq "CLOCK" && [[$candidate getMTerm] getIoType] eq "INPUT"} {
            set iterm $candidate
        }
    }
    if {$iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    set visited {}
    set root ""
    while {$net ne "NULL"} {
        set id [$net getId]
        if {[info exists roots($id)]} {
            set root $roots($id)
            break
        }
        lappend visited $id
        set root [net_port $net]
        if {$root ne "" || [llength $visited] > 100} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set input [pass_input [$driver getInst]]
        if {$input eq ""} {
            break
        }
        set net [$input getNet]
    }
    foreach id $visited {
        set roots($id) $root
    }
    return $root
}

# Source of a data pin through buffers and inverters: {port NAME},
# {inst INSTANCE} or nothing
proc data_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 100} {incr step} {
        set port [net_port $net]
        if {$port ne ""} {
            return [list port $port]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[master_kind [$inst getMaster]] ne "pass"} {
            return [list inst $inst]
        }
        set net [[pass_input $inst] getNet]
    }
    return {}
}

# A chain from its scan_out port back to a scan_in port: {scan_in flops} in
# shift order, or an error
proc trace_chain {bterm} {
    set net [$bterm getNet]
    set flops {}
    set seen [dict create]
    while {1} {
        if {$net eq "NULL"} {
            error "open after [llength $flops] flops"
        }
        set port [net_port $net]
        if {$port ne ""} {
            return [list $port [lreverse $flops]]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        switch [master_kind [$inst getMaster]] {
            scan {
                if {[dict exists $seen [$inst getId]]} {
                    error "loop at [$inst getName]"
                }
                dict set seen [$inst getId] 1
                lappend flops $inst
                set net [[$inst findITerm SI] getNet]
            }
            pass {
                set net [[pass_input $inst] getNet]
            }
            default {
                error "through [$inst getName] ([[$inst getMaster] getName])"
            }
        }
    }
}

set scan_outs {}
set scan_ins  {}
foreach bterm $signal_ports {
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend scan_outs [list $index $bterm]
    }
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName]]} {
        lappend scan_ins [$bterm getName]
    }
}
set scan_outs [lsort -integer -index 0 $scan_outs]

set chains [dict create]
foreach entry $scan_outs {
    lassign $entry index bterm
    if {[catch {trace_chain $bterm} chain]} {
        dict set chains $index [list error $chain]
    } else {
        dict set chains $index [list ok {*}$chain]
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[master_kind [$inst getMaster]] in {scan flop}} {
        lappend flops $inst
    }
}

set chain_count [llength $target(scan_chain_clocks)]

check scan_chain_count "exactly $chain_count chains" {
    set traced 0
    set lengths {}
    set broken {}
    dict for {index chain} $chains {
        if {[lindex $chain 0] eq "ok" && [llength [lindex $chain 2]] > 0} {
            incr traced
            lappend lengths [llength [lindex $chain 2]]
        } else {
            lappend broken "$index [lrange $chain 1 end]"
        }
    }
    list [expr {[llength $scan_outs] == $chain_count && [llength $scan_ins] == $chain_count && $traced == $chain_count}] \
        "[llength $scan_ins] scan_in and [llength $scan_outs] scan_out ports, $traced chains traced\
        (lengths [join $lengths { }])[expr {[llength $broken] ? ", broken: [some $broken]" : ""}]"
}

check scan_chain_ports "scan_in\[i\] reaching scan_out\[i\] through scan flops" {
    set wrong {}
    dict for {index chain} $chains {
        lassign $chain status source
        if {$status ne "ok" || $source ne "scan_in\[$index\]"} {
            lappend wrong "scan_out\[$index\] from [expr {$status eq "ok" ? $source : "nowhere"}]"
        }
    }
    list [expr {[dict size $chains] > 0 && [llength $wrong] == 0}] \
        "[expr {[dict size $chains] - [llength $wrong]}] of [dict size $chains] chains[expr {[llength $wrong] ? ", [some $wrong]" : ""}]"
}

# Clocks of every chain, by index
set chain_clocks [dict create]
dict for {index chain} $chains {
    set clocks {}
    if {[lindex $chain 0] eq "ok"} {
        foreach inst [lindex $chain 2] {
            set root [clock_root $inst]
            lappend clocks [expr {$root eq "" ? "unknown" : $root}]
        }
    } else {
        set clocks broken
    }
    dict set chain_clocks $index [lsort -unique $clocks]
}

check scan_chain_single_clock "no chain crossing clocks" {
    set crossing {}
    dict for {index clocks} $chain_clocks {
        if {[llength $clocks] != 1 || [lindex $clocks 0] in {unknown broken}} {
            lappend crossing "$index: [join $clocks +]"
        }
    }
    list [expr {[dict size $chain_clocks] > 0 && [llength $crossing] == 0}] \
        "[llength $crossing] chains on more than one clock or none[expr {[llength $crossing] ? " ([some $crossing])" : ""}]"
}

check scan_chain_clocks "chains by index on [join $target(scan_chain_clocks) { }]" {
    set measured {}
    set index 0
    set ok [expr {[dict size $chain_clocks] == $chain_count}]
    foreach wanted $target(scan_chain_clocks) {
        set clocks [expr {[dict exists $chain_clocks $index] ? [dict get $chain_clocks $index] : "missing"}]
        lappend measured [join $clocks +]
        if {$clocks ne $wanted} {
            set ok 0
        }
        incr index
    }
    list $ok [join $measured " "]
}

# A first stage is named as one, or takes its data from a flop on another
# clock
check scan_chain_ends "no chain ending on a synchronizer's first stage" {
    set ends {}
    set first_stages 0
    foreach inst $flops {
        if {[matches [$inst getName] $target(sync_first_stages)]} {
            incr first_stages
        }
    }
    if {$first_stages == 0} {
        error "no flop matches [join $target(sync_first_stages) { }]"
    }
    set unmeasured 0
    dict for {index chain} $chains {
        if {[lindex $chain 0] ne "ok" || [llength [lindex $chain 2]] == 0} {
            incr unmeasured
            continue
        }
        set last [lindex $chain 2 end]
        lassign [data_source [$last findITerm D]] kind source
        set crossing 0
        if {$kind eq "inst" && [master_kind [$source getMaster]] in {scan flop}} {
            set crossing [expr {[clock_root $source] ne [clock_root $last]}]
        }
        if {$crossing || [matches [$last getName] $target(sync_first_stages)]} {
            lappend ends "$index [$last getName]"
        }
    }
    list [expr {[dict size $chains] > 0 && [llength $ends] == 0 && $unmeasured == 0}] \
        "[llength $ends] of [dict size $chains] chain ends on one of $first_stages first stages, $unmeasured broken chains[expr {[llength $ends] ? " ([some $ends])" : ""}]"
}

# Chains each flop is on
set membership [dict create]
dict for {index chain} $chains {
    if {[lindex $chain 0] eq "ok"} {
        foreach inst [lindex $chain 2] {
            dict lappend membership [$inst getId] $index
        }
    }
}

check scan_reset_sync "reset synchronizer flops ([join $target(reset_sync_flops) { }]) on no chain" {
    set found 0
    set chained {}
    foreach inst $flops {
        if {[matches [$inst getName] $target(reset_sync_flops)]} {
            incr found
            if {[dict exists $membership [$inst getId]]} {
                lappend chained [$inst getName]
            }
        }
    }
    list [expr {$found > 0 && [llength $chained] == 0}] \
        "$found found, [llength $chained] on a chain[expr {[llength $chained] ? " ([some $chained])" : ""}]"
}

check scan_coverage "every flop on exactly one chain, except [join $target(scan_excluded) { }]" {
    set single 0
    set excluded 0
    set missing {}
    set repeated {}
    foreach inst $flops {
        set on [expr {[dict exists $membership [$inst getId]] ? [llength [dict get $membership [$inst getId]]] : 0}]
        if {[matches [$inst getName] $target(scan_excluded)]} {
            incr excluded
        } elseif {$on == 1} {
            incr single
        } elseif {$on == 0} {
            lappend missing [$inst getName]
        } else {
            lappend repeated [$inst getName]
        }
    }
    list [expr {[llength $flops] > 0 && [llength $missing] == 0 && [llength $repeated] == 0}] \
        "[llength $flops] flops, $single on one chain, $excluded excluded, [llength $missing] on none,\
        [llength $repeated] on several[expr {[llength $missing] ? " (none: [some $missing])" : ""}]"
}

if {$failures} {
    puts "floorplan checks: $failures failed"
    exit 1
}
puts "floorplan checks: all passed"
exit 0
