# ===========================================================================
# clock_tree.tcl  Clock trees and timing repair in both modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
# Setup is repaired at the slow corner and hold at both, in functional and
# in shift mode, whose scan enable and chains have hold checks of their
# own. The stage therefore reads both views and both SDC files itself.
source flow/scenes.tcl

# Options that the layout tool adds to OpenROAD's commands come from the
# tools' own hook
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}
proc tool_options {command} {
  if {[info exists ::tool_options] && [dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Sign-off wants a buffer between every port that switches and the logic.
# The clock ports and those under case analysis are left out here.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Clock gate copies
# ---------------------------------------------------------------------------
# Every gate's clock pin counts as a sink of clk, so the time from a gate to
# its registers is skew. A gate with a tree of its own below it takes 0.6 to
# 1 ns there. Each gate is therefore copied until every copy drives at most
# eight registers within 150 um. A group wider than that is cut at its
# largest gap, so that a lone register far from the rest gets a copy of its
# own, and a larger group is halved.
set gate_fanout 8
set gate_span   [expr {150 * $dbu}]

proc split_by_place {pins} {
  set keyed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend keyed [list $x $y $pin]
  }
  set xs [lmap entry $keyed {lindex $entry 0}]
  set ys [lmap entry $keyed {lindex $entry 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$span_x >= $span_y ? 0 : 1}]
  set span   [expr {max($span_x, $span_y)}]
  set count  [llength $pins]
  if {$count <= $::gate_fanout && $span <= $::gate_span} {
    return [list $pins]
  }
  set sorted [lsort -integer -index $axis $keyed]
  if {$span > $::gate_span} {
    set cut    1
    set widest 0
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted $index-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut    $index
      }
    }
  } else {
    set groups [expr {($count + $::gate_fanout - 1) / $::gate_fanout}]
    set cut    [expr {round(double($count) * ($groups / 2) / $groups)}]
  }
  set first  [lmap entry [lrange $sorted 0 $cut-1] {lindex $entry 2}]
  set second [lmap entry [lrange $sorted $cut end] {lindex $entry 2}]
  concat [split_by_place $first] [split_by_place $second]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  }
}

# The first group stays on the gate itself. Each copy shares the gate's
# clock, enable and test enable, and stands at the middle of its group.
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set index 0
  foreach group [split_by_place $loads] {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach pin $group {
        $pin disconnect
        $pin connect $net
      }
      incr copies
    }
    set x 0
    set y 0
    foreach pin $group {
      lassign [$pin getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates], copies added: $copies"

detailed_placement

# ---------------------------------------------------------------------------
# SRAMs that lead their arrival registers
# ---------------------------------------------------------------------------
# Where SRAM_LEAD gives a window (least, aim and most, in ns), the clock
# pin of each 1024x64 SRAM must lead its own arrival registers by that
# much, so that the SRAM's read fits the period. The pins are taken off
# the clock before the tree is built, so that the builder neither balances
# them with the registers nor gives them a tree of their own. Once the tree
# stands, each pin gets a chain of its own from a root buffer at the clock
# port (below).
set lead_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set lead_srams  {}
if {[info exists ::env(SRAM_LEAD)]} {
  lassign $::env(SRAM_LEAD) lead_least lead_aim lead_most
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lead_master} {
      set clock_pin [$inst findITerm A_CLK]
      lappend lead_srams $inst [$clock_pin getNet]
      $clock_pin disconnect
    }
  }
  puts "SRAM lead: [expr {[llength $lead_srams] / 2}] clock pins of $lead_master taken off for the tree"
}

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Leaves of eight sinks at most, since IHP's fanout limit of 8 binds the
# clock too
clock_tree_synthesis -sink_clustering_size 8 {*}[tool_options clock_tree_synthesis]
report_cts -out_file $::env(REPORTS)/cts.rpt

# A clock of a few registers can be left without a tree, which sign-off
# fails, so such a port gets one buffer
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -of_objects $source]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_property $load is_register_clock]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name [get_name $clock]_root
        break
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Constraints on the tree
# ---------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# finds only once the tree stands and the clocks are propagated
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------
# Arrival of clk at every sink: registers, SRAM clock pins and clock
# gates, found from the port through buffers and gates
proc clock_sinks {port} {
  set sinks {}
  set queue [get_nets -of_objects [get_ports $port]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock]} {
        set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "sram" : "register"}]
        lappend sinks $kind $pin
        continue
      }
      set library_cell [get_lib_cells -of_objects $cell]
      if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
        if {![get_property $pin is_clock]} {
          continue
        }
        lappend sinks gate $pin
      }
      lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    }
  }
  return $sinks
}

