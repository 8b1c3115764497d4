# ----------------------------------------------------------------------------
# abstract.tcl           Monitor windows of the LEF abstract
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] verdict.tcl]
source [file join [file dirname [info script]] .. flow felis_ppe plan.tcl]

# FELIS-PPE Specification, section 10.2
set design           felis_ppe
set keepout_layers   {M1 M2 M3 M4}
set implant_layers   {LVTN LVTP SLVTN SLVTP}
set covered_layers   {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set corridor_layers  $::plan_corridor_open
set corridor_blocked {M4 M5 M6 M7 M8 M9}

# A window that opens wider than its blockage shows up within this margin
set margin_um        1.0

# One result line. The script returns {ok detail}, and an error inside it is
# a failure, never a skip.
proc check {name wanted script} {
    if {[catch {uplevel #0 $script} result]} {
        verdict $name 0 "not measured, [lindex [split $result \n] 0] ($wanted)"
    } else {
        verdict $name [lindex $result 0] "[lindex $result 1] ($wanted)"
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::units}]]
}

proc box_text {box} {
    return [join [lmap value $box {um $value}] " "]
}

proc area_text {value} {
    return [format "%.3f um2" [expr {double($value) / $::units / $::units}]]
}

proc some {names} {
    set text [join [lrange $names 0 2] ", "]
    if {[llength $names] > 3} {
        append text ", ..."
    }
    return $text
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc clip {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set clipped [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
    lassign $clipped x0 y0 x1 y1
    return [expr {$x1 > $x0 && $y1 > $y0 ? $clipped : {}}]
}

# Non-empty parts of rectangles inside a box
proc clip_all {rects box} {
    set clipped {}
    foreach rect $rects {
        set piece [clip $rect $box]
        if {[llength $piece]} {
            lappend clipped $piece
        }
    }
    return $clipped
}

proc area {rects} {
    set total 0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        incr total [expr {($x1 - $x0) * ($y1 - $y0)}]
    }
    return $total
}

proc bounds {rects} {
    set box [lindex $rects 0]
    foreach rect $rects {
        set box [list [expr {min([lindex $box 0], [lindex $rect 0])}] [expr {min([lindex $box 1], [lindex $rect 1])}] \
            [expr {max([lindex $box 2], [lindex $rect 2])}] [expr {max([lindex $box 3], [lindex $rect 3])}]]
    }
    return $box
}

# Pieces of rectangles that lie outside every window
proc outside {rects windows} {
    foreach window $windows {
        lassign $window wx0 wy0 wx1 wy1
        set kept {}
        foreach rect $rects {
            if {![overlaps $rect $window]} {
                lappend kept $rect
                continue
            }
            lassign $rect x0 y0 x1 y1
            set low  [expr {max($y0, $wy0)}]
            set high [expr {min($y1, $wy1)}]
            foreach piece [list [list $x0 $y0 $x1 $wy0] [list $x0 $wy1 $x1 $y1] \
                    [list $x0 $low $wx0 $high] [list $wx1 $low $x1 $high]] {
                lassign $piece px0 py0 px1 py1
                if {$px1 > $px0 && $py1 > $py0} {
                    lappend kept $piece
                }
            }
        }
        set rects $kept
    }
    return $rects
}

# Open area of a layer, column by column between the x edges of its
# rectangles
proc uncovered {rects outline} {
    lassign $outline ox0 oy0 ox1 oy1
    set edges [list $ox0 $ox1]
    foreach rect $rects {
        foreach x [list [lindex $rect 0] [lindex $rect 2]] {
            if {$x > $ox0 && $x < $ox1} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -integer -unique $edges]
    set pieces {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
                lappend spans [list $y0 $y1]
            }
        }
        set y $oy0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            set top [expr {min($y0, $oy1)}]
            if {$top > $y} {
                lappend pieces [list $left $y $right $top]
            }
            set y [expr {max($y, $y1)}]
        }
        if {$y < $oy1} {
            lappend pieces [list $left $y $right $oy1]
        }
    }
    return $pieces
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![info exists ::env(ABSTRACT_ODB)] || ![file readable $::env(ABSTRACT_ODB)]} {
    verdict database 0 "no file in ABSTRACT_ODB (the database the abstract was written from)"
    finish
}
if {[catch {read_db $::env(ABSTRACT_ODB)} message] || [ord::get_db_block] eq "NULL"} {
    verdict database 0 "$::env(ABSTRACT_ODB) not read ($message)"
    finish
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width   [expr {[$die xMax] - [$die xMin]}]
set height  [expr {[$die yMax] - [$die yMin]}]
set outline [list 0 0 $width $height]

# Database box in the abstract's coordinates
proc lef_box {box} {
    set die [$::block getDieArea]
    return [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}

# Keep-out by its position in the plan, as the floorplan places it
set size      [expr {round($::plan_keepout_size * $units)}]
set keepout_x [expr {round($::plan_keepout_x * $width)}]
set keepout_y [expr {round($::plan_keepout_y * $height)}]
set keepout_plan [list $keepout_x $keepout_y [expr {$keepout_x + $size}] [expr {$keepout_y + $size}]]
set centre_x  [expr {$keepout_x + $size / 2.0}]
set centre_y  [expr {$keepout_y + $size / 2.0}]

proc holds_centre {box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x0 < $::centre_x && $::centre_x < $x1 && $y0 < $::centre_y && $::centre_y < $y1}]
}

