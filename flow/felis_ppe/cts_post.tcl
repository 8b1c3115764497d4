# ----------------------------------------------------------------------------
# cts_post.tcl           Memory clocks, loop leaf, port budgets and repair
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB_DIR)/clock.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# P0 registers on a branch of their own
# ----------------------------------------------------------------------------

# Sign-off holds registers on port paths within 5% of the period (45.45 ps)
# of the mean arrival. The tree builder hung the P0 leaves along the west
# edge on tips up to 100 um away, and they came up to 48 ps (run r3) and
# 77 ps (run r5, placement estimate) after the mean. Four branch buffers
# along the strip now feed them, from a root fed by the level of the tree
# that brings them nearest the mean.
set_propagated_clock [all_clocks]
port_branch $block probe {u_probe_in.p0_*} clk_core clk_core 4 BUFx12f_ASAP7_75t_L

# Other port registers, at the end of long leaf wires on the east side, in
# the channels between the memories and at the chain ends, came up to 42 ps
# (run r6) and 55 ps (run r7, with a limit of 20 ps here) after the mean at
# global route, where the placement estimate had them within 20 ps. Leaves
# of port registers more than 10 ps late are fed by a bridge buffer from
# higher up the tree.
bridge_late_leaves $block clk_core 10 BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

hang_memories $block $::memory_clock_pins BUFx12f_ASAP7_75t_L clk_core

# ----------------------------------------------------------------------------
# Accumulate loop on one leaf
# ----------------------------------------------------------------------------

# The energy registers launch and capture the single-cycle loop, so they
# share one leaf buffer and see no skew between them.
set loop_pins {}
foreach inst [$block getInsts] {
    if {[string match {u_window.energy*} [$inst getName]]} {
        lappend loop_pins [$inst findITerm CLK]
    }
}
join_one_leaf $block $loop_pins BUFx16f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Registers far out on trunk nets
# ----------------------------------------------------------------------------

buffer_trunk_sinks $block 25 BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree existed, so
# neighbours on a chain often hang on different leaves, and each such shift
# path needed hold buffers. Each chain is ordered again by leaf. The order
# goes to a file of its own, so that the stitch's order stays the input
# when this stage runs again.
source $::env(FLOW_LIB_DIR)/scan.tcl
scan_order_by_leaf {*sync*} $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_leaf.txt

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival of the built tree, so the
# constraints are read again before repair.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/felis_ppe_flow.sdc
set_propagated_clock [all_clocks]

# Input ports have no minimum delay, and the 5% derates on each side of
# the insertion delay leave about 40 ps of hold to fix at every probe
# register. The platform bars the delay cells (*xp*); they take that in one
# or two cells where plain buffers need five.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

estimate_parasitics -placement
puts "clock arrival by register group (count, least, mean, most)"
arrival_summary {u_probe_in.p0_* u_probe_in.p1_* u_set_table.* u_gather.* u_pair.* u_mac.* u_window.* u_ctrl.* u_ahb_regs.* u_table_load.*}
repair_timing_helper

# ----------------------------------------------------------------------------
# Probe input paths in the probe strip
# ----------------------------------------------------------------------------

# Detailed placement keeps every cell that is not in a region's group out of
# the region. The input buffers and hold buffers between the probe pins and
# the P0 registers therefore went to the channel east of the strip, which
# took it over full, while the strip stood half empty. They join the strip's
# group before legalization.
set strip_group [$block findGroup probe_strip]
set joined 0
foreach bterm [$block getBTerms] {
    if {![string match probe_* [$bterm getName]]} {
        continue
    }
    set path {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set output [$inst findITerm Y]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || $output eq "NULL"} {
            break
        }
        lappend path $inst
        set net [$output getNet]
    }

    # Only a path that ends on a P0 register
    if {$net eq "NULL" || [llength $loads] != 1 || ![string match {u_probe_in.p0_*} [$inst getName]]} {
        continue
    }
    foreach inst $path {
        if {[$inst getGroup] eq "NULL"} {
            $strip_group addInst $inst
            incr joined
        }
    }
}
puts "probe input buffers joined to the strip: $joined"

# Probe channel before and after legalization
set report [open $::env(REPORTS_DIR)/probe_channel.txt a]
channel_hold_cells $report
channel_bins $report "after the tree's hold repair, before its legalization" 4.2 15

detailed_placement
check_placement -verbose
global_connect

channel_moves $report $::placed_locations 5
close $report

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
