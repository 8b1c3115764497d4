# ----------------------------------------------------------------------------
# scan.tcl               Scan flop swap and chain stitching
# ----------------------------------------------------------------------------

# The port or clock gate output that clocks an instance pin, traced back
# through clock gates, buffers and inverters to a block port.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Net on a port, created when the port has none
proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 901 "Port $name not found."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replace every DFFHQNx<n> by the SDFHx<n> of the same flavour, keeping the
# instance name. SE goes to the enable port, SI is left open until stitching.
# Flops whose name matches one of skip_patterns stay as they are.
proc scan_swap {enable_port skip_patterns} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [scan_port_net $block $enable_port]

    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            incr kept
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            utl::error FLW 902 "No scan flop for $master_name."
        }

        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set placed [$inst isPlaced]
        set location [$inst getLocation]
        set orient [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        if {$placed} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus PLACED
        }
        incr swapped
    }
    utl::info FLW 903 "Scan swap: $swapped flops to SDFH, $kept kept."
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Order flops along a U through one column: north on the western half,
# south on the eastern half, alternating direction in bands of band_um.
proc scan_order_column {flops band_um} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]

    set ordered {}
    foreach side [list $west $east] direction {north south} {
        set bands {}
        foreach flop $side {
            lassign $flop inst x y
            dict lappend bands [expr {int(floor($y / $band_um))}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "south"} {
            set keys [lreverse $keys]
        }
        set eastward [expr {$direction eq "north"}]
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $bands $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            lappend ordered {*}$row
            set eastward [expr {!$eastward}]
        }
    }
    return $ordered
}

# Point where a scan chain's end leaves: the scan_out port's own net, or
# the input of the buffer that drives it. Its old driver (a tie cell) is
# removed when nothing else uses it.
proc scan_connect_out {block port net} {
    set bterm [$block findBTerm $port]
    set load_term $bterm
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        foreach term [$old getITerms] {
            if {[$term isOutputSignal]} {
                set inst [$term getInst]
                set input [$inst findITerm A]
                if {$input ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
                    set load_term $input
                    set old [$input getNet]
                }
            }
        }
    }
    $load_term disconnect
    if {$load_term eq $bterm} {
        # A port without its buffer gets one beside its pin, so that no flop
        # drives the port wire
        set buffer [scan_port_buffer $block $port]
        set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_port"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $bterm connect $port_net
    } else {
        $load_term connect $net
    }
    if {$old ne "NULL" && [$old getITermCount] <= 1 && [$old getBTermCount] == 0} {
        foreach term [$old getITerms] {
            set inst [$term getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[$old getITermCount] == 0} {
            odb::dbNet_destroy $old
        }
    }
}

# Net that feeds a chain's first SI: the output of the scan_in port's
# buffer. The scan_in ports have no load before stitching, so port buffering
# left them without a buffer, and one is placed beside the pin here, as at
# the scan_out ports. Sign-off wants a buffer between every port and logic.
proc scan_source_net {block port} {
    set net [scan_port_net $block $port]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [$term getMTerm] ne "NULL"
                && [[$term getMTerm] getName] eq "A"} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                return $out
            }
        }
    }
    set buffer [scan_port_buffer $block $port]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $out
    return $out
}

# A BUFx2 beside the pin of a port, not yet connected
proc scan_port_buffer {block port} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set name   [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set box    [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Move flops whose name matches end_excludes away from the chain's end.
# Items of order start with the instance.
proc scan_clear_end {order end_excludes} {
    set end [expr {[llength $order] - 1}]
    while {$end > 0} {
        set name [[lindex $order $end 0] getName]
        set excluded 0
        foreach pattern $end_excludes {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            break
        }
        incr end -1
    }
    if {$end < [llength $order] - 1} {
        set tail [lrange $order [expr {$end + 1}] end]
        set order [concat [lrange $order 0 [expr {$end - 1}]] $tail [list [lindex $order $end]]]
    }
    return $order
}

# Wire chain index in order from scan_in[index] to scan_out[index], and
# write its lines to channel
proc scan_connect_chain {block index clock order channel} {
    set previous [scan_source_net $block "scan_in\[$index\]"]
    puts $channel "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $order]"
    foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $qn connect $previous
        }
        puts $channel "  [string map {\\ {}} [$inst getName]]"
    }
    scan_connect_out $block "scan_out\[$index\]" $previous
}