# Keep-out and corridor blockages by layer
set keepout_blockages  [dict create]
set corridor_blockages [dict create]
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    set box [lef_box [$obstruction getBBox]]
    lassign $box x0 y0 x1 y1
    if {[holds_centre $box]} {
        dict lappend keepout_blockages [$layer getName] $box
    } elseif {$x0 >= $keepout_x && $x1 <= $keepout_x + $size && $y0 >= $keepout_y + $size} {
        dict lappend corridor_blockages [$layer getName] $box
    }
}

# Placement blockage of the keep-out
set placement_blockages {}
foreach blockage [$block getBlockages] {
    set box [lef_box [$blockage getBBox]]
    if {![$blockage isSoft] && [holds_centre $box]} {
        lappend placement_blockages $box
    }
}

# Corridor windows, one minimum spacing wider than the blockage on either
# side, from the keep-out's north edge to the die's
set corridor_windows [dict create]
dict for {name boxes} $corridor_blockages {
    if {$name in $corridor_layers && [llength $boxes] == 1} {
        lassign [lindex $boxes 0] x0 y0 x1 y1
        set spacing [[$tech findLayer $name] getSpacing]
        dict set corridor_windows $name [list [expr {$x0 - $spacing}] [expr {$keepout_y + $size}] \
            [expr {$x1 + $spacing}] $height]
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef_file [expr {[info exists ::env(ABSTRACT_LEF)] ? $::env(ABSTRACT_LEF) : ""}]
if {$lef_file eq "" || ![file readable $lef_file]} {
    verdict lef_macro 0 "no file in ABSTRACT_LEF ('$lef_file')"
    finish
}
# Sections of the abstract
set channel [open $lef_file]
set lines [split [read $channel] \n]
close $channel

set number {[-+]?[0-9]*\.?[0-9]+}
set rect_pattern "^RECT\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s*;$"

proc lef_rect {x0 y0 x1 y1} {
    set values [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::units)}}]
    lassign $values x0 y0 x1 y1
    return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

