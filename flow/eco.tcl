# ===========================================================================
# eco.tcl  ECO A and ECO B on the routed base database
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
# ECO A: unmarked sums skip the neighbours of marked chips
# ---------------------------------------------------------------------------
# Per lane, chip_km1 takes chip k's marked flag at each window shift, and
# the unmarked enables of both samples lose the samples next to a marked
# chip. The shift net is the select of chip k's load mux.
set lanes 0
foreach k0 [$block getInsts] {
  set name [$k0 getName]
  if {![regexp {^(.*u_lane\.)chip_k0\\\[1\\\]\$_DFFE_PP_$} $name -> prefix]} {
    continue
  }
  incr lanes
  set k1   [instance "${prefix}chip_k1\\\[1\\\]\$_DFFE_PP_"]
  set k2   [instance "${prefix}chip_k2\\\[1\\\]\$_DFFE_PP_"]
  set odd  [instance "${prefix}odd_advance\$_DFF_P_"]
  set add0 [instance "${prefix}add_unmarked\\\[0\\\]\$_DFF_PN0_"]
  set add1 [instance "${prefix}add_unmarked\\\[1\\\]\$_DFF_PN0_"]

  set k0_marked [pin_net $k0 Q]
  set k1_marked [pin_net $k1 Q]
  set k2_marked [pin_net $k2 Q]
  set odd_net   [pin_net $odd Q]

  # chip k's D pin is shift ? k1 : k0, as inv(a22oi(shift & k1, k0 &
  # !shift)) or as a21o(shift & k1, nor2b(shift, k0)). Synthesis and repair
  # order the pins freely, so the shift is the net paired with k1.
  set load  [driver [pin_net $k0 D]]
  set shift ""
  switch -regexp -- [[$load getMaster] getName] {
    {^sg13g2_inv_1$} {
      set mux [driver [pin_net $load A]]
      if {[[$mux getMaster] getName] eq "sg13g2_a22oi_1"} {
        foreach {pin partner others} {A1 A2 {B1 B2} A2 A1 {B1 B2} B1 B2 {A1 A2} B2 B1 {A1 A2}} {
          if {[pin_net $mux $pin] eq $k1_marked && $k0_marked in [lmap other $others {pin_net $mux $other}]} {
            set shift [pin_net $mux $partner]
          }
        }
      }
    }
    {^sg13g2_a21o_1$} {
      set hold [driver [pin_net $load B1]]
      foreach {pin partner} {A1 A2 A2 A1} {
        if {[pin_net $load $pin] eq $k1_marked && [[$hold getMaster] getName] eq "sg13g2_nor2b_1"
            && [pin_net $hold B_N] eq $k0_marked && [pin_net $hold A] eq [pin_net $load $partner]} {
          set shift [pin_net $load $partner]
        }
      }
    }
  }
  if {$shift eq ""} {
    error "chip k's load mux of $prefix is not as expected"
  }
  touch $shift

  # Register of chip k-1, on the nearest leaf and scan enable with room of
  # the lane's flops on chip k's gated clock
  set neighbours [same_clock_flops $k0 $prefix]
  set clock  [spare_net $k0 CLK $neighbours]
  set enable [spare_net $k0 SCE $neighbours]
  set km1_net  [new_net "${prefix}chip_km1"]
  set km1_next [new_net "${prefix}eco_km1_next"]
  set tie_net  [new_net "${prefix}eco_km1_tie_hi"]
  new_cell sg13g2_tiehi "${prefix}eco_km1_tie" $k0 [list L_HI $tie_net]
  new_cell sg13g2_mux2_1 "${prefix}eco_km1_load" $k0 \
    [list A0 $km1_net A1 $k0_marked S $shift X $km1_next]
  set km1 [new_cell sg13g2_sdfrbpq_1 "${prefix}chip_km1\$_DFFE_PP_" $k0 \
    [list D $km1_next CLK $clock RESET_B $tie_net SCE $enable Q $km1_net]]
  join_chain $km1 $k0

  # Neighbours of each sample's chip
  set near_even [new_net "${prefix}near_even"]
  set near_late [new_net "${prefix}near_late"]
  set near_odd  [new_net "${prefix}near_odd"]
  new_cell sg13g2_or2_1 "${prefix}eco_near_even" $add0 [list A $km1_net B $k1_marked X $near_even]
  new_cell sg13g2_or2_1 "${prefix}eco_near_late" $add1 [list A $k0_marked B $k2_marked X $near_late]
  new_cell sg13g2_mux2_1 "${prefix}eco_near_odd" $add1 \
    [list A0 $near_even A1 $near_late S $odd_net X $near_odd]

  # Enables, the old function and no marked neighbour
  foreach add [list $add0 $add1] near [list $near_even $near_odd] index {0 1} {
    set old [cut_d $add]
    set next [new_net "${prefix}eco_add_unmarked_${index}_d"]
    new_cell sg13g2_nor2b_1 "${prefix}eco_add_unmarked_$index" $add \
      [list A $near B_N $old Y $next]
    [$add findITerm D] connect $next
  }
}
if {$lanes == 0} {
  error "no lane found"
}
puts "eco: ECO A in $lanes lanes"

