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

# Clock pin of the register nearest (x, y), in database units, that hangs
# on the ungated tree of root and matches none of patterns, on a leaf net
# where leaf_only is 1; "" where there is none
proc nearest_ungated_register {block root patterns x y leaf_only} {
    set nearest ""
    foreach inst [$block getInsts] {
        set pin [register_clock_pin $inst]
        if {$pin eq "" || [in_group [$inst getName] $patterns]
                || ($leaf_only && ![is_leaf_net [$pin getNet]])} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$nearest ne "" && $distance >= $nearest_distance} {
            continue
        }
        if {![reaches_root_ungated [$pin getNet] $root]} {
            continue
        }
        set nearest $pin
        set nearest_distance $distance
    }
    return $nearest
}

# Leaf nets of root that drive registers through buffers alone, each as
# {net x y} at its driver; the probe pipeline's branches are left out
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
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [string match clknet_probe_* [[$input getNet] getName]]} {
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

# Centre of a pin, in database units
proc pin_location {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late arrival at pin_name with input moved onto feed, in ps, or ""
proc arrival_on_feed {input feed pin_name} {
    $input connect $feed
    estimate_parasitics -placement
    return [clock_arrival $pin_name]
}

# Hangs each memory on the register tree, through a buffer of its own at
# the memory's clock pin. The memories named in branched only get the
# buffer, since memories_on_branch feeds them. The feeds are the free leaf
# nets and up to three nets above each. The buffer takes the feed, of those driven from within
# reach um of the pin, that brings the memory nearest the registers' mean
# arrival. Where none comes within tolerance ps of the mean, a repeater is
# tried between the buffer and each feed driven from within reach plus
# repeater_reach um, and kept where it lands the memory nearer the mean.
# The repeater stands in the channel that the memory's pin edge faces, moved
# along the edge towards the feed's driver by half their distance or
# repeater_reach um, whichever is less: a point on the straight line to the
# driver often lies on a macro, from which legalization moves the repeater
# about 20 um.
proc hang_memories {block entries master_name clock reach tolerance repeater_reach branched} {
    set master [find_master $master_name]
    set units  [$block getDbUnitsPerMicron]
    set index 0
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock]
    foreach entry $entries {
        lassign $entry name root_name
        set inst [$block findInst $name]
        set pin  [$inst findITerm clk]
        lassign [pin_location $pin] x y

        # At the memory's clock pin. The pin's 25 fF then hangs on a short
        # wire, and the wire from the tree carries only the buffer's input.
        # Legalization moves the buffer onto the nearest free site beside
        # the macro.
        set buffer [odb::dbInst_create $block $master clkbuf_memory_$index]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_memory_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $pin connect $net
        set input [$buffer findITerm A]

        # A memory that memories_on_branch feeds from a branch of its own
        # takes no feed here
        if {[lsearch -exact $branched $name] >= 0} {
            puts "memory $name on [$buffer getName], fed from its branch below"
            incr index
            continue
        }

        # Feeds near the pin. A feed whose driver switches after the mean
        # can only land the memory later still.
        set near {}
        set far {}
        set visited [dict create]
        foreach leaf [free_leaves $block [$block findNet $root_name]] {
            set feed [lindex $leaf 0]
            for {set level 0} {$level < 4} {incr level} {
                set driver [$feed getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
                        || [dict exists $visited [$feed getId]]} {
                    break
                }
                dict set visited [$feed getId] 1
                lassign [pin_location $driver] feed_x feed_y
                set distance [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($units)}]
                set switching [clock_arrival [[$driver getInst] getName]/Y]
                if {$switching ne "" && $switching < $mean} {
                    if {$distance <= $reach} {
                        lappend near [list $feed $distance $switching]
                    }
                    if {$distance <= $reach + $repeater_reach} {
                        lappend far [list $feed $distance $switching]
                    }
                }
                set feed [[[$driver getInst] findITerm A] getNet]
            }
        }

        # Nearest the mean from a near feed. The feeds are tried latest
        # first, and the search ends at the first that lands the memory
        # before the mean.
        set chosen ""
        foreach candidate [lsort -real -decreasing -index 2 $near] {
            lassign $candidate feed distance
            set arrival [arrival_on_feed $input $feed $name/clk]
            if {$arrival eq ""} {
                continue
            }
            puts [format "memory %s: %s from %.1f um, %+.1f ps from the mean" $name [$feed getName] $distance \
                [expr {$arrival - $mean}]]
            if {$chosen eq "" || abs($arrival - $mean) < abs($chosen_arrival - $mean)} {
                set chosen $feed
                set chosen_arrival $arrival
            }
            if {$arrival < $mean} {
                break
            }
        }

        # Through a repeater from farther up
        set repeater ""
        if {$chosen eq "" || abs($chosen_arrival - $mean) > $tolerance} {
            set repeater [odb::dbInst_create $block $master clkbuf_memory_repeater_$index]
            $repeater setPlacementStatus PLACED
            set repeater_net [odb::dbNet_create $block clknet_memory_repeater_$index]
            $repeater_net setSigType CLOCK
            [$repeater findITerm Y] connect $repeater_net
            $input connect $repeater_net
            set repeated ""
            foreach candidate [lsort -real -decreasing -index 2 $far] {
                lassign $candidate feed distance
                lassign [pin_location [$feed getFirstOutput]] feed_x feed_y
                set rise [expr {min(abs($feed_y - $y), round(min($repeater_reach, $distance / 2) * $units))}]
                set location [list $x [expr {$feed_y > $y ? $y + $rise : $y - $rise}]]
                $repeater setLocation {*}$location
                set arrival [arrival_on_feed [$repeater findITerm A] $feed $name/clk]
                if {$arrival eq ""} {
                    continue
                }
                puts [format "memory %s: repeater on %s from %.1f um, %+.1f ps from the mean" $name [$feed getName] \
                    $distance [expr {$arrival - $mean}]]
                if {$repeated eq "" || abs($arrival - $mean) < abs($repeated_arrival - $mean)} {
                    set repeated $feed
                    set repeated_arrival $arrival
                    set repeated_location $location
                }
                if {$arrival < $mean} {
                    break
                }
            }
            if {$repeated ne "" && ($chosen eq "" || abs($repeated_arrival - $mean) < abs($chosen_arrival - $mean))} {
                $repeater setLocation {*}$repeated_location
                [$repeater findITerm A] connect $repeated
                set chosen $repeated
                set chosen_arrival $repeated_arrival
            } else {
                odb::dbInst_destroy $repeater
                odb::dbNet_destroy $repeater_net
                set repeater ""
            }
        }
        if {$chosen eq ""} {
            error "no feed of $root_name within [expr {$reach + $repeater_reach}] um of $name lands a clock on it"
        }
        if {$repeater eq ""} {
            $input connect $chosen
            set path [$buffer getName]
        } else {
            set path "[$repeater getName] and [$buffer getName]"
        }
        puts [format "memory %s on %s from %s, arrival %.1f ps against mean %.1f" \
            $name $path [$chosen getName] $chosen_arrival $mean]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Accumulate loop (FELIS-PPE Specification, sections 7 and 10.4)
# ----------------------------------------------------------------------------

# Register clock pins below net, through buffers
proc register_pins_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [register_clock_pin $inst]
        if {$pin ne "" && [$pin getId] == [$iterm getId]} {
            lappend pins $pin
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend pins {*}[register_pins_below $out]
            }
        }
    }
    return $pins
}

