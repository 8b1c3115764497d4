# ----------------------------------------------------------------------------
# clock.tcl              Clock net helpers after the tree is built
# ----------------------------------------------------------------------------

# Master of name, or an error where the libraries have none
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# Clock pin of a register (no memory, no clock gate) that a net reaches, or ""
proc register_clock_pin {inst} {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        return ""
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return ""
    }
    return $pin
}

# True when the clock net reaches root through buffers and inverters only
proc reaches_root_ungated {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[$net getId] == [$root getId]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        set function [$master getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $function]} {
            return 0
        }
        set input ""
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal]} {
                set input [$term getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return 0
        }
        set net $input
    }
    return 0
}

# Leaf nets of root that drive registers through buffers alone, each as
# {net x y} at its driver
proc free_leaves {block root} {
    set leaves {}
    set checked [dict create]
    foreach inst [$block getInsts] {
        set clock_pin [register_clock_pin $inst]
        if {$clock_pin eq ""} {
            continue
        }
        set net [$clock_pin getNet]
        set id [$net getId]
        if {[dict exists $checked $id]} {
            continue
        }
        dict set checked $id 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![reaches_root_ungated $net $root]} {
            continue
        }
        set location [[$driver getInst] getLocation]
        lappend leaves [list $net {*}$location]
    }
    return $leaves
}

# Late arrival of a clock pin in ps, or "" where no clock reaches it
proc clock_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {$arrival eq "" || [string match *INF* $arrival]} {
        return ""
    }
    return $arrival
}

# Mean late arrival at the clock pins of root's registers
proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![string match *INF* $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# Hangs each memory on the register tree. A buffer of its own stands at the
# memory's clock pin and is fed from the input net of the nearest free leaf
# buffer or a trunk net above it, whichever brings the memory closest to the
# registers' mean arrival.
proc hang_memories {block entries master_name clock} {
    set master [find_master $master_name]
    set units [$block getDbUnitsPerMicron]
    set used  [dict create]
    set index 0
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock]
    foreach entry $entries {
        lassign $entry name root_name
        set inst [$block findInst $name]
        set pin  [$inst findITerm clk]
        set box  [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Nearest leaf buffer that no other memory took
        set best ""
        set best_distance ""
        foreach leaf [free_leaves $block [$block findNet $root_name]] {
            lassign $leaf net leaf_x leaf_y
            set driver [[$net getFirstOutput] getInst]
            if {[dict exists $used [$driver getId]] || ![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free leaf buffer of $root_name left for $name"
        }
        dict set used [$best getId] 1

        # At the memory's clock pin. The pin's 25 fF then hangs on a short
        # wire, and the long wire from the tree carries only the buffer's
        # input: beside a leaf 100 um away, the wire and the pin put memories
        # 3 and 4 46 ps after the mean at FF (run r17). Detailed placement
        # moves the buffer onto the nearest free site beside the macro.
        set buffer [odb::dbInst_create $block $master clkbuf_memory_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_memory_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net

        # Feed from the level that lands nearest the mean
        set feeds {}
        set stage $best
        for {set level 0} {$level < 3} {incr level} {
            set feed [[$stage findITerm A] getNet]
            lappend feeds $feed
            set upper [$feed getFirstOutput]
            if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
                break
            }
            set stage [$upper getInst]
        }
        set chosen ""
        set chosen_error ""
        foreach feed $feeds {
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set arrival [clock_arrival [$inst getName]/clk]
            if {$arrival eq ""} {
                continue
            }
            set error [expr {abs($arrival - $mean)}]
            if {$chosen eq "" || $error < $chosen_error} {
                set chosen $feed
                set chosen_error $error
                set chosen_arrival $arrival
            }
        }
        if {$chosen eq ""} {
            error "no clock arrival at $name"
        }
        [$buffer findITerm A] connect $chosen
        puts [format "memory %s on %s from %s, its leaf %.1f um from the pin, arrival %.1f ps against mean %.1f" \
            $name [$buffer getName] [$chosen getName] [expr {$best_distance / double($units)}] \
            $chosen_arrival $mean]
        incr index
    }
}

# Moves every pin in pins onto the leaf net that already drives most of
# them, or onto a leaf buffer of their own where that net is a trunk, and
# sizes that leaf's buffer to master
proc join_one_leaf {block pins master_name} {
    set counts [dict create]
    foreach pin $pins {
        dict incr counts [[$pin getNet] getName]
    }
    set leaf_name ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set leaf_name $name
            set most $count
        }
    }
    set leaf [$block findNet $leaf_name]
    # A net that also drives clock buffers is a trunk: the registers get a
    # leaf buffer of their own on it, at their centroid, so that no later
    # step splits them (run r21 left the loop on such a net, and the trunk
    # sink buffers then took 5 registers off it).
    if {[drives_clock_buffers $leaf]} {
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [find_master $master_name] clkbuf_loop_leaf]
        $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        set own [odb::dbNet_create $block clknet_loop_leaf]
        $own setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $own
        puts "net $leaf_name also drives clock buffers: leaf buffer [$buffer getName] added on it"
        set leaf $own
        set leaf_name [$own getName]
    }
    foreach pin $pins {
        if {[[$pin getNet] getName] ne $leaf_name} {
            $pin disconnect
            $pin connect $leaf
        }
    }
    # Leaf buffers left without a load are removed
    dict for {name count} $counts {
        set net [$block findNet $name]
        if {$name eq $leaf_name || [llength [$net getITerms]] > 1} {
            continue
        }
        set empty [[$net getFirstOutput] getInst]
        if {[string match BUF* [[$empty getMaster] getName]]} {
            odb::dbInst_destroy $empty
            odb::dbNet_destroy $net
        }
    }

    # A leaf behind a clock gate with no buffer keeps its gate
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
        puts "[llength $pins] pins on net $leaf_name of [$driver getName], not resized"
        return
    }
    set master [find_master $master_name]
    $driver swapMaster $master
    puts "[llength $pins] pins on leaf net $leaf_name, from [dict size $counts] leaf nets, driven by [$driver getName] ($master_name)"
}