# ---------------------------------------------------------------------------
# ECO B: capture overrun flag, its enable, and revision 0x02
# ---------------------------------------------------------------------------
set status1 [instance {u_regs.irq_status\[1\]$_DFF_PN0_}]
set enable1 [instance {u_regs.irq_enable\[1\]$_DFFE_PN0P_}]
set irq     [instance {u_regs.irq$_DFF_PN0_}]
set hold2   [instance {u_apb_bridge.hold_rdata\[2\]$_DFFE_PP_}]
set hold8   [instance {u_apb_bridge.hold_rdata\[8\]$_DFFE_PP_}]
set hold9   [instance {u_apb_bridge.hold_rdata\[9\]$_DFFE_PP_}]

set word {}
foreach bit {0 1 2 3} {
  lappend word [q_of "u_regs.active_word\\\[$bit\\\]\$_DFFE_PP_"]
}
lassign $word word0 word1 word2 word3
set wdata0          [q_of {u_regs.active_wdata\[0\]$_DFFE_PP_}]
set wdata2          [q_of {u_regs.active_wdata\[2\]$_DFFE_PP_}]
set active          [q_of {u_regs.active$_DFF_PN0_}]
set active_register [q_of {u_regs.active_register$_DFF_PN0_}]
set active_write    [q_of {u_regs.active_write$_DFFE_PP_}]
set active_legendre [q_of {u_regs.active_legendre$_DFF_PN0_}]
set legendre_wait   [q_of {u_regs.legendre_wait$_DFFE_PN0P_}]
set busy            [q_of {u_apb_bridge.busy$_DFFE_PN0P_}]
set held            [q_of {u_control.held$_DFFE_PN0P_}]
set state {}
foreach bit {0 1 2} {
  lappend state [q_of "u_control.state\\\[$bit\\\]\$_DFFE_PN0P_"]
}

# Word decodes, register_write and the processing lock

set word_id       [gate sg13g2_nor4_1 word_id $status1 [list A $word0 B $word1 C $word2 D $word3]]
set word_high_zero [gate sg13g2_nor2_1 word_high_zero $status1 [list A $word3 B $word2]]
set word_ctrl_low [gate sg13g2_nor2b_1 word_ctrl_low $status1 [list A $word1 B_N $word0]]
set word_ctrl     [gate sg13g2_and2_1 word_ctrl $status1 [list A $word_high_zero B $word_ctrl_low]]
set word_status   [gate sg13g2_and3_1 word_status $status1 [list A $word_high_zero B $word1 C $word0]]
set word_low_zero [gate sg13g2_nor3_1 word_low_zero $enable1 [list A $word3 B $word1 C $word0]]
set word_enable   [gate sg13g2_and2_1 word_enable $enable1 [list A $word_low_zero B $word2]]
set register_write [gate sg13g2_and2_1 register_write $status1 [list A $active_register B $active_write]]
set processing    [gate sg13g2_or3_1 processing $hold2 [list A [lindex $state 0] B [lindex $state 1] C [lindex $state 2]]]

