# ----------------------------------------------------------------------------
# plan.tcl               Floorplan dimensions of felis_ppe
# ----------------------------------------------------------------------------

# Macro row, west to east, in um. M0 turns its pins west to the crossbar, the
# others stand in pairs whose pin edges face a shared channel. The west strip
# in front of M0 holds the probe strip and the channel beside it, whose width
# the specification derives from the probe pipeline's cells and hold buffers.
set ::plan_west_strip   15.984
set ::plan_channel      12.96
set ::plan_back_gap      2.16
set ::plan_orients      {MX R180 MX R180 MX R180 MX}
set ::plan_macro_master fakeram_256x128

# Clock pin on the north edge and the west end of the test pins on the south
# edge, in um from the die's west edge. They keep the positions of the first
# release, over the channel between M1 and M2 and east of the memory row, so
# that the top level's abstract stays as it is when the row moves.
set ::plan_clock_pin_x     58.118
set ::plan_test_pins_west 182.438

# Register regions, um from the core edge: the P0 input registers along the
# west edge, the accumulator and output registers in the east column
set ::plan_probe_strip  5.4
set ::plan_east_column  10.8

# Keep-out of the process and thermal monitor, by fraction of the die
set ::plan_keepout_x    0.75
set ::plan_keepout_y    0.62
set ::plan_keepout_size 20.0

# Corridor of the monitor from the keep-out's north edge to the die's north
# edge, centred on the keep-out, in tracks of one vertical layer. M2 is kept
# open over it too, because OpenROAD's global router takes a layer of a block
# as blocked where the layers on both sides of it are, and then finds no
# capacity on the corridor's M3.
set ::plan_corridor_layer  M3
set ::plan_corridor_tracks 120
set ::plan_corridor_open   {M2 M3}

# North pins stand this far clear of the corridor's edges, in um
set ::plan_corridor_pin_clearance 1.0

# Memories by macro number, taken from the first index in the name
proc plan_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::plan_macro_master} {
            continue
        }
        if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            utl::error FLW 910 "No macro number in [$inst getName]."
        }
        lappend macros [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
}

# Lower-left x of each macro slot, in um. A pin edge facing east (R180)
# opens a channel to the next slot, a back facing east only a gap.
proc plan_macro_slots {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set master [[ord::get_db] findMaster $::plan_macro_master]
    set width [expr {double([$master getWidth]) / $units}]

    set x [expr {double([$core xMin]) / $units + $::plan_west_strip}]
    set slots {}
    foreach orient $::plan_orients {
        lappend slots $x
        if {$orient eq "R180"} {
            set x [expr {$x + $width + $::plan_channel}]
        } else {
            set x [expr {$x + $width + $::plan_back_gap}]
        }
    }
    return $slots
}

# East end of the macro row in um
proc plan_macro_row_end {} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::plan_macro_master]
    return [expr {[lindex [plan_macro_slots] end] + double([$master getWidth]) / $units}]
}