# Late arrival of the clock pins of the registers whose names match each
# pattern: count, least, mean and most, in ps
proc arrival_summary {patterns} {
    foreach pattern $patterns {
        set values {}
        foreach pin [get_pins -quiet $pattern/CLK] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && ![string match *INF* $arrival]} {
                lappend values $arrival
            }
        }
        if {[llength $values] == 0} {
            puts [format "%-36s no clocked pins" $pattern]
            continue
        }
        puts [format "%-36s %5d  %7.1f %7.1f %7.1f" $pattern [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }
}

# Driver instance of net, or "" where a port or nothing drives it
proc net_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

# Removes clock buffers left without a load, from net upwards
proc prune_empty_buffers {net} {
    while {$net ne "" && $net ne "NULL" && [llength [$net getITerms]] <= 1 && [$net getBTerms] eq ""} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# A clock branch of its own for the leaf buffers of one register group.
# The tree builder hangs a register strip along the core edge on the nearest
# tips of its tree, some of them up to 100 um away, so those leaves arrive
# late. Here the group's leaf buffers are fed from branch buffers along the
# strip, each beside the middle of its share of the leaves, and the branch
# buffers from one root buffer beside the driver of its feed. The root is fed
# from the net of the register tree, among the nets above the leaf of the
# nearest register outside the group, that brings the group's earliest and
# latest registers nearest the mean arrival. The group is the registers
# whose names match one of patterns, and name prefixes the new cells.
proc port_branch {block name patterns root_name clock branches master_name} {
    set master [find_master $master_name]
    set units [$block getDbUnitsPerMicron]

    # Leaf nets of the group: driven by a buffer, most loads in the group
    set group_pins {}
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[in_group [$inst getName] $patterns]} {
            set pin [$inst findITerm CLK]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                lappend group_pins $pin
                dict incr counts [[$pin getNet] getName]
            }
        }
    }
    # Only leaves on the ungated tree move: a gated leaf keeps its gate
    set clock_root [$block findNet $root_name]
    set leaves {}
    dict for {net_name count} $counts {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
                || ![reaches_root_ungated $net $clock_root]} {
            continue
        }
        if {2 * $count < [llength [$net getITerms]] - 1} {
            continue
        }
        lassign [$driver getLocation] x y
        lappend leaves [list $driver $x $y]
    }
    if {[llength $leaves] < $branches} {
        error "port_branch: [llength $leaves] leaf buffers for $name, fewer than $branches branches"
    }
    set leaves [lsort -integer -index 2 $leaves]

    # Nets the root may be fed from: the nets above the leaf of the nearest
    # register outside the group on the ungated tree, by name, read before
    # any leaf is moved
    set xs {}
    foreach leaf $leaves {
        lappend xs [lindex $leaf 1]
    }
    set x [expr {[tcl::mathfunc::max {*}$xs] + 2 * $units}]
    set y_low  [lindex $leaves 0 2]
    set y_high [lindex $leaves end 2]
    set y_root [expr {($y_low + $y_high) / 2}]
    set nearest ""
    foreach inst [$block getInsts] {
        set pin [register_clock_pin $inst]
        if {$pin eq "" || [in_group [$inst getName] $patterns]} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y_root)}]
        if {$nearest ne "" && $distance >= $nearest_distance} {
            continue
        }
        if {![reaches_root_ungated [$pin getNet] $clock_root]} {
            continue
        }
        set nearest $pin
        set nearest_distance $distance
    }
    if {$nearest eq ""} {
        error "port_branch: no register outside $name on the ungated tree of $root_name"
    }
    set feeds {}
    set net [$nearest getNet]
    for {set level 0} {$level < 8} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend feeds [$net getName]
    }
    puts "$name branch feeds above [[$nearest getInst] getName]: $feeds"

    # Root and branch buffers
    set root [odb::dbInst_create $block $master clkbuf_${name}_root]
    $root setLocation $x $y_root
    $root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clknet_${name}_root]
    $root_net setSigType CLOCK
    [$root findITerm Y] connect $root_net

    set old_nets [dict create]
    set per_branch [expr {int(ceil([llength $leaves] / double($branches)))}]
    for {set branch 0} {$branch < $branches} {incr branch} {
        set share [lrange $leaves [expr {$branch * $per_branch}] [expr {($branch + 1) * $per_branch - 1}]]
        if {[llength $share] == 0} {
            continue
        }
        set middle [lindex $share [expr {[llength $share] / 2}] 2]
        set buffer [odb::dbInst_create $block $master clkbuf_${name}_branch_$branch]
        $buffer setLocation $x $middle
        $buffer setPlacementStatus PLACED
        set branch_net [odb::dbNet_create $block clknet_${name}_branch_$branch]
        $branch_net setSigType CLOCK
        [$buffer findITerm Y] connect $branch_net
        [$buffer findITerm A] connect $root_net
        foreach leaf $share {
            set input [[lindex $leaf 0] findITerm A]
            dict set old_nets [[$input getNet] getName] 1
            $input disconnect
            $input connect $branch_net
        }
        puts [format "branch %d: %d leaf buffers around y %.1f um" $branch [llength $share] \
            [expr {$middle / double($units)}]]
    }
    dict for {old_name unused} $old_nets {
        prune_empty_buffers [$block findNet $old_name]
    }

    # Feed from the level that lands the group's registers nearest the mean,
    # trying each net that still exists
    set chosen ""
    foreach feed_name $feeds {
        set feed [$block findNet $feed_name]
        if {$feed eq "NULL"} {
            continue
        }
        # The root stands beside the feed's driver, so that the long wire to
        # the strip loads the root and not the tree above it
        set feed_driver [net_driver $feed]
        if {$feed_driver eq ""} {
            continue
        }
        lassign [$feed_driver getLocation] feed_x feed_y
        $root setLocation [expr {$feed_x + [[$feed_driver getMaster] getWidth]}] $feed_y
        [$root findITerm A] connect $feed
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock]
        set arrivals {}
        foreach pin $group_pins {
            set arrival [clock_arrival [[$pin getInst] getName]/CLK]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set error [expr {max(abs($latest - $mean), abs($earliest - $mean))}]
        puts [format "%s branch fed from %s: %.1f to %.1f ps, mean %.1f" $name $feed_name $earliest $latest $mean]
        if {$chosen eq "" || $error < $chosen_error} {
            set chosen $feed
            set chosen_error $error
        }
    }
    if {$chosen eq ""} {
        error "port_branch: no feed net reaches $name"
    }
    set feed_driver [net_driver $chosen]
    lassign [$feed_driver getLocation] feed_x feed_y
    $root setLocation [expr {$feed_x + [[$feed_driver getMaster] getWidth]}] $feed_y
    [$root findITerm A] connect $chosen
    puts "$name branch: [llength $leaves] leaf buffers, $branches branches, root fed from [$chosen getName]"
}