# A leaf buffer named clkbuf_NAME of master at the centroid of pins, fed
# from feed, which takes pins off their nets; returns the nets they left
proc leaf_for_pins {block name pins master_name feed} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set buffer [odb::dbInst_create $block [find_master $master_name] clkbuf_$name]
    $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set old [dict create]
    foreach pin $pins {
        dict set old [[$pin getNet] getName] 1
        $pin disconnect
        $pin connect $net
    }
    return [dict keys $old]
}

# Removes the tree left on the nets named in names once their registers
# have moved: dummy loads, then buffers without a load, upwards
proc prune_left {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            prune_dummy_tree $net
            prune_empty_buffers $net
        }
    }
}

# The accumulate loop's clock. Its registers hang on leaves below one trunk
# buffer, so that launch and capture part at the trunk's net, a few cells
# above the registers, on every path of the loop, wherever the tree builder
# had put them. The trunk net drives the clock gate gate_name and a chain of
# head_stages head buffers beside it. The gate drives one root buffer of
# root_master, and that root a leaf buffer of leaf_master for each group of
# gated (a dict of leaf name to patterns), at its pins' centroid, and one
# more, named rest, for the gate's other registers. The state registers
# (state_patterns), clocked every cycle, get a leaf buffer below the heads,
# which stand in for the gate and its root: the heads' master and that of
# the state leaf are the pair that brings the state registers' mean arrival
# nearest that of the gated loop registers. The trunk is then fed from the
# register tree (loop_trunk), so that the loop's mean arrival lands offset
# ps from the mean of the other registers of clock.
proc loop_tree {block clock gate_name gated root_master leaf_master state_patterns head_stages
                head_masters state_masters trunk_masters offset trunk_tolerance} {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
        error "loop_tree: no clock gate $gate_name"
    }
    set gate_in [$gate findITerm CLK]
    set gate_out [[$gate findITerm GCLK] getNet]
    set loop_patterns $state_patterns
    dict for {name patterns} $gated {
        lappend loop_patterns {*}$patterns
    }

    # Feed nets, read before any change: the leaf of the register nearest
    # the gate on the ungated tree outside the loop and up to seven nets
    # above it, and the nets above the gate's own clock net
    lassign [$gate getLocation] gate_x gate_y
    set nearest [nearest_ungated_register $block [$block findNet $clock] $loop_patterns $gate_x $gate_y 1]
    if {$nearest eq ""} {
        error "loop_tree: no register outside the loop on the ungated tree of $clock"
    }
    set feeds [list [[$nearest getNet] getName]]
    foreach net [list [$nearest getNet] [$gate_in getNet]] {
        for {set level 0} {$level < 7} {incr level} {
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
            if {[net_driver $net] eq ""} {
                break
            }
            if {[lsearch -exact $feeds [$net getName]] < 0} {
                lappend feeds [$net getName]
            }
        }
    }
    puts "loop trunk feeds: $feeds"

    # Gated leaves below a root buffer on the gate's output, and the gate's
    # other registers
    set below [register_pins_below $gate_out]
    set gate_root [odb::dbInst_create $block [find_master $root_master] clkbuf_loop_gate_root]
    $gate_root setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
    $gate_root setPlacementStatus PLACED
    set root_net [odb::dbNet_create $block clknet_loop_gate_root]
    $root_net setSigType CLOCK
    [$gate_root findITerm Y] connect $root_net
    [$gate_root findITerm A] connect $gate_out
    set old {}
    set loop_gated {}
    set taken [dict create]
    dict for {name patterns} $gated {
        set pins {}
        foreach pin $below {
            if {[in_group [[$pin getInst] getName] $patterns]} {
                lappend pins $pin
                dict set taken [$pin getId] 1
            }
        }
        if {[llength $pins] == 0} {
            error "loop_tree: no register of $patterns behind $gate_name"
        }
        lappend old {*}[leaf_for_pins $block loop_$name $pins $leaf_master $root_net]
        lappend loop_gated {*}$pins
        puts "loop leaf $name: [llength $pins] registers"
    }
    set rest {}
    foreach pin $below {
        if {![dict exists $taken [$pin getId]]} {
            lappend rest $pin
        }
    }
    if {[llength $rest]} {
        lappend old {*}[leaf_for_pins $block loop_rest $rest $leaf_master $root_net]
        puts "gate leaf rest: [llength $rest] registers"
    }
    prune_left $block $old
    remove_dummy_loads $gate_out
    prune_below_head $gate_out

    # Trunk, beside the gate for now, driving the gate and the head
    set trunk [odb::dbInst_create $block [find_master [lindex $trunk_masters 0]] clkbuf_loop_trunk]
    $trunk setLocation $gate_x $gate_y
    $trunk setPlacementStatus PLACED
    set trunk_net [odb::dbNet_create $block clknet_loop_trunk]
    $trunk_net setSigType CLOCK
    [$trunk findITerm Y] connect $trunk_net
    set former [$gate_in getNet]
    $gate_in disconnect
    if {$former ne "NULL"} {
        prune_left $block [list [$former getName]]
    }
    $gate_in connect $trunk_net
    place_trunk $block $trunk [lindex $feeds 0]

    # State registers below the heads
    set state {}
    foreach inst [$block getInsts] {
        if {[in_group [$inst getName] $state_patterns]} {
            set pin [register_clock_pin $inst]
            if {$pin ne ""} {
                lappend state $pin
            }
        }
    }
    if {[llength $state] == 0} {
        error "loop_tree: no register of $state_patterns"
    }
    set feed $trunk_net
    set x $gate_x
    for {set stage 0} {$stage < $head_stages} {incr stage} {
        set head [odb::dbInst_create $block [find_master [lindex $head_masters 0]] clkbuf_loop_head_$stage]
        set x [expr {$x - [[$head getMaster] getWidth]}]
        $head setLocation $x $gate_y
        $head setPlacementStatus PLACED
        set head_net [odb::dbNet_create $block clknet_loop_head_$stage]
        $head_net setSigType CLOCK
        [$head findITerm A] connect $feed
        [$head findITerm Y] connect $head_net
        set feed $head_net
    }
    set old [leaf_for_pins $block loop_state $state [lindex $state_masters 0] $feed]
    prune_left $block $old
    puts "loop leaf state: [llength $state] registers below $head_stages head buffers"

    match_state $block $head_stages $state $loop_gated $head_masters $state_masters
    loop_trunk $block $gate $feeds $trunk_masters [concat $loop_gated $state] \
        [list others_target $clock $loop_patterns $offset] $trunk_tolerance
    match_state $block $head_stages $state $loop_gated $head_masters $state_masters
    puts [format "loop arrival: gated %.1f ps, state %.1f ps, others %.1f ps" [mean_arrival $loop_gated] \
        [mean_arrival $state] [others_target $clock $loop_patterns 0]]
}

