# ===========================================================================
# eqcheck_netlist.tcl  Placed netlist without its scan outputs
# ===========================================================================
# The RTL ties scan_out low and the layout drives it from the chains, so
# the ports come off this copy, and their nets stay as inner wires.

read_db $::env(DB_IN)

foreach port [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}

write_verilog $::env(NETLIST)
