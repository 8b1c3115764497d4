# ----------------------------------------------------------------------------
# power_groups.tcl       Power by cell group from sign-off's table
# ----------------------------------------------------------------------------

# Environment: POWER_ODB, the final database; POWER_TSV, sign-off's power
# table of it (power/instances.tsv: instance, cell, internal, switching and
# leakage power in W); POWER_OUT, the table written. Groups: memories; the
# clock network, every buffer, inverter and clock gate that the clock ports
# reach through clock pins, with the tree's dummy loads; registers; and the
# combinational cells, hold buffers included.

foreach name {POWER_ODB POWER_TSV POWER_OUT} {
    if {![info exists ::env($name)] || ![file exists [file dirname $::env($name)]]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach name {POWER_ODB POWER_TSV} {
    if {![file exists $::env($name)]} {
        puts "FAIL no file $::env($name)"
        exit 1
    }
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

# Clock network from the clock ports
set clock_cells [dict create]
set queue {}
foreach port {clk_core hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL no net on port $port"
        exit 1
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set passes [expr {([regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A")
                          || ([string match ICG* $cell] && $pin eq "CLK")}]
        if {!$passes || [dict exists $clock_cells [$inst getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Group of each instance
proc cell_group {inst} {
    upvar #0 clock_cells clock_cells
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return memories
    }
    if {[dict exists $clock_cells [$inst getName]]} {
        return "clock network"
    }
    if {[$master isSequential]} {
        return registers
    }
    return combinational
}

set groups {memories "clock network" registers combinational}
foreach group $groups {
    foreach column {internal switching leakage count} {
        set sum($group,$column) 0.0
    }
}
set channel [open $::env(POWER_TSV)]
gets $channel header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    puts "FAIL unexpected header in $::env(POWER_TSV): $header"
    exit 1
}
set rows 0
set unknown {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        puts "FAIL unparsed line in $::env(POWER_TSV): $line"
        exit 1
    }
    lassign $fields name cell internal switching leakage total
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        lappend unknown $name
        continue
    }
    incr rows
    set group [cell_group $inst]
    if {$internal == 0 && $switching == 0 && $leakage == 0} {
        continue
    }
    set sum($group,internal)  [expr {$sum($group,internal) + $internal}]
    set sum($group,switching) [expr {$sum($group,switching) + $switching}]
    set sum($group,leakage)   [expr {$sum($group,leakage) + $leakage}]
    set sum($group,count)     [expr {$sum($group,count) + 1}]
}
close $channel
if {[llength $unknown]} {
    puts "FAIL [llength $unknown] instances of the table are not in the database: [lrange $unknown 0 4]"
    exit 1
}

set out [open $::env(POWER_OUT) w]
proc out {line} {
    upvar #0 out out
    puts $line
    puts $out $line
}
out "# Power by group, mW, from [file join {*}[lrange [file split $::env(POWER_TSV)] end-2 end]] ($rows instances, cells without power left out) on [file tail $::env(POWER_ODB)]"
out [format "%-16s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set totals {0.0 0.0 0.0}
foreach group $groups {
    set values {}
    foreach column {internal switching leakage} {
        lappend values [expr {1000.0 * $sum($group,$column)}]
    }
    lassign $values internal switching leakage
    out [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" $group [expr {int($sum($group,count))}] \
        $internal $switching $leakage [expr {$internal + $switching + $leakage}]]
    set totals [list [expr {[lindex $totals 0] + $internal}] [expr {[lindex $totals 1] + $switching}] \
        [expr {[lindex $totals 2] + $leakage}]]
}
lassign $totals internal switching leakage
set cells 0
foreach group $groups {
    incr cells [expr {int($sum($group,count))}]
}
out [format "%-16s %7d %10.3f %10.3f %10.3f %10.3f" total $cells $internal $switching $leakage \
    [expr {$internal + $switching + $leakage}]]
close $out