# True when name matches one of patterns
proc in_group {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Registers of clock on port paths: the endpoints of paths from its input
# ports and the startpoints of paths to its output ports, as instances
proc port_registers {block clock} {
    set insts [dict create]
    set ins  [all_inputs -no_clocks]
    set outs [all_outputs]
    foreach path [find_timing_paths -from $ins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end_clock [get_property $path endpoint_clock]
        if {$end_clock ne "" && [get_name $end_clock] eq $clock} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
            dict set insts [$inst getName] $inst
        }
    }
    foreach path [find_timing_paths -to $outs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
        set start_clock [get_property $path startpoint_clock]
        if {$start_clock ne "" && [get_name $start_clock] eq $clock} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
            dict set insts [$inst getName] $inst
        }
    }
    return [dict values $insts]
}

# Leaf buffers of port registers that lie more than limit ps after the
# mean get a bridge: a buffer beside the driver of a net higher up the
# tree, which drives the long wire to the leaf buffer alone. Of the nets up
# to three levels above the leaf, the one that brings the leaf's latest
# port register nearest the mean is taken, where that is nearer than before.
# A feed net is driven by a buffer: a bridge never passes a clock gate, and
# never loads a gate's own output, which the first bridges slowed by up to
# 70 ps for the leaves behind it (run r8, stopped at the tree).
proc bridge_late_leaves {block clock limit master_name} {
    set master [find_master $master_name]
    set leaves [dict create]
    foreach inst [port_registers $block $clock] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        dict lappend leaves [$net getName] "[$inst getName]/CLK"
    }
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock]
    set index 0
    set bridged 0
    dict for {net_name pins} $leaves {
        set latest ""
        foreach pin $pins {
            set arrival [clock_arrival $pin]
            if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
                set latest $arrival
            }
        }
        if {$latest eq "" || $latest - $mean <= $limit} {
            continue
        }
        set leaf [net_driver [$block findNet $net_name]]
        set input [$leaf findITerm A]
        set parent [$input getNet]

        # Nets above the leaf's parent, by name
        set feeds {}
        set net $parent
        for {set level 0} {$level < 3} {incr level} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            set feed_driver [net_driver $net]
            if {$feed_driver eq "" || ![regexp {^(BUF|HB)} [[$feed_driver getMaster] getName]]} {
                break
            }
            lappend feeds [$net getName]
        }

        set bridge [odb::dbInst_create $block $master clkbuf_bridge_$index]
        set bridge_net [odb::dbNet_create $block clknet_bridge_$index]
        $bridge_net setSigType CLOCK
        [$bridge findITerm Y] connect $bridge_net
        $input disconnect
        $input connect $bridge_net
        set best ""
        set best_error [expr {$latest - $mean}]
        foreach feed_name $feeds {
            set feed [$block findNet $feed_name]
            set feed_driver [net_driver $feed]
            lassign [$feed_driver getLocation] feed_x feed_y
            $bridge setLocation [expr {$feed_x + [[$feed_driver getMaster] getWidth]}] $feed_y
            $bridge setPlacementStatus PLACED
            [$bridge findITerm A] connect $feed
            estimate_parasitics -placement
            set now_latest ""
            foreach pin $pins {
                set arrival [clock_arrival $pin]
                if {$arrival ne "" && ($now_latest eq "" || $arrival > $now_latest)} {
                    set now_latest $arrival
                }
            }
            set error [expr {abs($now_latest - $mean)}]
            if {$error < $best_error} {
                set best $feed_name
                set best_error $error
            }
        }
        if {$best eq ""} {
            # No net brings it nearer: the leaf stays where it was
            $input disconnect
            $input connect $parent
            odb::dbInst_destroy $bridge
            odb::dbNet_destroy $bridge_net
            puts [format "leaf %s: latest port register %.1f ps after the mean, no nearer feed" $net_name [expr {$latest - $mean}]]
            continue
        }
        set feed [$block findNet $best]
        set feed_driver [net_driver $feed]
        lassign [$feed_driver getLocation] feed_x feed_y
        $bridge setLocation [expr {$feed_x + [[$feed_driver getMaster] getWidth]}] $feed_y
        [$bridge findITerm A] connect $feed
        prune_empty_buffers $parent
        puts [format "leaf %s: latest port register %.1f ps after the mean, bridged from %s to %.1f ps" \
            $net_name [expr {$latest - $mean}] $best $best_error]
        incr index
        incr bridged
    }
    estimate_parasitics -placement
    puts [format "bridged %d late port leaves, mean now %.1f ps" $bridged [mean_register_arrival $clock]]
}

