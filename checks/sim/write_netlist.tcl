# ----------------------------------------------------------------------------
# write_netlist.tcl      Verilog netlist of a database for simulation
# ----------------------------------------------------------------------------

if {[catch {read_db $::env(SCAN_ODB)} message]} {
    puts "FAIL netlist: cannot read $::env(SCAN_ODB): $message"
    exit 1
}
write_verilog $::env(SCAN_NETLIST)
puts "netlist written to $::env(SCAN_NETLIST)"
