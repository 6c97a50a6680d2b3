# ===========================================================================
# eco_c.tcl  ECO C on the routed ECO revision
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/scenes.tcl

# The router follows every edit from here on
global_route -start_incremental

source flow/eco_edit.tcl

set lanes 6

# ---------------------------------------------------------------------------
# Sources with room
# ---------------------------------------------------------------------------
# The root of a net behind repair and hold buffers and inverter pairs, or
# NULL if an odd count of inverters stands between
proc net_root {net} {
  set inst [driver $net]
  set inverted 0
  while {[regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName] -> kind]} {
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set inst [driver [pin_net $inst A]]
  }
  return [expr {$inverted ? "NULL" : $inst}]
}


# The loads that a new register's nets carry with it, for the record
proc report_loads {flop} {
  set counts {}
  foreach pin {CLK SCE RESET_B D} {
    set net [pin_net $flop $pin]
    lappend counts "$pin [$net getName] [count_loads $net]"
  }
  puts "eco_c: loads of [$flop getName]: [join $counts {, }]"
}

# Six inputs chosen by a four-bit lane number, zero for lanes 6 to 15
proc lane_select {name inputs selects anchor} {
  lassign $inputs in0 in1 in2 in3 in4 in5
  lassign $selects s0 s1 s2 s3
  set m01 [gate sg13g2_mux2_1 ${name}_01 $anchor [list A0 $in0 A1 $in1 S $s0]]
  set m23 [gate sg13g2_mux2_1 ${name}_23 $anchor [list A0 $in2 A1 $in3 S $s0]]
  set m45 [gate sg13g2_mux2_1 ${name}_45 $anchor [list A0 $in4 A1 $in5 S $s0]]
  set m03 [gate sg13g2_mux2_1 ${name}_03 $anchor [list A0 $m01 A1 $m23 S $s1]]
  set m47 [gate sg13g2_nor2b_1 ${name}_47 $anchor [list A $s1 B_N $m45]]
  set m07 [gate sg13g2_mux2_1 ${name}_07 $anchor [list A0 $m03 A1 $m47 S $s2]]
  return [gate sg13g2_nor2b_1 $name $anchor [list A $s3 B_N $m07]]
}

# ---------------------------------------------------------------------------
# PRN[9] of each lane
# ---------------------------------------------------------------------------
# The register loads on the PRN word's gated clock, as bit 8 does, from a
# copy of active_wdata[9] that already feeds a bit 9 register of the lane.
set wdata9 {u_regs.active_wdata\[9\]$_DFFE_PP_}
set late_nets {}
set lane_flips {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "u_regs.g_lane\\\[$lane\\\]."
  set flip [instance "${prefix}flip\$_DFF_PN0_"]
  set word_flops [list $flip]
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend word_flops [instance "${prefix}prn\\\[$bit\\\]\$_DFF_PN0_"]
  }

  set bit9_flops {}
  foreach field {phi period weil} {
    set inst [instance "${prefix}${field}\\\[9\\\]\$_DFF_PN0_"]
    set root [net_root [pin_net $inst D]]
    if {$root eq "NULL" || [string first $wdata9 [$root getName]] != 0} {
      error "[$inst getName] does not load active_wdata\[9\]"
    }
    lappend bit9_flops $inst
  }

  set late_net [new_net "${prefix}late_flip"]
  set flop [new_cell sg13g2_sdfrbpq_1 "${prefix}late_flip\$_DFF_PN0_" $flip \
    [list D [spare_net $flip D $bit9_flops] CLK [spare_net $flip CLK $word_flops] \
          RESET_B [spare_net $flip RESET_B $word_flops] SCE [spare_net $flip SCE $word_flops] Q $late_net]]
  join_chain $flop $flip
  report_loads $flop
  lappend late_nets $late_net
  lappend lane_flips $flip
}
if {[$block findInst "u_regs.g_lane\\\[$lanes\\\].flip\$_DFF_PN0_"] ne "NULL"} {
  error "more than $lanes lanes"
}
puts "eco_c: PRN\[9\] in $lanes lanes, [llength $::added] cells added"

# ---------------------------------------------------------------------------
# Code expander: bit 9 of the lane taken at LOAD, and period m + 2
# ---------------------------------------------------------------------------
# chip_value inverts by flip & period_step[1]. The flip register's one load
# outside its own hold mux and the scan chain is the nand2 of that term, so
# feeding it flip ^ (late_flip & period_step[0]) inverts period m + 2 by
# bit 8 xor bit 9 and leaves period m + 1 to bit 8.
set expander u_code_expander
set flip     [instance "$expander.flip\$_DFFE_PP_"]
set flip_net [pin_net $flip Q]
set step1    [q_of "$expander.period_step\\\[1\\\]\$_DFFE_PP_"]
set term     [expect_gate "$expander._4220_" sg13g2_nand2 [list $step1 $flip_net]]
set flip_pin [pin_on $term $flip_net]
expect_gate "$expander._4792_" sg13g2_a22oi [list $flip_net]
foreach pin [$flip_net getITerms] {
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {[$pin isInputSignal] && ![regexp {/SCD$|_4220_/[AB]$|_4792_/B1$} $name]} {
    error "flip has an unexpected load $name"
  }
}

