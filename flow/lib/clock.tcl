# ----------------------------------------------------------------------------
# clock.tcl              Clock net helpers after the tree is built
# ----------------------------------------------------------------------------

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
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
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

# Hangs each memory on the register tree. A buffer of its own stands beside
# the nearest free leaf buffer and drives the wire to the memory's clock pin.
# The wire and the memory's 25 fF pin add delay, so the buffer is fed from
# the leaf buffer's input net or a trunk net above it, whichever brings the
# memory closest to the registers' mean arrival.
proc hang_memories {block entries master_name clock} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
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

        # Beside the leaf buffer, on the same row
        lassign [$best getLocation] leaf_x leaf_y
        set buffer [odb::dbInst_create $block $master clkbuf_memory_$index]
        $buffer setLocation [expr {$leaf_x + [[$best getMaster] getWidth]}] $leaf_y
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
        puts [format "memory %s on %s from %s, %.1f um from its pin, arrival %.1f ps against mean %.1f" \
            $name [$buffer getName] [$chosen getName] [expr {$best_distance / double($units)}] \
            $chosen_arrival $mean]
        incr index
    }
}

# Moves every pin in pins onto the leaf net that already drives most of
# them, and sizes that leaf's buffer to master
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
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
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