# IRQ_STATUS[2]: set by a capture request while held, cleared by writing 1
set overrun [gate sg13g2_and4_1 capture_overrun $status1 [list A $register_write B $word_ctrl C $wdata0 D $held]]
set keep    [gate sg13g2_nand3_1 overrun_keep $status1 [list A $register_write B $word_status C $wdata2]]
set status2_net  [new_net {u_regs.irq_status\[2\]}]
set status2_next [new_net eco_irq_status_2_d]
new_cell sg13g2_a21o_1 eco_irq_status_2_next $status1 [list A1 $status2_net A2 $keep B1 $overrun X $status2_next]

# IRQ_ENABLE[2]
set enable2_net  [new_net {u_regs.irq_enable\[2\]}]
set enable2_next [new_net eco_irq_enable_2_d]
set enable_write [gate sg13g2_and2_1 enable_write $enable1 [list A $register_write B $word_enable]]
new_cell sg13g2_mux2_1 eco_irq_enable_2_next $enable1 [list A0 $enable2_net A1 $wdata2 S $enable_write X $enable2_next]

set core_clock_flops {}
foreach inst [list $status1 $enable1 $irq] {
  lappend core_clock_flops $inst
}
foreach pin [[pin_net $status1 CLK] getITerms] {
  if {[[$pin getMTerm] getName] eq "CLK"} {
    lappend core_clock_flops [$pin getInst]
  }
}

# Any leaf of the ungated clk may take the two registers, so that the
# nearest one with room is found even when the leaves of the registers
# beside them are full
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]
      && [regexp {^clknet_leaf_[0-9]+_clk$} [[pin_net $inst CLK] getName]]} {
    lappend core_clock_flops $inst
  }
}
foreach {flop_name next net anchor reset_from} [list \
    {u_regs.irq_status\[2\]$_DFF_PN0_}   $status2_next $status2_net $status1 $status1 \
    {u_regs.irq_enable\[2\]$_DFFE_PN0P_} $enable2_next $enable2_net $enable1 $enable1] {
  set clock  [spare_net $anchor CLK [concat $core_clock_flops [list $hold2 $hold8 $hold9]]]
  set scan   [spare_net $anchor SCE [concat $core_clock_flops [list $hold2 $hold8 $hold9]]]
  set reset  [spare_net $anchor RESET_B [list $status1 $enable1 $irq]]
  set flop [new_cell sg13g2_sdfrbpq_1 $flop_name $anchor \
    [list D $next CLK $clock RESET_B $reset SCE $scan Q $net]]
  join_chain $flop $anchor
}

# Interrupt
set old [cut_d $irq]
set irq_next [new_net eco_irq_d]
new_cell sg13g2_a21o_1 eco_irq_next $irq [list A1 $status2_net A2 $enable2_net B1 $old X $irq_next]
[$irq findITerm D] connect $irq_next

# Read data. A register read answers in the cycle that the bridge holds the
# response, when the bridge is busy, no Legendre read is pending and the
# request is not a Legendre read started in that cycle.
set legendre_go [gate sg13g2_nor2b_1 legendre_go $hold2 [list A $processing B_N $active_legendre]]
set no_legendre [gate sg13g2_nor2_1 no_legendre $hold2 [list A $legendre_wait B $legendre_go]]
set register_read [gate sg13g2_and4_1 register_read $hold2 [list A $busy B $active C $active_register D $no_legendre]]
set status_read [gate sg13g2_and2_1 status_read $hold2 [list A $word_status B $status2_net]]
set enable_read [gate sg13g2_and2_1 enable_read $hold2 [list A $word_enable B $enable2_net]]
set bit2_read   [gate sg13g2_or2_1 bit2_read $hold2 [list A $status_read B $enable_read]]
set bit2_take   [gate sg13g2_and2_1 bit2_take $hold2 [list A $register_read B $bit2_read]]
set id_take     [gate sg13g2_and2_1 id_take $hold8 [list A $register_read B $word_id]]