proc late_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}

source flow/sram_lead.tcl

# Clock nets from a register's clock pin up to the port, through buffers,
# inverters and clock gates
proc clock_path_nets {pin} {
  set nets {}
  set net [get_nets -of_objects $pin]
  while {1} {
    lappend nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell  [get_cells -of_objects $driver]
    set input [get_pins -quiet -of_objects $cell -filter "direction==input&&is_clock==1"]
    if {[llength $input] != 1} {
      set input [get_pins -quiet -of_objects $cell -filter "direction==input"]
    }
    if {[llength $input] != 1} {
      error "clock path of [get_full_name $pin] passes [get_full_name $cell] with [llength $input] inputs"
    }
    set net [get_nets -of_objects $input]
  }
  lmap net $nets {get_full_name $net}
}

# The tree reaches the registers through some seven levels, in about
# 1.3 ns at the slow corner. Each SRAM gets a branch of its own instead,
# from a root buffer beside the clock port: a chain of large buffers along
# the way to its clock pin, one every CHAIN_STEP um, which reaches the
# farthest SRAM in about 1 ns. The first buffer of each chain stands a
# twentieth of the way out, so that the root and the six first buffers do
# not share one row beside the port. That alone leads the registers by 0.4
# to 0.6 ns, less the derates, so buffers go in front of the register
# tree's root, each delaying every register, the small SRAMs and the clock
# gates alike, until the least lead reaches the aim. Skew and port timing,
# which count from the registers' own arrivals, do not move. A lead then
# above the aim is cut by buffers in series at that SRAM's pin, as long as
# it stays at the aim or above.
set chain_step 1200.0
set chain_cell sg13g2_buf_16
set lead_report {}

proc place_cell {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc sram_leads {} {
  set leads {}
  foreach {sram net} $::lead_srams {
    lappend leads [sram_lead $sram [arrival_registers $sram]]
  }
  return $leads
}

if {[llength $lead_srams]} {
  # SRAM root beside the clock port
  set port_net   [lindex [clock_path_nets [lindex [arrival_registers [lindex $lead_srams 0]] 0]] end]
  set tree_loads [get_pins -of_objects [get_nets $port_net] -filter "direction==input"]
  set port       [lindex [[$block findNet $port_net] getBTerms] 0]
  set port_box   [[lindex [$port getBPins] 0] getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set root_x     [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y     [expr {min(([$port_box yMin] + [$port_box yMax]) / 2, [[$block getCoreArea] yMax] - 2 * $row_height)}]
  set root       [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] sram_clock_root]
  set root_net   [odb::dbNet_create $block sram_clock_branch]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [$block findNet $port_net]
  [$root findITerm X] connect $root_net
  place_cell $root $root_x $root_y

  # Chains to the SRAM pins
  foreach {sram old_net} $lead_srams {
    set name      [string map {\\ {}} [$sram getName]]
    set clock_pin [$sram findITerm A_CLK]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set length [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
    set steps  [expr {max(1, int(ceil($length / $chain_step)))}]
    set net    $root_net
    for {set step 0} {$step <= $steps} {incr step} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] "[sram_label $sram]_clock_buffer$step"]
      set next   [odb::dbNet_create $block "[sram_label $sram]_clock$step"]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $next
      set along  [expr {max($step, 0.05 * $steps) / double($steps)}]
      place_cell $buffer [expr {$root_x + ($pin_x - $root_x) * $along}] [expr {$root_y + ($pin_y - $root_y) * $along}]
      set net $next
    }
    $clock_pin connect $net
    dict set chain_length $name [list $length $steps]
  }
  estimate_parasitics -placement
  set chain_leads [sram_leads]

  # Delay in front of the register tree
  set root_delays 0
  set tree_net    $port_net
  while {[tcl::mathfunc::min {*}[sram_leads]] < $lead_aim && $root_delays < 8} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net $tree_net -load_pins $tree_loads \
      -buffer_name clock_tree_delay$root_delays -net_name clock_tree_delay_net$root_delays
    set tree_net [get_name [get_nets -of_objects [lindex $tree_loads 0]]]
    estimate_parasitics -placement
    incr root_delays
  }
  set tree_leads [sram_leads]

  # Series buffers at the SRAMs that lead by more
  foreach {sram old_net} $lead_srams chain_lead $chain_leads tree_lead $tree_leads {
    set name [string map {\\ {}} [$sram getName]]
    lassign [trim_sram_lead $sram $lead_aim -placement] lead series nets
    lassign [dict get $chain_length $name] length steps
    lappend lead_report [format "%-32s %4.0f um, %d chain buffers, lead %.3f ns, %.3f with %d root delays, %.3f with %d in series" \
                           $name $length [expr {$steps + 1}] $chain_lead $tree_lead $root_delays $lead $series]
  }
}
foreach line $lead_report {
  puts "SRAM lead: $line"
}

