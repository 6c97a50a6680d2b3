# ===========================================================================
# netlist_db.tcl  Database of a synthesized netlist, for equivalence
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST_IN)
link_design $::env(DESIGN)
write_db $::env(DB_OUT)
