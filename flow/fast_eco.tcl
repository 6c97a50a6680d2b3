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

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# Every change is made with cells of the spare clusters, so no cell is
# added, removed, moved or resized. A used spare's inputs leave its
# cluster's tie nets and its output drives the net of the change.
set ::used {}
set ::spare_inputs 0

proc spare {kind anchor} {
  set best ""
  set best_distance 1e18
  lassign [$anchor getLocation] ax ay
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_${kind}(_\[0-9\]+)?\$" $name] || [dict exists $::used $name]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $kind spare left"
  }
  dict set ::used [$best getName] 1
  puts [format "eco_d: %s for %s, %.1f um away" [$best getName] [$anchor getName] [expr {$best_distance / 1000.0}]]
  return $best
}

# Connects a spare's pins, each taken off its tie net
proc wire_spare {inst connections} {
  $inst setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      touch $old
    }
    $iterm connect $net
    touch $net
    incr ::spare_inputs
  }
}

# The spare tie net nearest an instance with room for one more input
proc tie_near {inst level} {
  set best ""
  set best_distance 1e18
  lassign [$inst getLocation] ax ay
  foreach net [$::block getNets] {
    if {![regexp "^spare_\[0-9\]+_${level}_\[0-9\]+\$" [$net getName]] || [count_loads $net] >= 8} {
      continue
    }
    lassign [[driver $net] getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $level tie net with room near [$inst getName]"
  }
  $best setDoNotTouch 0
  return $best
}

# Moves one input pin to another net
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# A cell that the change leaves without loads keeps its place, and its
# inputs go to tie nets, so that the nets it loaded keep their fanout
proc retire {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set level [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? "high" : "low"}]
    rewire $inst [[$iterm getMTerm] getName] [tie_near $inst $level]
  }
  lappend ::retired [$inst getName]
}
set ::retired {}

proc with_room {net} {
  if {[count_loads $net] >= 8} {
    error "[$net getName] has no room for another load under the fanout limit of 8"
  }
  return $net
}

# ---------------------------------------------------------------------------
# Sample pulse at the core reset's release
# ---------------------------------------------------------------------------
# valid_in and valid_before reset to one. Each moves to a spare flop with
# set, which takes its D, scan input, scan enable and clock leaf, and sets
# on the core reset that cleared the old flop. The old flop keeps its
# inputs but its clock, which goes to a tie net, and drives nothing.
# The register's name goes with its function to the spare, and the old
# flop takes a name of its own, so that the netlist's registers keep the
# names of the RTL's
set snapshot_flops {}
foreach name {valid_in valid_before} {
  set old [instance "u_snapshot.${name}\$_DFF_PN0_"]
  if {[[$old getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    error "[$old getName] is [[$old getMaster] getName]"
  }
  set flop [spare flop_set $old]
  set connections [list D [pin_net $old D] SCD [pin_net $old SCD] SCE [pin_net $old SCE] \
                        SET_B [pin_net $old RESET_B] CLK [pin_net $old CLK] Q [pin_net $old Q]]
  touch [pin_net $old Q]
  [$old findITerm Q] disconnect
  retire $old
  wire_spare $flop $connections

  set spare_name [$flop getName]
  $old rename "eco_d_old_$name"
  $flop rename "u_snapshot.${name}\$_DFF_PN1_"
  puts "eco_d: $spare_name renamed [$flop getName], the old flop [$old getName]"
  lappend snapshot_flops $flop
}
puts "eco_d: valid_in and valid_before set at reset on [join [lmap flop $snapshot_flops {$flop getName}] {, }]"

# ---------------------------------------------------------------------------
# Revision 0x04
# ---------------------------------------------------------------------------
# The ID word's term reaches bits 1, 2, 8 and 9 of the read data as one
# active-low net. Bits 8 and 9 lose it by a tie at its pin, and bit 10
# gains it in an a22oi that stands for the nand2 of one of its terms.
set id_term [expect_cell {u_apb_bridge._1210_} sg13g2_nand2_1 [list Y {u_apb_bridge._0232_}]]
set id_decode [pin_net $id_term A]
set id_qualifier [pin_net $id_term B]

set bit8 [expect_cell {u_apb_bridge._1463_} sg13g2_o21ai_1 [list B1 {u_apb_bridge._0232_}]]
set bit9 [expect_cell {u_apb_bridge._1489_} sg13g2_nand2_1 [list B {u_apb_bridge._0232_}]]
rewire $bit8 B1 [tie_near $bit8 high]
rewire $bit9 B [tie_near $bit9 high]

set bit10      [expect_cell {u_apb_bridge._1517_} sg13g2_nand3_1 [list C {u_apb_bridge._0538_}]]
set bit10_term [expect_cell {u_apb_bridge._1516_} sg13g2_nand2_1 [list Y {u_apb_bridge._0538_}]]
set gate [spare a22oi $bit10]
set out  [odb::dbNet_create $block eco_d_id_bit10]
set term_inputs [list [pin_net $bit10_term A] [pin_net $bit10_term B]]
rewire $bit10 C $out
retire $bit10_term
wire_spare $gate [list A1 [lindex $term_inputs 0] A2 [lindex $term_inputs 1] \
                       B1 [with_room $id_decode] B2 [with_room $id_qualifier] Y $out]
puts "eco_d: revision 0x04, ID bits 8 and 9 tied off and bit 10 through [$gate getName]"

# ---------------------------------------------------------------------------
# Routes, checks and views
# ---------------------------------------------------------------------------
puts "eco_d: [dict size $::used] spares used, $::spare_inputs spare pins connected, cells left without loads and tied: [join $::retired {, }]"
puts "eco_d: [dict size $::touched] nets routed again"
puts "eco_d: used cells [join [lmap flop $snapshot_flops {$flop getName}]] [$gate getName]"
route_again [dict keys $::touched] $::env(REPORTS)/eco_d_route_drc.rpt
global_connect

source flow/final_checks.tcl
final_checks eco_d

set final [write_views]
read_spef $final.spef

source flow/timing_report.tcl
write_timing_report $::env(REPORTS)/eco_d_timing.rpt
puts "cells: [llength [$block getInsts]]"