# True when a buffer drives net and no load on it is a buffer: a leaf net.
# Dummy loads and clock gates may share it with the registers.
proc is_leaf_net {net} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        return 0
    }
    return [expr {![drives_clock_buffers $net]}]
}

# True when net drives a buffer or delay cell, as a trunk net does
proc drives_clock_buffers {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Registers that the tree builder left on a trunk net, beside other clock
# buffers, more than reach um from its driver, sit at the end of a long wire
# whose slew broke sign-off's 60 ps limit at TT (88 ps at one register in
# run r9, whose nearest leaf buffer stood 55 um away). Each one gets a leaf
# buffer of its own beside it, fed from the trunk net.
proc buffer_trunk_sinks {block reach master_name} {
    set master [find_master $master_name]
    set units [$block getDbUnitsPerMicron]
    set index 0
    foreach inst [$block getInsts] {
        set pin [register_clock_pin $inst]
        if {$pin eq ""} {
            continue
        }
        set net [$pin getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [is_leaf_net $net]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($units)}]
        if {$distance <= $reach} {
            continue
        }
        set buffer [odb::dbInst_create $block $master clkbuf_sink_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block clknet_sink_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        $pin disconnect
        $pin connect $leaf
        puts [format "%s on trunk net %s, %.1f um from its driver: leaf buffer %s" \
            [$inst getName] [$net getName] $distance [$buffer getName]]
        incr index
    }
    puts "registers given a leaf buffer of their own: $index"
}