# The builder lets an SRAM clock pin lead the registers by up to its skew
# bound, and routing adds some 60 ps to the lead. A pin that leads the
# registers' mean by over 0.15 ns at the slow corner gets buffers in front
# of it, one at a time. SRAMs hung on a lead above are left as they are.
set sinks     [clock_sinks clk]
set registers {}
foreach {kind pin} $sinks {
  if {$kind eq "register"} {
    lappend registers [late_arrival $pin func_slow]
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set lead_names [lmap {sram net} $lead_srams {get_name [get_cells [$sram getName]]}]
foreach {kind pin} $sinks {
  if {$kind ne "sram" || [get_name [get_cells -of_objects $pin]] in $lead_names} {
    continue
  }
  for {set round 0} {$round < 4 && $mean - [late_arrival $pin func_slow] > 0.15} {incr round} {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name sram_clock -net_name sram_clock
    estimate_parasitics -placement
  }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The 256x32 and 512x32 views give their data outputs a true limit of
# 64 fF, which repair can meet. The 1024x64 view's limit of 6.4e-14 pF
# holds no load at all, so only its nets stay as placement left them.
foreach pin [get_pins -quiet *.u_macro/A_DOUT*] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    unset_dont_touch [get_nets -of_objects $pin]
  }
}

# The copies of the clock gates load the scan enable tree again
repair_design {*}[tool_options repair_design]

estimate_parasitics -placement
repair_timing -setup

# Hold is met with 0.1 ns in hand, which the SRAM inputs need at sign-off
repair_timing -hold -hold_margin 0.1

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement

source flow/timing_report.tcl
write_timing_report $::env(REPORTS)/cts_timing.rpt

set file [open $::env(REPORTS)/cts_clock.rpt w]
puts $file [format "%-6s %-10s %6s %10s %7s %9s %10s  %s" clock scene sinks insertion skew registers sram_lead earliest]
foreach port {clk pclk} {
  set sinks [clock_sinks $port]
  foreach scene {func_slow func_fast} {
    set arrivals  {}
    set registers {}
    set srams     {}
    foreach {kind pin} $sinks {
      set arrival [late_arrival $pin $scene]
      lappend arrivals [list $arrival [get_full_name $pin]]
      switch $kind {
        register { lappend registers $arrival }
        sram     { lappend srams $arrival }
      }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0]
    set latest   [lindex $arrivals end 0]
    set mean     [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set spread   [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
    set lead     [expr {[llength $srams] ? [format %.3f [expr {$mean - [tcl::mathfunc::min {*}$srams]}]] : "--"}]
    puts $file [format "%-6s %-10s %6d %10.3f %7.3f %9.3f %10s  %s" $port $scene [llength $arrivals] \
                  $latest [expr {$latest - [lindex $earliest 0]}] $spread $lead [lindex $earliest 1]]
  }
}
close $file

# Lead of each SRAM hung on its registers' branch, and the gating check
# of every clock gate, whose enable must settle before the gate's clock
# pin, which leads its registers by the leaf levels below it
if {[llength $lead_srams]} {
  set file [open $::env(REPORTS)/cts_sram_lead.rpt w]
  puts $file [format "# window %s to %s ns, aim %s ns, slow corner, setup derates" $lead_least $lead_most $lead_aim]
  foreach {sram net} $lead_srams {
    puts $file [format "%-36s %8.3f" [string map {\\ {}} [$sram getName]] [sram_lead $sram [arrival_registers $sram]]]
  }
  close $file
}

set file [open $::env(REPORTS)/cts_gating.rpt w]
set gating {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    set pin   [get_pins [$inst getName]/GATE]
    set slack [get_property $pin slack_max]
    set loads [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    lappend gating [list $slack [string map {\\ {}} [$inst getName]] [expr {$loads - 1}]]
  }
}
set gating [lsort -real -index 0 $gating]
puts $file [format "%-60s %6s %9s" "clock gate" loads "slack ns"]
foreach entry $gating {
  lassign $entry slack name loads
  puts $file [format "%-60s %6d %9.3f" $name $loads $slack]
}
close $file
puts [format "clock gates: %d timed, worst gating slack %.3f ns at %s" [llength $gating] \
        [lindex $gating 0 0] [lindex $gating 0 1]]

set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
}
puts "cells: [llength [$block getInsts]], delay cells: $delay_cells"

write_db $::env(DB_OUT)
