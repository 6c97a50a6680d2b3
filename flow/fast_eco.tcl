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
# active-low net, on the B1 pin of an o21ai for bits 1 and 2, for bit 8
# and for bit 9. Bits 8 and 9 lose it by a tie at their pin, and bit 10
# gains it in an a22oi that stands for the nand2 of one of its terms.
set id_term [expect_gate {u_apb_bridge._1177_} sg13g2_nand2 {}]
set id_net [pin_net $id_term Y]
set id_decode [pin_net $id_term A]
set id_qualifier [pin_net $id_term B]

foreach name {{u_apb_bridge._1438_} {u_apb_bridge._1464_}} {
  set bit [expect_gate $name sg13g2_o21ai [list $id_net]]
  rewire $bit [pin_on $bit $id_net] [tie_near $bit high]
}

set bit10_term [expect_gate {u_apb_bridge._1492_} sg13g2_nand2 {}]
set bit10      [expect_gate {u_apb_bridge._1493_} sg13g2_nand3 [list [pin_net $bit10_term Y]]]
set bit10_pin  [pin_on $bit10 [pin_net $bit10_term Y]]
set gate [spare a22oi $bit10]
set out  [odb::dbNet_create $block eco_d_id_bit10]
set term_inputs [list [pin_net $bit10_term A] [pin_net $bit10_term B]]
rewire $bit10 $bit10_pin $out
retire $bit10_term
wire_spare $gate [list A1 [lindex $term_inputs 0] A2 [lindex $term_inputs 1] \
                       B1 [with_room $id_decode] B2 [with_room $id_qualifier] Y $out]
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