# Sizes the loop's heads, all to one master, and its state leaf to the
# pair of masters that brings the state registers' mean arrival nearest
# that of the gated loop registers
proc match_state {block head_stages state gated head_masters state_masters} {
    set leaf [$block findInst clkbuf_loop_state]
    set chosen ""
    foreach head_master $head_masters {
        for {set stage 0} {$stage < $head_stages} {incr stage} {
            [$block findInst clkbuf_loop_head_$stage] swapMaster [find_master $head_master]
        }
        foreach state_master $state_masters {
            $leaf swapMaster [find_master $state_master]
            estimate_parasitics -placement
            set error [expr {[mean_arrival $state] - [mean_arrival $gated]}]
            puts [format "loop heads %s, state leaf %s: %+.1f ps" $head_master $state_master $error]
            if {$chosen eq "" || abs($error) < abs($chosen_error)} {
                set chosen [list $head_master $state_master]
                set chosen_error $error
            }
        }
    }
    lassign $chosen head_master state_master
    for {set stage 0} {$stage < $head_stages} {incr stage} {
        [$block findInst clkbuf_loop_head_$stage] swapMaster [find_master $head_master]
    }
    $leaf swapMaster [find_master $state_master]
    estimate_parasitics -placement
    puts [format "loop heads %s, state leaf %s: state registers %+.1f ps from the gated loop registers" \
        $head_master $state_master $chosen_error]
}

