# ===========================================================================
# write_sdf.tcl  Slow-corner cell delays of the verifier netlist
# ===========================================================================

# The asynchronous clears carry the reset in these runs, and their arcs
# are left out of delay calculation by default
set sta_preset_clear_arcs_enabled 1

read_liberty $::env(LIBERTY)
read_verilog $::env(NETLIST)
link_design verifier_unit
read_sdc $::env(SDC)

# The gated clock is ideal like clk. Its gate drives every flop of the unit
# without a tree, so its own delay is set to zero.
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
  set name [get_full_name $gate]
  set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0.0
}

# No parasitics are read, so each delay is that of a cell at its pin loads
report_checks -path_delay min_max -digits 3 > $::env(REPORTS)/checks.rpt
write_sdf -no_timestamp -digits 4 $::env(SDF)
