# ===========================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ===========================================================================

source flow/open.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Flops by clock
# ---------------------------------------------------------------------------
# A flop's clock is the port reached from its clock pin back through clock
# gates and buffers
proc clock_port {iterm} {
  while {true} {
    set net [$iterm getNet]
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock reaches [[$iterm getInst] getName]"
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* { set iterm [$driver findITerm CLK] }
      sg13g2_buf_*   { set iterm [$driver findITerm A] }
      default        { error "clock of [[$iterm getInst] getName] passes [$driver getName]" }
    }
  }
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
  }
}
if {[dict size $flops] != 2} {
  error "flops on clocks other than clk and pclk: [dict keys $flops]"
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
# Flops are ordered along a Hilbert curve over the die, which keeps each
# step short and each chain in one area. The clk flops are then cut into
# chains 0 to 6 of equal length, and the pclk flops form chain 7.
proc hilbert {x y side} {
  set distance 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up    [expr {($y & $step) > 0}]
    incr distance [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

set die   [$block getDieArea]
set side  1024
set scale [expr {double($side) / max([$die dx], [$die dy])}]

proc along_curve {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {int(([$box xCenter] - [$::die xMin]) * $::scale)}]
    set y [expr {int(([$box yCenter] - [$::die yMin]) * $::scale)}]
    lappend keyed [list [hilbert $x $y $::side] $inst]
  }
  lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}

set clk_flops [along_curve [dict get $flops clk]]
set chains {}
set count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last  [expr {($chain + 1) * $count / 7 - 1}]
  lappend chains [lrange $clk_flops $first $last]
}
lappend chains [along_curve [dict get $flops pclk]]

# A chain must not end on the first stage of a synchronizer, where the
# tester would read a flop that can go metastable in capture. kw_sync,
# kw_reset_sync and kw_request_reg call that flop stage1.
proc first_stage {inst} {
  regexp {(^|\.)stage1(\$|$)} [$inst getName]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set flops_of [lindex $chains $chain]
  set end [expr {[llength $flops_of] - 1}]
  while {[first_stage [lindex $flops_of $end]]} {
    incr end -1
  }
  set moved [lrange $flops_of $end+1 end]
  set flops_of [concat [lrange $flops_of 0 $end-1] $moved [lindex $flops_of $end]]
  lset chains $chain $flops_of
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

# The RTL ties each scan output low through a buffer. The buffer goes, and
# the tie stays for its other loads.
proc free_port {port} {
  set net [$port getNet]
  $port disconnect
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [$net getBTermCount] == 0} {
    foreach pin [$net getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    odb::dbNet_destroy $net
  }
}

set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-5s %6s %10s  %s" chain clock flops wire_um "last flop"]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  set wire 0.0
  set previous ""
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $net
    if {$previous ne ""} {
      set wire [expr {$wire + abs([[$inst getBBox] xCenter] - [[$previous getBBox] xCenter]) \
                            + abs([[$inst getBBox] yCenter] - [[$previous getBBox] yCenter])}]
    }
    set net [output_net $inst]
    set previous $inst
  }

  free_port $scan_out
  $scan_out connect $net

  set clock [expr {$chain < 7 ? "clk" : "pclk"}]
  puts $report [format "%-6d %-5s %6d %10.0f  %s" $chain $clock [llength [lindex $chains $chain]] \
                  [expr {$wire / [$block getDbUnitsPerMicron]}] [$previous getName]]
}
close $report

write_db $::env(DB_OUT)