foreach {flop name master inputs} [list \
    $hold2 eco_hold_rdata_2 sg13g2_or2_1   {A %old B %bit2} \
    $hold8 eco_hold_rdata_8 sg13g2_nor2b_1 {A %id B_N %old} \
    $hold9 eco_hold_rdata_9 sg13g2_or2_1   {A %old B %id}] {
  set old [cut_d $flop]
  set next [new_net ${name}_d]
  set connections {}
  foreach {pin net} $inputs {
    lappend connections $pin [string map [list %old $old %bit2 $bit2_take %id $id_take] $net]
  }
  set output [expr {$master eq "sg13g2_nor2b_1" ? "Y" : "X"}]
  new_cell $master $name $flop [concat $connections [list $output $next]]
  [$flop findITerm D] connect $next
}
puts "eco: ECO B done, [llength $::added] cells added"

# ---------------------------------------------------------------------------
# ECO A: third guard chip in the code expander
# ---------------------------------------------------------------------------
# Replica chip 10,233 is written with its marker block. The zero-chip decode
# starts at word chip 26, and the marker requests run one block past the
# second guard chip's block when the third guard chip starts a block of its
# own. Each gate below is checked against the function it stands for, so a
# changed base netlist stops the script.

set expander u_code_expander
set word_chip {}
foreach bit {0 1 2 3 4} {
  lappend word_chip [q_of "$expander.word_chip\\\[$bit\\\]\$_DFFE_PP_"]
}

# Zero-chip decode: word chips 1 to 7 of word 319 become 2 to 7. The
# chip part of the decode is a21oi(!(word_chip[1] | word_chip[0]),
# !word_chip[2], !(word_chip[3] & word_chip[4])), which gives chip >= 25.
set low_zero [expect_gate "$expander._2512_" sg13g2_nor2 \
  [list [lindex $word_chip 0] [lindex $word_chip 1]]]
set zero_term [expect_gate "$expander._2515_" sg13g2_a21oi [list [pin_net $low_zero Y]]]
set high_term [expect_gate "$expander._2514_" sg13g2_nand2 \
  [list [lindex $word_chip 3] [lindex $word_chip 4]]]
set chip2_low [expect_gate "$expander._2513_" sg13g2_inv [list [lindex $word_chip 2]]]
if {[pin_net $zero_term B1] ne [pin_net $high_term Y] || [pin_net $zero_term A1] ne [pin_net $low_zero Y]
    || [pin_net $zero_term A2] ne [pin_net $chip2_low Y]} {
  error "the zero-chip decode is not as expected"
}
set chip1_low [new_net "$expander.eco_word_chip_1_n"]
new_cell sg13g2_inv_1 "$expander.eco_zero_chip" $zero_term [list A [lindex $word_chip 1] Y $chip1_low]
touch [pin_net $zero_term A1]
[$zero_term findITerm A1] disconnect
[$zero_term findITerm A1] connect $chip1_low

