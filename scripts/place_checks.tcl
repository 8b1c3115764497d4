# ----------------------------------------------------------------------------
# place_checks.tcl       Constraint, macro and supply checks for CI
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_BLOCK_DIR)/plan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(CHECK_REPORT) w]

proc verdict {name ok detail} {
    upvar #0 failures failures report report
    set line [format "%-6s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    puts $line
    puts $report $line
    if {!$ok} {
        lappend failures $name
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The Makefile fails on any STA warning between these markers, which is how a
# get_* that matches nothing shows
puts "SDC READ BEGIN"
read_sdc $::env(CHECK_SDC)
puts "SDC READ END"
source $::env(PLATFORM_DIR)/setRC.tcl

# In shift mode scan_mode holds every clock gate's SE at 1, and OpenSTA then
# passes no clock edge through the gate. For this check only, each gate
# output gets a combinational generated clock, so that the registers behind
# it are clocked and only real gaps count.
if {[string match *shift* [file tail $::env(CHECK_SDC)]]} {
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set root [scan_clock_root [$inst findITerm CLK]]
        create_generated_clock -combinational -name gated_$name -divide_by 1 \
            -source [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == CLK"] \
            -master_clock [get_clocks $root] \
            [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == GCLK"]
    }
}

# Unconstrained endpoints, unclocked registers, loops, multiple clocks
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $report $setup_report
set issues [regexp -all -line {^Warning:} $setup_report]
verdict check_setup [expr {$issues == 0}] "$issues warnings"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros [plan_macros]
verdict macro_count [expr {[llength $macros] == [llength $::plan_orients]}] \
    "[llength $macros] of [llength $::plan_orients]"

set boxes {}
foreach inst $macros orient $::plan_orients {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    verdict "placed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    verdict "inside $name" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        [format "%.3f %.3f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
    verdict "grid $name" [expr {$x % $grid == 0 && $y % $grid == 0}] "grid [expr {double($grid) / $units}] um"
    verdict "orient $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], plan $orient"
    foreach other $boxes {
        lassign $other other_name other_box
        set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
            || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
        if {!$apart} {
            verdict "overlap $name" 0 $other_name
        }
    }
    lappend boxes [list $name $box]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# A globally placed database is legalized in memory first, so that the grid
# check sees cells on their rails
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
    detailed_placement
}

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                puts $report "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict supply_pins [expr {$open_pins == 0}] "$open_pins unconnected"

foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net} message]
    verdict "power_grid $net" [expr {$status == 0}] [expr {$status == 0 ? "connected" : [string range $message 0 80]}]
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

set status [catch {check_placement -verbose} message]
verdict check_placement [expr {$status == 0}] [string range $message 0 80]

if {[llength $failures]} {
    puts $report "RESULT FAIL"
    puts "RESULT FAIL: [join $failures {, }]"
} else {
    puts $report "RESULT PASS"
    puts "RESULT PASS"
}
close $report