# Feeds the loop's trunk from one of feeds and sizes it to one of masters.
# Of the pairs that bring the mean arrival at pins within tolerance ps of
# the target that the command target gives, the one whose feed is driven
# nearest the gate is taken, since the trunk stands beside that driver and
# drives the wire to the gate; where none does, the nearest to the target.
# A feed whose first master lands more than 40 ps off is not sized.
proc loop_trunk {block gate feeds masters pins target tolerance} {
    set trunk [$block findInst clkbuf_loop_trunk]
    lassign [$gate getLocation] gate_x gate_y
    set units [$block getDbUnitsPerMicron]
    set chosen ""
    foreach feed_name $feeds {
        set feed [$block findNet $feed_name]
        if {$feed eq "NULL" || [net_driver $feed] eq ""} {
            continue
        }
        lassign [[net_driver $feed] getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($units)}]
        foreach trial [trunk_trials $block $trunk $feed_name $masters $pins $target] {
            lassign $trial master_name error
            set better [expr {$chosen eq ""
                || ($error <= $tolerance && ($chosen_error > $tolerance || $distance < $chosen_distance))
                || ($error > $tolerance && $chosen_error > $tolerance && $error < $chosen_error)}]
            if {$better} {
                set chosen [list $feed_name $master_name]
                set chosen_error $error
                set chosen_distance $distance
            }
        }
    }
    if {$chosen eq ""} {
        error "loop_trunk: no feed net reaches the loop"
    }
    lassign $chosen feed_name master_name
    set_trunk $block $trunk $feed_name $master_name
    puts [format "loop trunk fed from %s (%.0f um from the gate) as %s, %.1f ps off its target" \
        $feed_name $chosen_distance $master_name $chosen_error]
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

# ----------------------------------------------------------------------------
# Probe pipeline tree (FELIS-PPE Specification, section 10.4)
# ----------------------------------------------------------------------------

# True for a dummy load that the tree builder added to balance a net
proc is_dummy_load {inst} {
    return [string match clkload* [$inst getName]]
}

# Removes the dummy loads on net, and returns how many
proc remove_dummy_loads {net} {
    set removed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_dummy_load $inst]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Clock pins of the registers whose names match one of patterns
proc group_clock_pins {block patterns} {
    set pins {}
    foreach inst [$block getInsts] {
        if {[in_group [$inst getName] $patterns]} {
            set pin [register_clock_pin $inst]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Leaf buffers of a register group, as {inst x y}: the buffers whose nets
# drive no clock buffer and have most of their loads in the group. A
# register of the group on any other net, a trunk net or another group's
# leaf, moves to the group's nearest leaf, so that the whole group hangs on
# the branch built above its leaves, since the tree builder can leave one
# on a trunk net. Dummy loads on the leaves are removed, since the branch
# balances the group itself.
proc group_leaves {block name pins} {
    set counts [dict create]
    foreach pin $pins {
        dict incr counts [[$pin getNet] getName]
    }
    set leaves {}
    set leaf_nets [dict create]
    set dummies 0
    dict for {net_name count} $counts {
        set net [$block findNet $net_name]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [drives_clock_buffers $net]} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]]} {
                incr loads
            }
        }
        if {2 * $count < $loads} {
            continue
        }
        incr dummies [remove_dummy_loads $net]
        lassign [$driver getLocation] x y
        lappend leaves [list $driver $x $y]
        dict set leaf_nets $net_name 1
    }
    if {[llength $leaves] == 0} {
        error "group_leaves: no leaf buffer of $name"
    }
    set moved 0
    foreach pin $pins {
        set net [$pin getNet]
        if {[dict exists $leaf_nets [$net getName]]} {
            continue
        }
        lassign [[$pin getInst] getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf leaf_inst leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf_inst
                set best_distance $distance
            }
        }
        $pin disconnect
        $pin connect [[$best findITerm Y] getNet]
        prune_empty_buffers $net
        puts [format "%s: %s moved from net %s to leaf %s, %.1f um away" $name [[$pin getInst] getName] \
            [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
        incr moved
    }
    puts "$name: [llength $pins] registers on [llength $leaves] leaf buffers, $moved moved onto them, $dummies dummy loads removed"
    return $leaves
}