# Lane settings decode: phi mod 32 = 30 or phi = 10,228, taken at LOAD.
# The phi bits are the lane select's outputs, and the three match terms of
# bits 2 to 13 are those of the phi = 10,229 compare, whose fourth input is
# the term of bits 0 and 1.
set last_period [instance "$expander.last_period\$_DFFE_PP_"]
set phi {}
foreach name {_2599_ _2595_ _2611_ _2605_ _2616_} {
  lappend phi [pin_net [expect_gate "$expander.$name" sg13g2_nand3 {}] Y]
}
set low_bits [expect_gate "$expander._2600_" sg13g2_nand2b {}]
if {[pin_net $low_bits A_N] ne [lindex $phi 1] || [pin_net $low_bits B] ne [lindex $phi 0]} {
  error "the phi = 10,229 compare of bits 0 and 1 is not as expected"
}
set compare [expect_gate "$expander._2639_" sg13g2_or4 [list [pin_net $low_bits Y]]]
set terms {}
foreach pin {A B C D} {
  set net [pin_net $compare $pin]
  if {$net ne [pin_net $low_bits Y]} {
    lappend terms $net
  }
}
set match_low  [gate sg13g2_nor4_1 guard_match_10228 $last_period \
  [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] D [lindex $phi 1]]]
set ones_1_4   [gate sg13g2_and4_1 guard_phi_ones $last_period \
  [list A [lindex $phi 1] B [lindex $phi 2] C [lindex $phi 3] D [lindex $phi 4]]]
set either     [gate sg13g2_or2_1 guard_either $last_period [list A $match_low B $ones_1_4]]
set new_block  [gate sg13g2_nor2b_1 guard_new_block $last_period [list A [lindex $phi 0] B_N $either]]

# LOAD is the and3 of the phase decode that holds last_period
set load [pin_net [expect_gate "$expander._2651_" sg13g2_and3 {}] X]

set request_active [instance "$expander.request_active\$_DFFE_PN0P_"]
set mk_req         [instance "$expander.mk_req\$_DFF_PN0_"]
set expander_flops [gated_flops $expander]

set guard_block [load_register "$expander." guard_block $last_period $new_block $load $expander_flops]
set block_net [pin_net $guard_block Q]

# Final request: the second guard chip's block unless a third block follows,
# then the request after it. The old term is the nor3 of the compare's
# mismatch terms, active high, and its one load is an inverted input of the
# nand3b in request_active's next state.
set old_final   [pin_net [expect_gate "$expander._4810_" sg13g2_nor3 {}] Y]
set not_setup   [pin_net [expect_gate "$expander._2677_" sg13g2_or3 [list [q_of "$expander.phase\\\[0\\\]\$_DFFE_PN0P_"]]] X]
set final_use   [expect_gate "$expander._4811_" sg13g2_nand3b [list $old_final]]
set final_pin   [pin_on $final_use $old_final]
set active_net  [pin_net $request_active Q]
set mk_req_net  [pin_net $mk_req Q]

set pending_net [new_net "$expander.guard_pending"]
set ends_early  [gate sg13g2_nor2b_1 guard_ends_early $request_active [list A $block_net B_N $old_final]]
set final_new   [new_net "$expander.eco_final_request_y"]
new_cell sg13g2_a21o_1 "$expander.eco_final_request" $request_active \
  [list A1 $pending_net A2 $not_setup B1 $ends_early X $final_new]
touch $old_final
[$final_use findITerm $final_pin] disconnect
[$final_use findITerm $final_pin] connect $final_new

set pending_set  [gate sg13g2_and2_1 guard_pending_set $request_active [list A $old_final B $block_net]]
set pending_hold [gate sg13g2_mux2_1 guard_pending_hold $request_active \
  [list A0 $pending_net A1 $pending_set S $mk_req_net]]
set pending_next [gate sg13g2_and3_1 guard_pending_next $request_active \
  [list A $active_net B $not_setup C $pending_hold]]
set guard_pending [new_cell sg13g2_sdfrbpq_1 "$expander.guard_pending\$_DFF_PN0_" $request_active \
  [list D $pending_next CLK [spare_net $request_active CLK $expander_flops] \
        RESET_B [spare_net $request_active RESET_B [list $request_active $mk_req]] \
        SCE [spare_net $request_active SCE $expander_flops] Q $pending_net]]
join_chain $guard_pending $request_active
puts "eco: third guard chip in $expander, [llength $::added] cells added"

relieve_fanout
place_added
finish_eco eco