# LOAD, as ECO A found it: the and3 of the phase decode that holds
# last_period
set load [pin_net [expect_gate "$expander._2651_" sg13g2_and3 {}] X]

set lane_bits {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend lane_bits [source_near "$expander.lane\\\[$bit\\\]\$_DFFE_PN0P_" $flip]
}
set selected [lane_select exp_late_flip $late_nets $lane_bits $flip]

# The register joins the nearest leaf of the code expander's gated clock
# with room for one more sink
set expander_flops [gated_flops $expander]
set late [load_register "$expander." late_flip $flip $selected $load $expander_flops]
set late_net [pin_net $late Q]
report_loads $late

set step0     [source_near "$expander.period_step\\\[0\\\]\$_DFFE_PP_" $term]
set late_step [gate sg13g2_and2_1 late_step $term [list A $late_net B $step0]]
set flip_by_period [gate sg13g2_xor2_1 flip_by_period $term [list A $flip_net B $late_step]]
touch $flip_net
[$term findITerm $flip_pin] disconnect
[$term findITerm $flip_pin] connect $flip_by_period
puts "eco_c: period m + 2 in $expander, [llength $::added] cells added"

# ---------------------------------------------------------------------------
# Read-back of PRN[9], and revision 0x03
# ---------------------------------------------------------------------------
# A setting read answers in the cycle that the bridge holds the response,
# as a register read does (ECO B), when no register is read. Bit 9 of every
# other setting word stays with the old data path.
set hold8 [instance {u_apb_bridge.hold_rdata\[8\]$_DFFE_PP_}]
set hold9 [instance {u_apb_bridge.hold_rdata\[9\]$_DFFE_PP_}]

set word {}
for {set bit 0} {$bit < 7} {incr bit} {
  lappend word [source_near "u_regs.active_word\\\[$bit\\\]\$_DFFE_PP_" $hold9]
}
set busy            [source_near {u_apb_bridge.busy$_DFFE_PN0P_} $hold9]
set active          [source_near {u_regs.active$_DFF_PN0_} $hold9]
set active_setting  [source_near {u_regs.active_setting$_DFF_PN0_} $hold9]
set active_register [source_near {u_regs.active_register$_DFF_PN0_} $hold9]
set no_legendre     [net_named eco_no_legendre_y]

set read_select  [lane_select prn_late_read $late_nets [lrange $word 3 6] $hold9]
set setting_read [gate sg13g2_and4_1 setting_read $hold9 \
  [list A $busy B $active C $active_setting D $no_legendre]]
set prn_low      [gate sg13g2_nor2_1 prn_word_low $hold9 [list A $active_register B [lindex $word 0]]]
set prn_read     [gate sg13g2_and4_1 prn_read $hold9 \
  [list A $setting_read B $prn_low C [lindex $word 1] D [lindex $word 2]]]
set late_take    [gate sg13g2_and2_1 late_flip_take $hold9 [list A $prn_read B $read_select]]

set old9 [cut_d $hold9]
if {[$old9 getName] ne "eco_hold_rdata_9_d"} {
  error "hold_rdata\[9\] is fed by [$old9 getName], expected ECO B's eco_hold_rdata_9_d"
}
set next9 [new_net eco_late_hold_rdata_9_d]
new_cell sg13g2_or2_1 eco_late_hold_rdata_9 $hold9 [list A $old9 B $late_take X $next9]
[$hold9 findITerm D] connect $next9

# ID[8] reads its base value again, 0x03 with ECO B's bit 9: the gate that
# ECO B put before hold_rdata[8] goes, and the flop takes its old input
set id_gate [expect_cell eco_hold_rdata_8 sg13g2_nor2b_1 [list A eco_id_take_y Y eco_hold_rdata_8_d]]
set old8 [pin_net $id_gate B_N]
touch $old8
touch [pin_net $id_gate A]
[$hold8 findITerm D] disconnect
set dead [pin_net $id_gate Y]
odb::dbInst_destroy $id_gate
odb::dbNet_destroy $dead
[$hold8 findITerm D] connect $old8
puts "eco_c: read-back and revision 0x03, [llength $::added] cells added, 1 removed"

relieve_fanout
place_added
finish_eco eco_c