# Obstructions and pin shapes by layer. Inside OBS only a plain LAYER or
# RECT statement is read, and inside a PORT a CLASS as well, so that no shape
# of another form can hide in a window.
set section     outside
set macros      0
set closed      0
set lef_size    {}
set lef_origin  {0 0}
set pin_count   0
set obs_count   0
set obstructions [dict create]
set pin_shapes   [dict create]
set unparsed     [dict create macro {} pin {} obstruction {}]
set line_number  0
foreach line $lines {
    incr line_number
    set text [string trim $line]
    if {$text eq "" || [string match #* $text]} {
        continue
    }
    switch $section {
        outside {
            if {[regexp {^MACRO\s+(\S+)$} $text -> name] && $name eq $design} {
                set section macro
                incr macros
            }
        }
        macro {
            if {$text eq "END $design"} {
                set section outside
                incr closed
            } elseif {[regexp {^PIN\s+(\S+)$} $text -> pin]} {
                set section pin
                incr pin_count
            } elseif {$text eq "OBS"} {
                set section obstruction
                set layer ""
                incr obs_count
            } elseif {[regexp "^SIZE\\s+($number)\\s+BY\\s+($number)\\s*;$" $text -> x y]} {
                set lef_size [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
            } elseif {[regexp "^ORIGIN\\s+($number)\\s+($number)\\s*;$" $text -> x y]} {
                set lef_origin [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
            } elseif {![regexp {^(CLASS|FOREIGN|SYMMETRY|SITE|PROPERTY|EEQ|SOURCE|FIXEDMASK)\M[^;]*;$} $text]} {
                dict lappend unparsed macro "$line_number: $text"
            }
        }
        pin {
            if {$text eq "END $pin"} {
                set section macro
            } elseif {$text eq "PORT"} {
                set section port
                set layer ""
            } elseif {[regexp {^(LAYER|RECT|POLYGON|VIA|PATH|WIDTH)\M} $text] || ![regexp {^[A-Z]+\M[^;]*;$} $text]} {
                dict lappend unparsed pin "$line_number: $text"
            }
        }
        port {
            if {$text eq "END"} {
                set section pin
            } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
            } elseif {$layer ne "" && [regexp $rect_pattern $text -> x0 y0 x1 y1]} {
                dict lappend pin_shapes $layer [list $pin [lef_rect $x0 $y0 $x1 $y1]]
            } elseif {![regexp {^CLASS\s+\S+\s*;$} $text]} {
                dict lappend unparsed pin "$line_number: $text"
            }
        }
        obstruction {
            if {$text eq "END"} {
                set section macro
            } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
            } elseif {$layer ne "" && [regexp $rect_pattern $text -> x0 y0 x1 y1]} {
                dict lappend obstructions $layer [lef_rect $x0 $y0 $x1 $y1]
            } else {
                dict lappend unparsed obstruction "$line_number: $text"
            }
        }
    }
}
set open_section [expr {$section eq "outside" ? "" : $section}]

check lef_macro "MACRO $design once, closed, with its SIZE" {
    set problems {}
    if {$macros != 1 || $closed != $macros} {
        lappend problems "$macros MACRO $design sections, $closed closed"
    }
    if {$open_section ne ""} {
        lappend problems "file ends inside a $open_section section"
    }
    if {$lef_size eq ""} {
        lappend problems "no SIZE"
    }
    if {$lef_origin ne {0 0}} {
        lappend problems "ORIGIN [box_text $lef_origin] is not the die's corner"
    }
    set bad [dict get $unparsed macro]
    if {[llength $bad]} {
        lappend problems "[llength $bad] unparsed lines ([some $bad])"
    }
    list [expr {[llength $problems] == 0}] \
        "[expr {[llength $problems] ? [join $problems {, }] : "found in $lef_file"}]"
}
if {$macros == 0 || $lef_size eq ""} {
    finish
}

check lef_pins "every PIN read, shapes as RECT only" {
    set bad [dict get $unparsed pin]
    set shapes 0
    dict for {name entries} $pin_shapes {
        incr shapes [llength $entries]
    }
    list [expr {$pin_count > 0 && [llength $bad] == 0}] \
        "$pin_count pins, $shapes shapes, [llength $bad] unparsed lines[expr {[llength $bad] ? " ([some $bad])" : ""}]"
}

check lef_obstructions "one OBS section of LAYER and RECT statements only" {
    set bad [dict get $unparsed obstruction]
    set rects 0
    dict for {name boxes} $obstructions {
        incr rects [llength $boxes]
    }
    list [expr {$obs_count == 1 && $rects > 0 && [llength $bad] == 0}] \
        "$obs_count OBS sections, $rects rectangles on [dict size $obstructions] layers, [llength $bad] unparsed\
        lines[expr {[llength $bad] ? " ([some $bad])" : ""}]"
}

check outline "SIZE equal to the die" {
    list [expr {$lef_size eq [list $width $height]}] \
        "SIZE [um [lindex $lef_size 0]] x [um [lindex $lef_size 1]] um, die [um $width] x [um $height] um"
}

proc layer_rects {layer} {
    return [expr {[dict exists $::obstructions $layer] ? [dict get $::obstructions $layer] : {}}]
}

proc layer_pins {layer} {
    return [expr {[dict exists $::pin_shapes $layer] ? [dict get $::pin_shapes $layer] : {}}]
}

# Open area of every layer of the OBS section
set open_area [dict create]
foreach layer [concat $implant_layers $covered_layers] {
    dict set open_area $layer [uncovered [layer_rects $layer] $outline]
}

# Obstructions and pin shapes of a layer inside a window, as a phrase
proc window_contents {layer window} {
    set rects {}
    foreach rect [layer_rects $layer] {
        if {[overlaps $rect $window]} {
            lappend rects [box_text $rect]
        }
    }
    set pins {}
    foreach entry [layer_pins $layer] {
        if {[overlaps [lindex $entry 1] $window]} {
            lappend pins [lindex $entry 0]
        }
    }
    set text "[llength $rects] obstruction rectangles[expr {[llength $rects] ? " ([some $rects])" : ""}]\
        and [llength $pins] pin shapes[expr {[llength $pins] ? " ([some $pins])" : ""}] in it"
    return [list [expr {[llength $rects] + [llength $pins]}] $text]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

foreach layer $keepout_layers {
    check keepout_window_$layer "open exactly over the keep-out blockage of $layer at [box_text $keepout_plan]" {
        set boxes [expr {[dict exists $keepout_blockages $layer] ? [dict get $keepout_blockages $layer] : {}}]
        if {[llength $boxes] != 1} {
            error "[llength $boxes] blockages of $layer over the keep-out's centre in the database"
        }
        set blockage [lindex $boxes 0]
        lassign [window_contents $layer $blockage] found contents

        # The open area around the blockage, outside the corridor, must be
        # the blockage itself
        set margin [expr {round($margin_um * $units)}]
        lassign $blockage x0 y0 x1 y1
        set near [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        set windows [expr {[dict exists $corridor_windows $layer] ? [list [dict get $corridor_windows $layer]] : {}}]
        set pieces [outside [clip_all [dict get $open_area $layer] $near] $windows]
        set extra  [expr {[area $pieces] - [area [clip_all $pieces $blockage]]}]
        set opening [expr {[llength $pieces] ? "opening [box_text [bounds $pieces]]" : "no opening"}]
        list [expr {$found == 0 && $extra == 0}] \
            "blockage [box_text $blockage], $opening, $contents, [area_text $extra] open beside it"
    }
}

check keepout_implants "[join $implant_layers {, }] open exactly over the keep-out's placement blockage" {
    if {[llength $placement_blockages] != 1} {
        error "[llength $placement_blockages] hard placement blockages over the keep-out's centre in the database"
    }
    set blockage [lindex $placement_blockages 0]
    set wrong {}
    foreach layer $implant_layers {
        set pieces [dict get $open_area $layer]
        lassign [window_contents $layer $blockage] found contents
        if {$found || [area $pieces] != [area [list $blockage]]} {
            lappend wrong "$layer open [area_text [area $pieces]][expr {[llength $pieces] ? " in [box_text [bounds $pieces]]" : ""}]\
                with $contents"
        }
    }
    list [expr {[llength $wrong] == 0}] \
        "blockage [box_text $blockage], [expr {[llength $wrong] ? [join $wrong {, }] : "open over it only"}]"
}

# ----------------------------------------------------------------------------
# Corridor
# ----------------------------------------------------------------------------

set track_layer [$tech findLayer $::plan_corridor_layer]
set track_width [expr {$::plan_corridor_tracks * [$track_layer getPitch]}]

foreach layer $corridor_layers {
    check corridor_window_$layer "free from the keep-out to the north edge, $::plan_corridor_tracks\
            $::plan_corridor_layer tracks plus the minimum spacing on either side" {
        set boxes [expr {[dict exists $corridor_blockages $layer] ? [dict get $corridor_blockages $layer] : {}}]
        if {[llength $boxes] != 1} {
            error "[llength $boxes] corridor blockages of $layer in the database"
        }
        lassign [lindex $boxes 0] x0 y0 x1 y1
        set window [dict get $corridor_windows $layer]
        lassign [window_contents $layer $window] found contents
        set tracks [expr {double($x1 - $x0) / [$track_layer getPitch]}]
        list [expr {$found == 0 && $x1 - $x0 == $track_width}] \
            "window [box_text $window] ([um [expr {[lindex $window 2] - [lindex $window 0]}]] um, blockage\
            [um [expr {$x1 - $x0}]] um or [format %g $tracks] tracks), $contents"
    }
}

check corridor_blocked "[join $corridor_blocked {, }] covered over the corridor" {
    if {[dict size $corridor_windows] == 0} {
        error "no corridor blockage in the database"
    }
    set open {}
    foreach layer $corridor_blocked {
        set pieces {}
        foreach window [dict values $corridor_windows] {
            lappend pieces {*}[clip_all [dict get $open_area $layer] $window]
        }
        if {[llength $pieces]} {
            lappend open "$layer [area_text [area $pieces]] in [box_text [bounds $pieces]]"
        }
    }
    list [expr {[llength $open] == 0}] \
        "[expr {[llength $open] ? "open on [join $open {, }]" : "covered on every layer"}]"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every layer is blocked over the whole outline apart from its windows
foreach layer $covered_layers {
    check covered_$layer "no opening outside the monitor's windows" {
        set windows {}
        if {$layer in $keepout_layers} {
            if {![dict exists $keepout_blockages $layer] || [llength [dict get $keepout_blockages $layer]] != 1} {
                error "no single keep-out blockage of $layer in the database"
            }
            lappend windows [lindex [dict get $keepout_blockages $layer] 0]
        }
        if {[dict exists $corridor_windows $layer]} {
            lappend windows [dict get $corridor_windows $layer]
        }
        set holes [outside [dict get $open_area $layer] $windows]
        list [expr {[llength $holes] == 0}] \
            "[llength [layer_rects $layer]] rectangles, [llength $windows] windows,\
            [expr {[llength $holes] ? "[area_text [area $holes]] open in [box_text [bounds $holes]]" : "no other opening"}]"
    }
}

finish