# Output pin of a branch head: a buffer's Y or a clock gate's GCLK
proc head_output {head} {
    if {[string match ICG* [[$head getMaster] getName]]} {
        return [$head findITerm GCLK]
    }
    return [$head findITerm Y]
}

# The branch of one register group below its head, a buffer or the group's
# clock gate: the head drives one root buffer beside it, and the root drives
# the branch buffers, each at the middle of its share of the leaves in y and
# at their mean x. The leaves move onto the
# branch buffers, and the buffers that they hung on before are removed once
# they have no load, up to the head. The group's arrival then follows the
# head, whatever tree the builder had put below it.
proc stage_branch {block name head leaves branches master_name} {
    set master [find_master $master_name]
    set units [$block getDbUnitsPerMicron]
    if {[llength $leaves] < $branches} {
        error "stage_branch: [llength $leaves] leaf buffers for $name, fewer than $branches branches"
    }
    set leaves [lsort -integer -index 2 $leaves]
    set out [head_output $head]
    if {[$out getNet] eq "NULL"} {
        set net [odb::dbNet_create $block clknet_${name}_head]
        $net setSigType CLOCK
        $out connect $net
    }
    set head_net [$out getNet]

    lassign [$head getLocation] head_x head_y
    set root [odb::dbInst_create $block $master clkbuf_${name}_root]
    $root setLocation [expr {$head_x + [[$head getMaster] getWidth]}] $head_y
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
        set xs {}
        foreach leaf $share {
            lappend xs [lindex $leaf 1]
        }
        set buffer [odb::dbInst_create $block $master clkbuf_${name}_branch_$branch]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $middle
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
        puts [format "%s branch %d: %d leaf buffers around y %.1f um" $name $branch [llength $share] \
            [expr {$middle / double($units)}]]
    }
    set dummies 0
    dict for {old_name unused} $old_nets {
        set old [$block findNet $old_name]
        incr dummies [prune_dummy_tree $old]
        prune_empty_buffers $old
    }
    incr dummies [remove_dummy_loads $head_net]
    prune_below_head $head_net
    [$root findITerm A] connect $head_net
    puts "$name: [llength $leaves] leaf buffers on $branches branches below [$head getName], $dummies dummy loads removed"
    return $root
}

# Removes the dummy loads on net and on the nets above it up to a net that
# still drives a register, a memory, a clock gate or a buffer other than a
# dummy; returns how many
proc prune_dummy_tree {net} {
    set removed 0
    for {set depth 0} {$depth < 16 && $net ne "NULL" && $net ne ""} {incr depth} {
        set real 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]]} {
                incr real
            }
        }
        if {$real > 0} {
            return $removed
        }
        incr removed [remove_dummy_loads $net]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $removed
        }
        set net [[$driver findITerm A] getNet]
    }
    return $removed
}

# Removes the buffers below a head's net that drive nothing but other
# buffers without loads, so that the head drives only what the branch adds
proc prune_below_head {head_net} {
    foreach iterm [$head_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
            odb::dbInst_destroy $inst
            continue
        }
        prune_below_head $out
        if {[llength [$out getITerms]] <= 1 && [$out getBTerms] eq ""} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out
        }
    }
}

