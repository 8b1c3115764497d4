# ----------------------------------------------------------------------------
# cts_post.tcl           Memory clocks, loop tree, port budgets and repair
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB_DIR)/clock.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Probe pipeline tree (FELIS-PPE Specification, section 10.4)
# ----------------------------------------------------------------------------

# The count moves from P0 to P1 and from P1 to P2 without logic, so no stage
# may capture later than the stage before it: release 1.1's tree put P1 35
# ps after P0, which took about 1,100 hold buffers at the tree and 411 more
# at global route. P0 (not gated) and the count registers of P1 and P2
# (each behind its clock gate) get branches of one shape, each below a head
# and a trunk buffer of its own.
set_propagated_clock [all_clocks]
set probe_groups [dict create \
    p0 {u_probe_in.p0_*} \
    p1 {u_probe_in.p1_count*} \
    p2 {u_probe_in.p2_count*}]
set probe_gates [dict create \
    p1 u_probe_in.u_p1_gate.u_icg \
    p2 u_probe_in.u_p2_gate.u_icg]
set probe_feeds [probe_tree $block $probe_groups $probe_gates clk_core 4 BUFx12f_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Memories on the register tree
# ----------------------------------------------------------------------------

# Release 1.4's aim puts each memory's clock buffer within 60 um of its
# driver, pin to pin. Feeds are taken within 50 um of the clock pin and
# repeaters within 35 um, which leaves legalization about 10 um. A repeater
# is tried only where no near feed lands the memory within 10 ps of the mean.
# The select-group memories get only their buffer here, since the next step
# feeds them from a branch of P0's tree: a feed searched for them would be
# dropped again, and may not exist near them at all.
set select_memories [memories_from_group $block {u_probe_in.p0_set*} 12]
hang_memories $block $::memory_clock_pins BUFx12f_ASAP7_75t_L clk_core 50 10 35 $select_memories

# The select-group memories take their address from P0's set register and
# are clocked at P1's edge: their clock buffers hang on a branch buffer of
# their own below P0's root, beside P0's branch buffers. Their own buffer and
# 25 fF pin still put them about 22 ps after P0 at FF, which the address
# paths' hold buffers take.
memories_on_branch $block {u_probe_in.p0_set*} probe_p0 12 BUFx12f_ASAP7_75t_L

# P0 lands 5 ps before the mean of all registers, which keeps the probe
# inputs' hold and the port registers' skew near release 1.0's. P1 and P2
# follow, P1 16 ps before P0 and P2 12 ps before P1. A count pair's clock
# paths part at the feed, about 105 ps above the registers at FF, so the
# derates take 10 ps of the 34 ps of clock-to-output and inverter, and a lead
# of about 5 ps at FF leaves most P1 to P2 pairs inside the flow's 15 ps
# margin, where one of 14 ps leaves a few. The clock gate is slower at FF
# than P0's head buffer against the target set at SS, so P1's lead is the
# larger: 12 ps at SS gives P0 to P1 only about 8 ps at FF and some 200 hold
# buffers. The three groups hold 1,544 of the 3,622 registers and
# move the mean with them, so P0's target counts from the other registers:
# with P1 and P2 16 and 28 ps before it, P0 lies 5 ps before the mean of all
# where it lies 20 ps before that of the others.
set trunk_masters {BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set p0_pins [group_clock_pins $block [dict get $probe_groups p0]]
set p1_pins [group_clock_pins $block [dict get $probe_groups p1]]
set p2_pins [group_clock_pins $block [dict get $probe_groups p2]]
set probe_patterns [concat {*}[dict values $probe_groups]]
feed_trunk $block clkbuf_probe_p0_trunk $probe_feeds $trunk_masters $p0_pins \
    [list others_target clk_core $probe_patterns -20]
feed_trunk $block clkbuf_probe_p1_trunk $probe_feeds $trunk_masters $p1_pins [list pins_target $p0_pins -16]
feed_trunk $block clkbuf_probe_p2_trunk $probe_feeds $trunk_masters $p2_pins [list pins_target $p1_pins -12]

# A trunk's sizes lie up to 20 ps apart, so the roots of P1 and P2 are
# sized as well, each a few ps
set root_masters {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                  BUFx24_ASAP7_75t_L}
size_for_target $block clkbuf_probe_p1_root $root_masters $p1_pins [list pins_target $p0_pins -16]
size_for_target $block clkbuf_probe_p2_root $root_masters $p2_pins [list pins_target $p1_pins -12]

# Other port registers, at the end of long leaf wires on the east side, in
# the channels between the memories and at the chain ends, can come 40 to
# 55 ps after the mean at global route where the placement estimate has them
# within 20 ps. Leaves of port registers more than 10 ps late are fed by a
# bridge buffer from higher up the tree.
bridge_late_leaves $block clk_core 10 BUFx12f_ASAP7_75t_L

# The output registers sit behind the window's clock gates, and with the
# probe pipeline before the mean they lie up to 25 ps after it: their
# gates are fed from higher up the tree
bridge_late_gates $block clk_core 10 BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Accumulate loop (FELIS-PPE Specification, sections 7 and 10.4)
# ----------------------------------------------------------------------------

# The loop launches and captures at the energy registers, the compare copy
# and the window state, and the trigger registers capture its compare. Its
# registers hang below one trunk buffer, whatever tree the builder had put
# them on: the trunk drives the accumulate gate, whose root buffer drives a
# leaf for the energy registers, one for the compare copy and one for the
# gate's other registers, and a chain of three head buffers, whose leaf
# takes the window state and trigger registers, clocked every cycle. Gate,
# root and leaf (a BUFx16f with 48 registers) take about as long as three
# heads and a small leaf, and the search over their masters brings the
# state leaf within a few ps of the gated ones. The trunk lands the loop at
# the mean of the other registers: later would take the time of the paths
# out of the loop, earlier that of the paths into it, and the trigger
# registers are port registers. Of the feeds that land it within 5 ps, the
# one driven nearest the gate is taken, which keeps the trunk's wire short.
source $::env(PROJECT_DIR)/checks/clock_targets.tcl
loop_tree $block clk_core u_window.u_accumulate_gate.u_icg \
    [dict create energy $clock_target(loop_registers) compare $clock_target(loop_compare)] \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
    [concat $clock_target(loop_clear) $clock_target(loop_trigger)] 3 \
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
     BUFx12f_ASAP7_75t_L} \
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
    $trunk_masters 0 5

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
arrival_summary {u_probe_in.p0_* u_probe_in.p1_* u_probe_in.p2_* u_set_table.* u_gather.* u_pair.* u_mac.* u_window.* u_ctrl.* u_ahb_regs.* u_table_load.*}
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

# ----------------------------------------------------------------------------
# Memory clock buffers after legalization
# ----------------------------------------------------------------------------

# Release 1.4's aim, from pin centre to pin centre. The stage stops rather
# than write a database that misses it.
set memory_driver_limit 60.0
set memory_pin_limit    20.0
set units [$block getDbUnitsPerMicron]
set misses {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set buffer [expr {[$pin getNet] eq "NULL" ? "" : [net_driver [$pin getNet]]}]
    if {$buffer eq "" || [[[$buffer findITerm A] getNet] getFirstOutput] eq "NULL"} {
        lappend misses "[$inst getName] without a clock buffer and its driver"
        continue
    }
    lassign [pin_location [[[$buffer findITerm A] getNet] getFirstOutput]] driver_x driver_y
    lassign [pin_location [$buffer findITerm A]] input_x input_y
    lassign [pin_location [$buffer findITerm Y]] output_x output_y
    lassign [pin_location $pin] pin_x pin_y
    set to_driver [expr {(abs($driver_x - $input_x) + abs($driver_y - $input_y)) / double($units)}]
    set to_pin [expr {(abs($output_x - $pin_x) + abs($output_y - $pin_y)) / double($units)}]
    puts [format "memory %s: %s %.1f um from its driver, %.1f um from the clock pin" [$inst getName] \
        [$buffer getName] $to_driver $to_pin]
    if {$to_driver > $memory_driver_limit || $to_pin > $memory_pin_limit} {
        lappend misses [format "%s at %.1f and %.1f um" [$buffer getName] $to_driver $to_pin]
    }
}
if {[llength $misses]} {
    error [format "memory clock buffers beyond %.0f um of their drivers or %.0f um of their pins: %s" \
        $memory_driver_limit $memory_pin_limit [join $misses ", "]]
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
