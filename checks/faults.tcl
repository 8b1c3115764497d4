# ----------------------------------------------------------------------------
# faults.tcl             Bad placed databases for the checks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_targets.tcl]

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]] && [$inst isPlaced]} {
            return $inst
        }
    }
    error "no placed instance of $pattern"
}

# The register named name clocked from the clk_core port net
proc clock_from_port {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    [$inst findITerm CLK] connect [$block findNet clk_core]
    puts "moved $name to the port net"
}

# Scan flop clocked straight from a port
proc flop_on_port {port} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
            return $inst
        }
    }
    error "no scan flop clocked from $port"
}

set keepout_x    [expr {[$die xMin] + round($target(keepout_x_fraction) * [$die dx])}]
set keepout_y    [expr {[$die yMin] + round($target(keepout_y_fraction) * [$die dy])}]
set keepout_size [expr {round($target(keepout_size_um) * $units)}]

# Corridor blockage, found over the middle of the keep-out's north edge
proc corridor_obstruction {} {
    global block target keepout_x keepout_y keepout_size
    set x [expr {$keepout_x + $keepout_size / 2}]
    set y [expr {$keepout_y + $keepout_size + 1}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $target(corridor_layer)
                && [$box xMin] < $x && [$box xMax] > $x && [$box yMin] < $y && [$box yMax] > $y} {
            return $obstruction
        }
    }
    error "no corridor blockage on $target(corridor_layer)"
}

# A straight signal wire on scan_en, with an optional via at its end
proc fault_wire {layer x0 y0 x1 y1 {via ""}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create [[$block findBTerm scan_en] getNet]]
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    if {$via ne ""} {
        $encoder addTechVia [$tech findVia $via]
    }
    $encoder end
}

set corridor_middle [expr {$keepout_x + $keepout_size / 2}]
set corridor_south  [expr {$keepout_y + $keepout_size}]
set corridor_north  [$die yMax]
set corridor_half   [expr {($corridor_south + $corridor_north) / 2}]