# Mean late arrival at the clock pins, in ps
proc mean_arrival {pins} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    if {[llength $values] == 0} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The probe pipeline's tree. P0's registers are not gated; P1's and P2's
# count registers each sit behind one clock gate. Each group gets a branch
# of one shape below a head of its own, a buffer for P0 and the clock gates
# for P1 and P2, and each head hangs on a trunk buffer of its own, which
# stands beside the driver of the register tree net that feeds it. The long
# wire to the strip thus belongs to the trunk and loads no net of the tree.
# The keys of groups, the register patterns, are p0, p1 and p2, and gates
# names the clock gates of p1 and p2. It returns the nets that the trunks
# may be fed from (feed_trunk): those above the leaf of the register outside
# the groups nearest the strip, each trunk fed from the middle one for now.
proc probe_tree {block groups gates root_name branches master_name} {
    set master [find_master $master_name]
    set units [$block getDbUnitsPerMicron]

    # Leaves of each group, with strays moved onto them, before any change
    set leaves [dict create]
    dict for {name patterns} $groups {
        dict set leaves $name [group_leaves $block $name [group_clock_pins $block $patterns]]
    }

    # Feed nets, by name, read before any change
    set xs {}
    set ys {}
    foreach leaf [dict get $leaves p0] {
        lappend xs [lindex $leaf 1]
        lappend ys [lindex $leaf 2]
    }
    set strip_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set strip_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set all_patterns [concat {*}[dict values $groups]]
    set nearest [nearest_ungated_register $block [$block findNet $root_name] $all_patterns $strip_x $strip_y 0]
    if {$nearest eq ""} {
        error "probe_tree: no register outside the probe groups on the ungated tree of $root_name"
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
    puts "probe trunk feeds above [[$nearest getInst] getName]: $feeds"

    # Heads: P0's buffer among its leaves, P1's and P2's gates where
    # placement put them, each on a trunk of its own
    set heads [dict create]
    set head [odb::dbInst_create $block $master clkbuf_probe_p0_head]
    $head setLocation $strip_x $strip_y
    $head setPlacementStatus PLACED
    dict set heads p0 $head
    foreach name {p1 p2} {
        set gate [$block findInst [dict get $gates $name]]
        if {$gate eq "NULL"} {
            error "probe_tree: no clock gate [dict get $gates $name]"
        }
        dict set heads $name $gate
    }
    dict for {name head} $heads {
        set trunk [odb::dbInst_create $block $master clkbuf_probe_${name}_trunk]
        $trunk setPlacementStatus PLACED
        set trunk_net [odb::dbNet_create $block clknet_probe_${name}_trunk]
        $trunk_net setSigType CLOCK
        [$trunk findITerm Y] connect $trunk_net
        set input [$head findITerm [expr {$name eq "p0" ? "A" : "CLK"}]]
        set old [$input getNet]
        if {$old ne "NULL"} {
            $input disconnect
            prune_dummy_tree $old
            prune_empty_buffers $old
        }
        $input connect $trunk_net
        stage_branch $block probe_$name $head [dict get $leaves $name] $branches $master_name
        place_trunk $block $trunk [lindex $feeds [expr {[llength $feeds] / 2}]]
    }
    return $feeds
}

# Puts a trunk buffer beside the driver of the net named feed_name, and
# feeds it from that net
proc place_trunk {block trunk feed_name} {
    set feed [$block findNet $feed_name]
    set feed_driver [net_driver $feed]
    lassign [$feed_driver getLocation] feed_x feed_y
    $trunk setLocation [expr {$feed_x + [[$feed_driver getMaster] getWidth]}] $feed_y
    [$trunk findITerm A] connect $feed
}

# Mean late arrival at the clock pins of clock's registers whose names
# match none of patterns, plus offset, in ps
proc others_target {clock patterns offset} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        if {[in_group [get_full_name [get_cells -of_objects $pin]] $patterns]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && ![string match *INF* $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "others_target: no register of $clock outside $patterns"
    }
    return [expr {$total / $count + $offset}]
}

# Mean arrival at pins plus offset, in ps
proc pins_target {pins offset} {
    return [expr {[mean_arrival $pins] + $offset}]
}

# Puts trunk beside the driver of the net named feed_name, fed from it, and
# sizes it to each of masters in turn, measuring the mean arrival at pins
# against the target that the command target gives, until one lands more
# than 40 ps off. Returns {master error early} for each master measured,
# with early 1 where the arrival lies before the target.
proc trunk_trials {block trunk feed_name masters pins target} {
    place_trunk $block $trunk $feed_name
    set trials {}
    foreach master_name $masters {
        $trunk swapMaster [find_master $master_name]
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
        if {$arrival eq ""} {
            break
        }
        set aim [{*}$target]
        set error [expr {abs($arrival - $aim)}]
        puts [format "%s on %s as %s: %.1f ps, target %.1f" [$trunk getName] $feed_name $master_name $arrival $aim]
        lappend trials [list $master_name $error [expr {$arrival < $aim}]]
        if {$error > 40} {
            break
        }
    }
    return $trials
}

# Feeds trunk from the net named feed_name and sizes it to master_name
proc set_trunk {block trunk feed_name master_name} {
    place_trunk $block $trunk $feed_name
    $trunk swapMaster [find_master $master_name]
    estimate_parasitics -placement
}

# Feeds a trunk buffer from one of feeds and sizes it to one of masters,
# whichever pair brings the mean arrival at pins nearest the target that
# the command target gives. The feeds run from the latest net to the
# earliest. A feed is sized only where its first master lands within 40 ps
# of the target, and the search ends at the first feed that lands more than
# 40 ps before it.
proc feed_trunk {block trunk_name feeds masters pins target} {
    set trunk [$block findInst $trunk_name]
    if {$trunk eq "NULL"} {
        error "feed_trunk: no trunk $trunk_name"
    }
    set chosen ""
    foreach feed_name $feeds {
        if {[$block findNet $feed_name] eq "NULL" || [net_driver [$block findNet $feed_name]] eq ""} {
            continue
        }
        set early 0
        foreach trial [trunk_trials $block $trunk $feed_name $masters $pins $target] {
            lassign $trial master_name error before
            if {$chosen eq "" || $error < $chosen_error} {
                set chosen [list $feed_name $master_name]
                set chosen_error $error
            }
            set early [expr {$error > 40 && $before}]
        }
        if {$early} {
            break
        }
    }
    if {$chosen eq ""} {
        error "feed_trunk: no feed net reaches the registers of $trunk_name"
    }
    lassign $chosen feed_name master_name
    set_trunk $block $trunk $feed_name $master_name
    puts [format "%s fed from %s as %s, %.1f ps off its target" $trunk_name $feed_name $master_name $chosen_error]
}

# Sizes cell_name to the master of masters that brings the mean arrival at
# pins nearest the target that the command target gives
proc size_for_target {block cell_name masters pins target} {
    set cell [$block findInst $cell_name]
    if {$cell eq "NULL"} {
        error "size_for_target: no cell $cell_name"
    }
    set chosen ""
    foreach master_name $masters {
        $cell swapMaster [find_master $master_name]
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
        set aim [{*}$target]
        set error [expr {abs($arrival - $aim)}]
        puts [format "%s as %s: %.1f ps, target %.1f" $cell_name $master_name $arrival $aim]
        if {$chosen eq "" || $error < $chosen_error} {
            set chosen $master_name
            set chosen_error $error
        }
    }
    $cell swapMaster [find_master $chosen]
    estimate_parasitics -placement
    puts [format "%s: %s, %.1f ps off its target" $cell_name $chosen $chosen_error]
}

# Hangs the clock buffers of the memories whose address comes from one of
# the registers in patterns, through at most depth cells, on a branch buffer
# of their own below name's root, so that they are clocked level with that
# group's registers. The branch buffer stands at the buffers' centroid.
proc memories_on_branch {block patterns name depth master_name} {
    set root_net [$block findNet clknet_${name}_root]
    if {$root_net eq "NULL"} {
        error "memories_on_branch: no root net of $name"
    }
    set buffers {}
    foreach memory [memories_from_group $block $patterns $depth] {
        set inst [$block findInst $memory]
        set buffer [net_driver [[$inst findITerm clk] getNet]]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
            error "memories_on_branch: [$inst getName] has no clock buffer of its own"
        }
        lappend buffers $buffer
        puts "memory [$inst getName]: its clock buffer [$buffer getName] on the $name branch"
    }
    if {[llength $buffers] == 0} {
        error "memories_on_branch: no memory's address comes from $patterns"
    }
    set sum_x 0
    set sum_y 0
    foreach buffer $buffers {
        lassign [$buffer getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set branch [odb::dbInst_create $block [find_master $master_name] clkbuf_${name}_memories]
    $branch setLocation [expr {$sum_x / [llength $buffers]}] [expr {$sum_y / [llength $buffers]}]
    $branch setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block clknet_${name}_memories]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $branch_net
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        set old [$input getNet]
        if {$old ne "NULL"} {
            $input disconnect
        }
        $input connect $branch_net
        if {$old ne "NULL"} {
            prune_empty_buffers $old
        }
    }
}

