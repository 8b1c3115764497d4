# ----------------------------------------------------------------------------
# cts_pre.tcl            Clock wire estimate and memory clock pins
# ----------------------------------------------------------------------------

# Clock wires are routed on M5 and above, and M5 has about 19 ohm per um
# against the platform's single estimate of 51. The tree is sized with M5.
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder puts the memories on a macro tree of their own, which
# clocks them well ahead of the registers that they feed. Their clock pins
# are taken off the net here and hung on the register tree after it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::memory_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "memory clock pins taken off the tree: [llength $::memory_clock_pins]"

# Probe channel after placement, and the placed locations, against which
# the moves of the tree stage's legalization are counted
source $::env(FLOW_LIB_DIR)/channel.tcl
set report [open $::env(REPORTS_DIR)/probe_channel.txt w]
channel_bins $report "after placement" 4.2 15
close $report
set ::placed_locations [channel_locations]