# Stitch chains by location. chains is a list of {clock count}: each clock's
# SDFH flops are split into count columns of equal size, west to east, and
# the chains take scan_in[i] and scan_out[i] in that order. No chain ends on
# a flop whose name matches end_excludes. The order goes to order_file.
proc scan_stitch {chains band_um end_excludes order_file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    set by_clock {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        lassign [$inst getLocation] x y
        dict lappend by_clock $root [list $inst [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    set known {}
    foreach chain $chains {
        lappend known [lindex $chain 0]
    }
    dict for {root flops} $by_clock {
        if {$root ni $known} {
            utl::error FLW 904 "[llength $flops] scan flops clocked from '$root', which has no chain."
        }
    }

    set channel [open $order_file w]
    puts $channel "# chain index, clock, scan_in, scan_out, length, then flops in shift order from scan_in."
    puts $channel "# Every stage inverts: SI takes the previous flop's QN. Names are unescaped."
    set index 0
    foreach chain $chains {
        lassign $chain clock count
        set flops [lsort -real -index 1 [dict get $by_clock $clock]]
        set total [llength $flops]
        for {set column 0} {$column < $count} {incr column} {
            set first [expr {($total * $column) / $count}]
            set last  [expr {($total * ($column + 1)) / $count - 1}]
            set order [scan_order_column [lrange $flops $first $last] $band_um]

            set order [scan_clear_end $order $end_excludes]
            scan_connect_chain $block $index $clock $order $channel
            incr index
        }
    }
    close $channel
    utl::info FLW 905 "Scan stitch: $index chains written to $order_file."
}

# Order the chains again once the clock tree is built, so that consecutive
# flops share a leaf net wherever the chain allows: the flops of each leaf
# follow one another in their order of stitching, and the leaves come in the
# order in which the chain first reached them. Every chain keeps its flops
# and ports. The stitch's order file is read and the new order written to
# leaf_file.
proc scan_order_by_leaf {end_excludes order_file leaf_file} {
    set block [ord::get_db_block]
    set by_name [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set by_name [string map {\\ {}} [$inst getName]] $inst
        }
    }

    set chains {}
    set input [open $order_file]
    foreach line [split [read $input] \n] {
        if {[regexp {^chain ([0-9]+) (\S+) } $line -> index clock]} {
            lappend chains [list $index $clock {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            if {![dict exists $by_name $name]} {
                utl::error FLW 906 "Scan flop $name of $order_file not found."
            }
            set chain [lindex $chains end]
            lset chains end 2 [concat [lindex $chain 2] [list [dict get $by_name $name]]]
        }
    }
    close $input

    set channel [open $leaf_file w]
    puts $channel "# chain index, clock, scan_in, scan_out, length, then flops in shift order from scan_in."
    puts $channel "# Every stage inverts: SI takes the previous flop's QN. Names are unescaped."
    puts $channel "# Ordered by clock leaf after the clock tree was built."
    set changes 0
    foreach chain $chains {
        lassign $chain index clock flops
        set rank [dict create]
        set keyed {}
        foreach inst $flops {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $rank $leaf]} {
                dict set rank $leaf [dict size $rank]
            }
            lappend keyed [list $inst [dict get $rank $leaf]]
        }
        set order [scan_clear_end [lsort -integer -index 1 $keyed] $end_excludes]
        set previous ""
        foreach item $order {
            if {$previous ne "" && $previous != [lindex $item 1]} {
                incr changes
            }
            set previous [lindex $item 1]
        }
        scan_connect_chain $block $index $clock $order $channel
    }
    close $channel
    utl::info FLW 907 "Scan order by leaf: [llength $chains] chains, $changes changes of leaf along them."
}