# Names of the memories whose address comes, through at most depth cells,
# from a register whose name matches one of patterns
proc memories_from_group {block patterns depth} {
    set memories {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set from_group 0
        foreach iterm [$inst getITerms] {
            if {![string match addr_in* [[$iterm getMTerm] getName]]} {
                continue
            }
            foreach register [driving_registers $iterm $depth] {
                if {[in_group $register $patterns]} {
                    set from_group 1
                }
            }
        }
        if {$from_group} {
            lappend memories [$inst getName]
        }
    }
    return $memories
}

# Registers that drive a pin through at most depth levels of cells
proc driving_registers {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return [list [$inst getName]]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            lappend found {*}[driving_registers $input [expr {$depth - 1}]]
        }
    }
    return $found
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

# Latest late arrival at the clock pins named in pins, or ""
proc latest_arrival {pins} {
    set latest ""
    foreach pin $pins {
        set arrival [clock_arrival $pin]
        if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
            set latest $arrival
        }
    }
    return $latest
}

# Nets up to three levels above net, each driven by a buffer, by name
proc feeds_above {net} {
    set feeds {}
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
    return $feeds
}

# Puts a bridge buffer named name between input and the net that it hangs
# on, beside the driver of one of the nets above, whichever brings the
# latest arrival at pins nearest mean, nearer than latest. Where none does,
# input stays where it was. Returns {feed error}, or {} for no bridge.
proc bridge_input {block input name pins mean latest master} {
    set parent [$input getNet]
    set feeds [feeds_above $parent]
    set bridge [odb::dbInst_create $block $master clkbuf_$name]
    $bridge setPlacementStatus PLACED
    set bridge_net [odb::dbNet_create $block clknet_$name]
    $bridge_net setSigType CLOCK
    [$bridge findITerm Y] connect $bridge_net
    $input disconnect
    $input connect $bridge_net
    set best ""
    set best_error [expr {$latest - $mean}]
    foreach feed_name $feeds {
        place_trunk $block $bridge $feed_name
        estimate_parasitics -placement
        set error [expr {abs([latest_arrival $pins] - $mean)}]
        if {$error < $best_error} {
            set best $feed_name
            set best_error $error
        }
    }
    if {$best eq ""} {
        $input disconnect
        $input connect $parent
        odb::dbInst_destroy $bridge
        odb::dbNet_destroy $bridge_net
        return {}
    }
    place_trunk $block $bridge $best
    prune_empty_buffers $parent
    return [list $best $best_error]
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
# never loads a gate's own output, which would slow the leaves behind that
# gate by tens of ps.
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
        set latest [latest_arrival $pins]
        if {$latest eq "" || $latest - $mean <= $limit} {
            continue
        }
        set leaf [net_driver [$block findNet $net_name]]
        set input [$leaf findITerm A]
        set parent [$input getNet]
        if {[string match clknet_probe_* [$parent getName]]} {
            continue
        }

        set result [bridge_input $block $input bridge_$index $pins $mean $latest $master]
        if {$result eq ""} {
            puts [format "leaf %s: latest port register %.1f ps after the mean, no nearer feed" $net_name [expr {$latest - $mean}]]
            continue
        }
        lassign $result best best_error
        puts [format "leaf %s: latest port register %.1f ps after the mean, bridged from %s to %.1f ps" \
            $net_name [expr {$latest - $mean}] $best $best_error]
        incr index
        incr bridged
    }
    estimate_parasitics -placement
    puts [format "bridged %d late port leaves, mean now %.1f ps" $bridged [mean_register_arrival $clock]]
}

