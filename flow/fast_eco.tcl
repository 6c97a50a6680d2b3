# ===========================================================================
# fast_eco.tcl  ECO D in metal on the routed speed grade
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/scenes.tcl

# The router follows every edit from here on
global_route -start_incremental

source flow/eco_edit.tcl
source flow/spare_edit.tcl

# ---------------------------------------------------------------------------
# Revision 0x04
# ---------------------------------------------------------------------------
# The ID word's term reaches bits 1, 2, 8 and 9 of the read data as one
# active-high net, on the B1 pin of an a21oi for bits 1 and 2 and for bit
# 8, and on the C1 pin of an a221oi for bit 9. Bits 8 and 9 lose it by a
# tie low at their pin. Bit 10 gains it in a spare mux2 that ORs it into
# the bit's read term, in front of the gate that loads the term.
set id_term [expect_gate {u_apb_bridge._1219_} sg13g2_nor3 {}]
set id_net [pin_net $id_term Y]

set bit8 [expect_gate {u_apb_bridge._1458_} sg13g2_a21oi [list $id_net]]
set bit9 [expect_gate {u_apb_bridge._1487_} sg13g2_a221oi [list $id_net]]
foreach bit [list $bit8 $bit9] {
  rewire $bit [pin_on $bit $id_net] [tie_near $bit low]
}

set bit10_terms [expect_gate {u_apb_bridge._1525_} sg13g2_nand4 {}]
set bit10_load  [expect_gate {u_apb_bridge._1527_} sg13g2_nor2b [list [pin_net $bit10_terms Y]]]
set bit10_next  [expect_gate {u_apb_bridge._1528_} sg13g2_a21o [list [pin_net $bit10_load Y]]]
if {[pin_net $bit10_next A1] ne [q_of {u_apb_bridge.hold_rdata\[10\]$_DFFE_PP_}]
    || [pin_on $bit10_load [pin_net $bit10_terms Y]] ne "B_N"} {
  error "bit 10's read logic is not as expected"
}
set gate [spare mux2 $bit10_load]
set out  [odb::dbNet_create $block eco_d_id_bit10]
set terms_net [pin_net $bit10_terms Y]
rewire $bit10_load B_N $out
wire_spare $gate [list A0 $terms_net A1 [tie_near $gate high] S [with_room $id_net] X $out]
puts "eco_d: revision 0x04, ID bits 8 and 9 tied off and bit 10 through [$gate getName]"

# ---------------------------------------------------------------------------
# Routes, checks and views
# ---------------------------------------------------------------------------
puts "eco_d: [dict size $::used] spares used, $::spare_inputs spare pins connected, cells left without loads and tied: [join $::retired {, }]"
puts "eco_d: [dict size $::touched] nets routed again"
puts "eco_d: used cells [$gate getName]"
route_again [dict keys $::touched] $::env(REPORTS)/eco_d_route_drc.rpt
global_connect

source flow/final_checks.tcl
final_checks eco_d

set final [write_views]
read_spef $final.spef

source flow/timing_report.tcl
write_timing_report $::env(REPORTS)/eco_d_timing.rpt
puts "cells: [llength [$block getInsts]]"