switch $::env(FAULT) {
    macro_r0 {
        set inst ""
        foreach candidate [$block getInsts] {
            if {[regexp {macro\\?\[0\\?\]} [$candidate getName]] && [[$candidate getMaster] isBlock]} {
                set inst $candidate
            }
        }
        if {$inst eq ""} {
            error "no memory M0"
        }
        lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
    }

    probe_channel_narrow {
        set strip [lindex [[$block findRegion $target(probe_strip_region)] getBoundaries] 0]
        set west ""
        foreach candidate [$block getInsts] {
            if {[[$candidate getMaster] isBlock] && ($west eq "" || [[$candidate getBBox] xMin] < [[$west getBBox] xMin])} {
                set west $candidate
            }
        }
        set y [[$west getBBox] yMin]
        $west setPlacementStatus PLACED
        $west setLocation [expr {[$strip xMax] + round(($target(probe_channel_um) - 1.0) * $units)}] $y
        $west setPlacementStatus LOCKED
    }

    probe_north {
        place_pin -pin_name {probe_count[0]} -layer M5 \
            -location [list [expr {0.1 * [$die dx] / $units}] [expr {double([$die yMax]) / $units}]] \
            -pin_size {0.024 0.24} -force_to_die_boundary
    }

    trigger_corner {
        place_pin -pin_name trig_over_budget -layer M4 \
            -location [list [expr {double([$die xMax]) / $units}] [expr {0.95 * [$die dy] / $units}]] \
            -pin_size {0.24 0.024} -force_to_die_boundary
    }

    keepout_cell {
        set inst [first_inst BUFx2_ASAP7_75t_*]
        $inst setLocation [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]
    }

    keepout_m5 {
        odb::dbObstruction_create $block [$tech findLayer M5] \
            $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]
    }

    keepout_m3_open {
        foreach obstruction [$block getObstructions] {
            if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }

    corridor_missing {
        odb::dbObstruction_destroy [corridor_obstruction]
    }

    corridor_narrow {
        # One track fewer on each side
        set box [[corridor_obstruction] getBBox]
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        set corners [list [expr {[$box xMin] + $pitch}] [$box yMin] [expr {[$box xMax] - $pitch}] [$box yMax]]
        odb::dbObstruction_destroy [corridor_obstruction]
        odb::dbObstruction_create $block $layer {*}$corners
    }

    corridor_cell {
        set inst [first_inst BUFx2_ASAP7_75t_*]
        $inst setLocation $corridor_middle $corridor_half
    }

    corridor_row {
        # A full-width row over the corridor, as if it had not been cut
        set model [lindex [$block getRows] 0]
        set site  [$model getSite]
        set core  [$block getCoreArea]
        set pitch [$site getHeight]
        set y [expr {[$core yMin] + (($corridor_half - [$core yMin]) / $pitch) * $pitch}]
        odb::dbRow_create $block fault_corridor_row $site [$core xMin] $y [$model getOrient] HORIZONTAL \
            [expr {[$core dx] / [$site getWidth]}] [$site getWidth]
    }

    corridor_wire {
        fault_wire $target(corridor_layer) $corridor_middle [expr {$corridor_half - 2 * $units}] \
            $corridor_middle [expr {$corridor_half + 2 * $units}]
    }

    corridor_edge_wire {
        # On the first track west of the corridor, closer to it than the
        # minimum spacing
        set box [[corridor_obstruction] getBBox]
        set x [expr {[$box xMin] - [[$box getTechLayer] getPitch] / 2}]
        fault_wire $target(corridor_layer) $x [expr {$corridor_half - 2 * $units}] $x [expr {$corridor_half + 2 * $units}]
    }

    corridor_via {
        # An M4 wire may cross the corridor, but its via down to M3 may not
        # land there
        set y [expr {$corridor_half + 24}]
        fault_wire M4 [expr {$corridor_middle - 5 * $units}] $y $corridor_middle $y VIA34
    }

    corridor_m2_open {
        # The corridor stays blocked on M3 but is open to the block's M2
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"
                    && [$box xMin] < $corridor_middle && [$box xMax] > $corridor_middle
                    && [$box yMin] < $corridor_half && [$box yMax] > $corridor_half} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }

    corridor_pin {
        # A north pin moved onto M3 over the corridor
        set bterm [$block findBTerm ahb_hready]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer M3] [expr {$corridor_middle - 9}] [expr {[$die yMax] - 240}] \
            [expr {$corridor_middle + 9}] [$die yMax]
        $bpin setPlacementStatus PLACED
    }

    corridor_rail {
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M2] [expr {$corridor_middle - 5 * $units}] [expr {$corridor_half - 9}] \
            [expr {$corridor_middle + 5 * $units}] [expr {$corridor_half + 9}] FOLLOWPIN
    }

    corridor_strap {
        set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M4] [expr {$corridor_middle - 5 * $units}] [expr {$corridor_half - 48}] \
            [expr {$corridor_middle + 5 * $units}] [expr {$corridor_half + 48}] STRIPE
    }

    signal_m8 {
        set net [[$block findBTerm scan_en] getNet]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer M8] ROUTED
        $encoder addPoint [expr {10 * $units}] [expr {10 * $units}]
        $encoder addPoint [expr {20 * $units}] [expr {10 * $units}]
        $encoder end
    }

    utilization_high {
        # 3,000 unconnected large buffers add about 1,100 um2 of cells
        set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        for {set index 0} {$index < 3000} {incr index} {
            set inst [odb::dbInst_create $block $master fault_fill_$index]
            $inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
            $inst setPlacementStatus PLACED
        }
    }

    scan_cross_clock {
        # Two scan flops on different clocks trade their scan inputs
        set core [[flop_on_port clk_core] findITerm SI]
        set fabric [[flop_on_port hclk] findITerm SI]
        set core_net [$core getNet]
        set fabric_net [$fabric getNet]
        $core disconnect
        $fabric disconnect
        $core connect $fabric_net
        $fabric connect $core_net
    }

    scan_end_sync {
        # scan_out[0] taken from a synchronizer's first stage
        set stage ""
        foreach inst [$block getInsts] {
            if {[string match *_sync.first_stage* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
                set stage $inst
                break
            }
        }
        if {$stage eq ""} {
            error "no scanned first stage"
        }
        set load [$block findBTerm {scan_out[0]}]
        set net [$load getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set load [[$iterm getInst] findITerm A]
            }
        }
        $load disconnect
        $load connect [[$stage findITerm QN] getNet]
    }

    max_layer_m8 {
        $block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
    }

    scan_skip_flop {
        # The next flop takes its scan input from the skipped flop's own
        set next ""
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set skipped $inst
                    set next $iterm
                    break
                }
            }
            if {$next ne ""} {
                break
            }
        }
        if {$next eq ""} {
            error "no flop feeds another's scan input"
        }
        $next disconnect
        $next connect [[$skipped findITerm SI] getNet]
        puts "skipped [$skipped getName]"
    }

    reset_sync_chained {
        # The first reset synchronizer stage becomes a scan flop at the head
        # of chain 0
        set old ""
        foreach inst [$block getInsts] {
            if {[string match *reset_sync.first_stage* [$inst getName]]} {
                set old $inst
            }
        }
        if {$old eq ""} {
            error "no reset synchronizer"
        }
        set name [$old getName]
        regsub {^DFFHQN} [[$old getMaster] getName] SDFH scan_name
        set nets [dict create]
        foreach pin {D CLK QN} {
            dict set nets $pin [[$old findITerm $pin] getNet]
        }
        set location [$old getLocation]
        odb::dbInst_destroy $old
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
        $flop setLocation {*}$location
        $flop setPlacementStatus PLACED

        set net [[$block findBTerm {scan_in[0]}] getNet]
        set head ""
        while {$head eq ""} {
            set next ""
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    set head $iterm
                } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            if {$head eq "" && $next eq ""} {
                error "no scan input on scan_in\[0\]"
            }
            if {$head eq ""} {
                set net $next
            }
        }
        $head disconnect
        $head connect [dict get $nets QN]
        [$flop findITerm SI] connect $net
    }

    slvt_all {
        # Every LVT cell with an SLVT twin becomes SLVT
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
                set master [[ord::get_db] findMaster $twin]
                if {$master ne "NULL" && [$inst swapMaster $master]} {
                    incr swapped
                }
            }
        }
        puts "swapped $swapped cells to SLVT"
    }

    loop_off_leaf {
        # One energy register clocked from the clk_core port net
        clock_from_port {u_window.energy\[47\]$_DFF_P_}
    }

    loop_compare_early {
        # The compare's copy of the energy register clocked from the port
        # net, so the accumulate paths into it are captured a whole
        # insertion delay early
        set root [$block findNet clk_core]
        set moved 0
        foreach inst [$block getInsts] {
            if {[string match {u_window.compare_energy*} [$inst getName]]} {
                [$inst findITerm CLK] connect $root
                incr moved
            }
        }
        if {$moved != 48} {
            error "$moved compare registers, not 48"
        }
        puts "moved $moved compare registers to the port net"
    }

    loop_state_off_tree {
        # One copy of the window state clocked from the clk_core port net,
        # so its clock path parts from the loop's at the port
        clock_from_port {u_window.open_copy\[0\]$_SDFFE_PP0P_}
    }

    loop_state_late {
        # The state registers' leaf buffer made a delay cell, so the window
        # state and trigger registers clock late while the loop keeps its
        # shape
        set leaf [$block findInst clkbuf_loop_state]
        if {$leaf eq "NULL"} {
            error "no clkbuf_loop_state"
        }
        $leaf swapMaster [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
        puts "clkbuf_loop_state is now [[$leaf getMaster] getName]"
    }

    loop_early_capture {
        # The upper half of the energy register clocked from the port net, so
        # the carry paths into it are captured a whole insertion delay early,
        set root [$block findNet clk_core]
        set moved 0
        for {set bit 24} {$bit < 48} {incr bit} {
            set inst [$block findInst "u_window.energy\\\[$bit\\\]\$_DFF_P_"]
            if {$inst eq "NULL"} {
                error "no energy register $bit"
            }
            [$inst findITerm CLK] connect $root
            incr moved
        }
        puts "moved $moved energy registers to the port net"

        # and every SLVT cell mapped to LVT, as a netlist mapped without SLVT
        set swapped 0
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} {
                set master [[ord::get_db] findMaster $twin]
                if {$master ne "NULL" && [$inst swapMaster $master]} {
                    incr swapped
                }
            }
        }
        puts "swapped $swapped cells to LVT"
    }

    probe_on_trunk {
        # One P0 register moved from its leaf to the branch net above it,
        # a trunk net that drives the leaf buffers
        set inst ""
        foreach candidate [$block getInsts] {
            if {[string match {u_probe_in.p0_count*} [$candidate getName]]} {
                set inst $candidate
                break
            }
        }
        if {$inst eq ""} {
            error "no P0 count register"
        }
        set pin [$inst findITerm CLK]
        set leaf [[$pin getNet] getFirstOutput]
        if {$leaf eq "NULL"} {
            error "no leaf buffer above [$inst getName]"
        }
        set trunk [[[$leaf getInst] findITerm A] getNet]
        $pin disconnect
        $pin connect $trunk
        puts "moved [$inst getName] to [$trunk getName]"
    }

    memory_on_port {
        # A memory clocked straight from the port, ahead of every register
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                [$inst findITerm clk] connect [$block findNet clk_core]
                break
            }
        }
    }

    memory_buffer_far {
        # The first memory's clock buffer moved 100 um along x, towards the
        # middle of the die
        set memory ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set memory $inst
                break
            }
        }
        if {$memory eq "" || [[$memory findITerm clk] getNet] eq "NULL"
                || [[[$memory findITerm clk] getNet] getFirstOutput] eq "NULL"} {
            error "no memory with a clock buffer"
        }
        set buffer [[[[$memory findITerm clk] getNet] getFirstOutput] getInst]
        lassign [$buffer getLocation] x y
        set step [expr {100 * $units}]
        if {$x > [$die xMin] + [$die dx] / 2} {
            set step [expr {-$step}]
        }
        $buffer setLocation [expr {$x + $step}] $y
        puts "moved [$buffer getName] of [$memory getName] by [expr {$step / $units}] um"
    }

    default {
        error "unknown fault $::env(FAULT)"
    }
}

write_db $::env(FAULT_OUT)