# Clock gates whose registers include port registers that lie more than
# limit ps after the mean get a bridge: a buffer beside the driver of a net
# up to three levels above the gate's clock net, which drives the gate's
# clock pin alone. The level that brings the gate's latest port register
# nearest the mean is taken, where that is nearer than before. The output
# registers sit behind the window's gates, which bridge_late_leaves cannot
# pass.
proc bridge_late_gates {block clock limit master_name} {
    set master [find_master $master_name]
    set gates [dict create]
    foreach inst [port_registers $block $clock] {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        for {set level 0} {$level < 16} {incr level} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            if {[string match ICG* [[$driver getMaster] getName]]} {
                dict lappend gates [$driver getName] "[$inst getName]/CLK"
                break
            }
            if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock]
    set index 0
    dict for {gate_name pins} $gates {
        set gate [$block findInst $gate_name]
        set latest [latest_arrival $pins]
        if {$latest eq "" || $latest - $mean <= $limit} {
            continue
        }
        set result [bridge_input $block [$gate findITerm CLK] gate_bridge_$index $pins $mean $latest $master]
        if {$result eq ""} {
            puts [format "gate %s: latest port register %.1f ps after the mean, no nearer feed" $gate_name [expr {$latest - $mean}]]
            continue
        }
        lassign $result best best_error
        puts [format "gate %s: latest port register %.1f ps after the mean, bridged from %s to %.1f ps" \
            $gate_name [expr {$latest - $mean}] $best $best_error]
        incr index
    }
    estimate_parasitics -placement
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

# True when net drives a buffer or delay cell, as a trunk net does; the tree
# builder's dummy loads do not count
proc drives_clock_buffers {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [regexp {^(BUF|HB)} [[[$term getInst] getMaster] getName]]
                && ![is_dummy_load [$term getInst]]} {
            return 1
        }
    }
    return 0
}

# Registers that the tree builder left on a trunk net, beside other clock
# buffers, more than reach um from its driver, sit at the end of a long wire
# whose slew can break sign-off's 60 ps limit at TT (a register 55 um from
# its nearest leaf buffer sees about 90 ps). Each one gets a leaf buffer of
# its own beside it, fed from the trunk net.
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
