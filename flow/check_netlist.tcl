# ===========================================================================
# check_netlist.tcl  Reads a hand-off's netlist with its constraints
# ===========================================================================

source [file join [file dirname [info script]] handoff_timing.tcl]

read_lef $::env(TECH_LEF)
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(DESIGN).v
link_design $::env(DESIGN)
read_spef $::env(DESIGN).spef

# Every line of the delivered SDC applies to the netlist, the exceptions
# inside the block included
lassign [read_delivered_sdc $::env(VIEW_SDC) apply] read skipped failures
foreach failure $failures {
  puts "read back: $::env(VIEW_SDC) $failure"
}

set ports [file join $::env(REPORTS) netlist_$::env(MODE)_$::env(CORNER).ports]
lassign [report_port_groups $ports [constrained_ports $read]] unconstrained untimed
if {[llength $unconstrained]} {
  puts "read back: unconstrained ports $unconstrained"
}

puts "read back: netlist $::env(MODE) $::env(CORNER), [llength $read] commands read,\
  [llength $failures] unread, [llength $unconstrained] ports unconstrained"
if {[llength $failures] || [llength $unconstrained]} {
  exit 1
}
