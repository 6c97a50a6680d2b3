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

# The builder lets an SRAM clock pin lead the registers by up to its skew
# bound, and routing adds some 60 ps to the lead. A pin that leads the
# registers' mean by over 0.15 ns at the slow corner gets buffers in front
# of it, one at a time.
set sinks     [clock_sinks clk]
set registers {}
foreach {kind pin} $sinks {
  if {$kind eq "register"} {
    lappend registers [late_arrival $pin func_slow]
  }
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
foreach {kind pin} $sinks {
  if {$kind ne "sram"} {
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

set delay_cells 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr delay_cells
  }
}
puts "cells: [llength [$block getInsts]], delay cells: $delay_cells"

write_db $::env(DB_OUT)
