# ===========================================================================
# fast_eco_sample_pulse.tcl  Set-at-reset sample flops from spares
# ===========================================================================

# No build runs this. On a routed speed grade whose valid_in and
# valid_before reset to zero, it is sourced after flow/spare_edit.tcl and
# ahead of the revision change of flow/fast_eco.tcl.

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
