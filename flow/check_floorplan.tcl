# ===========================================================================
# check_floorplan.tcl  Placed block against the floorplan and scan plan
# ===========================================================================
# Run in OpenROAD on a placed or routed DEF. Prints a line for each check,
# and exits with 1 if any fails.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts [format "PASS  %s" $name]
  } else {
    puts [format "FAIL  %s: %d, such as %s" $name [llength $faults] [join [lrange $faults 0 4] ", "]]
    incr ::failures
  }
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [plain_name $inst] $inst
  }
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
# 46% of the core for macros and cells, with the tree and repairs of later
# stages still to come, and a 1.5:1 core. A grade on a fixed die gives its
# own upper bound in UTILIZATION_MOST.
set most 47
if {[info exists ::env(UTILIZATION_MOST)] && $::env(UTILIZATION_MOST) ne ""} {
  set most $::env(UTILIZATION_MOST)
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / $core_area}]
set aspect      [expr {double([$core dx]) / [$core dy]}]
set faults {}
if {$utilization < 43.0 || $utilization > $most} {
  lappend faults [format "utilization %.1f%% outside 43 to %s%%" $utilization $most]
}
if {abs($aspect - 1.5) > 0.015} {
  lappend faults [format "aspect %.3f" $aspect]
}
verdict [format "outline %.0f x %.0f um, utilization %.2f%%" [um [$core dx]] [um [$core dy]] $utilization] $faults

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Row A flipped (FS, which is MX) on the south core edge, Row B and the
# north band upright, all on the manufacturing grid and the site grid
set plan {
  {g_snapshot[0].u_sram_s.u_macro MX} {g_snapshot[1].u_sram_s.u_macro MX} {g_snapshot[2].u_sram_s.u_macro MX}
  {g_replica[0].u_sram_r.u_macro R0}  {g_replica[1].u_sram_r.u_macro R0}  {g_replica[2].u_sram_r.u_macro R0}
  {u_sram_va.u_macro R0} {u_sram_vb.u_macro R0} {u_sram_l.u_macro R0}
}
set site  [[lindex [$block getRows] 0] getSite]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set faults {}
foreach entry $plan {
  lassign $entry name orient
  if {![dict exists $macros $name]} {
    lappend faults "$name missing"
    continue
  }
  set inst [dict get $macros $name]
  set box  [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    lappend faults "$name [$inst getOrient] for $orient"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    lappend faults "$name off the site grid"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name off the manufacturing grid"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name not fixed"
  }
}
if {[dict exists $macros g_snapshot\[0\].u_sram_s.u_macro]} {
  foreach name {g_snapshot[0].u_sram_s.u_macro g_snapshot[1].u_sram_s.u_macro g_snapshot[2].u_sram_s.u_macro} {
    if {[[[dict get $macros $name] getBBox] yMin] != [$core yMin]} {
      lappend faults "$name off the south core edge"
    }
  }
}
verdict "macros in place, orientation and grid" $faults

# ---------------------------------------------------------------------------
# Halos and gaps
# ---------------------------------------------------------------------------
# A 40 um halo on every macro with no cell inside it, and 150 um between
# macros side by side
set halo [expr {round(40 * $dbu)}]
set faults {}
dict for {name inst} $macros {
  set keep [$inst getHalo]
  if {$keep eq "NULL" || [$keep xMin] < $halo || [$keep yMin] < $halo || [$keep xMax] < $halo || [$keep yMax] < $halo} {
    lappend faults "$name has no 40 um halo"
  }
}
set keep_outs {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend keep_outs [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      lappend faults "[plain_name $inst] in the halo of $name"
    }
  }
}
set min_gap [expr {round(150 * $dbu)}]
foreach first [dict keys $macros] {
  foreach second [dict keys $macros] {
    if {$first >= $second} {
      continue
    }
    set a [[dict get $macros $first] getBBox]
    set b [[dict get $macros $second] getBBox]
    set side_by_side [expr {[$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
    set gap [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    if {$side_by_side && $gap < $min_gap} {
      lappend faults [format "%s and %s %.1f um apart" $first $second [um $gap]]
    }
  }
}
verdict "halos kept free and macro gaps" $faults

# ---------------------------------------------------------------------------
# Arrival registers
# ---------------------------------------------------------------------------
# Each SRAM's read data register stands within 60 um of the macro's pin
# edge, which faces north in Row A and south everywhere else
set reach [expr {round(60 * $dbu)}]
set faults {}
dict for {name inst} $macros {
  set box  [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMin]}]
  set wrapper [string range $name 0 end-[string length .u_macro]]
  set found 0
  foreach register [$block getInsts] {
    if {[string first "$wrapper.rdata_arrival" [plain_name $register]] != 0} {
      continue
    }
    incr found
    set place [$register getBBox]
    set x [expr {([$place xMin] + [$place xMax]) / 2}]
    set y [expr {([$place yMin] + [$place yMax]) / 2}]
    set far [expr {max(abs($y - $edge), [$box xMin] - $x, $x - [$box xMax])}]
    if {$far > $reach} {
      lappend faults [format "%s %.0f um from its pin edge" [plain_name $register] [um $far]]
    }
  }
  if {$found == 0} {
    lappend faults "$name has no arrival register"
  }
}
verdict "arrival registers at the SRAM pin edges" $faults

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set edges {
  west  {smp_valid smp_i* smp_q*}
  north {msg_* clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}
  east  {res_* irq}
  south {scan_en test_mode scan_in* scan_out*}
}
proc edge_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set faults {}
set layer_faults {}
foreach port [$block getBTerms] {
  set name [plain_name $port]
  if {[$port getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend layer_faults "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set wanted ""
  dict for {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set edge [edge_of $box]
      if {$edge ne $wanted} {
        lappend faults "$name on the $edge edge for $wanted"
      }
      if {[[$box getTechLayer] getName] ni $signal_layers} {
        lappend layer_faults "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[llength [$port getBPins]] == 0} {
    lappend faults "$name not placed"
  }
}
verdict "pins on their edges" $faults

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Signal pins and wires on Metal1 to Metal5, supply pins on TopMetal1,
# nothing on TopMetal2, and no flow script routing above Metal5
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend layer_faults "[plain_name $net] on TopMetal2"
        break
      }
    }
  }
}

# Signal wires are read from the DEF's nets, a layer at each ROUTED or NEW
set file [open $::env(DEF_IN)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) (\S+)} $line -> word layer] && $layer ni $signal_layers} {
    lappend layer_faults "a signal wire on $layer"
  }
}
close $file
foreach script [glob flow/*.tcl] {
  set file [open $script]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*set_routing_layers} $line]} {
      continue
    }
    foreach {option kind top} [regexp -all -inline -- {-(signal|clock)\s+\S+-(\S+)} $line] {
      if {$top ni $signal_layers} {
        lappend layer_faults "$script routes $kind nets up to $top"
      }
    }
  }
  close $file
}
verdict "routing layers" $layer_faults

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Eight chains from scan_in[k] to scan_out[k], with only buffers and pairs
# of inverters between flops. Chains 0 to 6 hold the clk flops and chain 7 the pclk
# flops, with lengths within one of each other on clk. Every flop is a scan
# flop on one chain, and no chain ends on a synchronizer's first stage.
proc pass_kind {inst} {
  switch -regexp [[$inst getMaster] getName] {
    {^sg13g2_(buf|dlygate)} { return buffer }
    {^sg13g2_inv}           { return inverter }
    default                 { return "" }
  }
}

proc clock_port {iterm} {
  while {true} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    foreach port [$net getBTerms] {
      return [plain_name $port]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_slgcp_* { set iterm [$driver findITerm CLK] }
      sg13g2_buf_*   -
      sg13g2_inv_*   { set iterm [$driver findITerm A] }
      default        { return none }
    }
  }
}

# The scan inputs and the scan output port reached from a net through
# buffers and pairs of inverters, which repair may put on a chain
proc scan_loads {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach port [$net getBTerms] {
      if {!$inverted && [string match scan_out* [plain_name $port]]} {
        lappend found $port
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set kind [pass_kind $inst]
      if {!$inverted && [[$pin getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[$pin isInputSignal] && $kind eq "buffer"} {
        lappend queue [[$inst findITerm X] getNet] $inverted
      } elseif {[$pin isInputSignal] && $kind eq "inverter"} {
        lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# A scan flop whose clock pin a tie cell holds is a spare, off every chain
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set faults {}
set scan_flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && [tied_clock $inst]} {
    incr spare_flops
  } elseif {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[regexp {^sg13g2_(dfrbp|dlh|dll)} $master]} {
    lappend plain_flops [plain_name $inst]
  }
}
foreach name $plain_flops {
  lappend faults "$name is no scan flop"
}

set on_chain 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set wanted [expr {$chain < 7 ? "clk" : "pclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net    [$port getNet]
  set length 0
  set last   ""
  while {true} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      lappend faults "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : [plain_name $last]}]"
      break
    }
    set next [lindex $next 0]
    if {[string match *BTerm* $next]} {
      if {[plain_name $next] ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends at [plain_name $next]"
      }
      break
    }
    incr length
    if {[clock_port [$next findITerm CLK]] ne $wanted} {
      lappend faults "[plain_name $next] on chain $chain is not on $wanted"
    }
    if {$length > $scan_flops} {
      lappend faults "chain $chain loops"
      break
    }
    set last $next
    set net  [[$next findITerm Q] getNet]
  }
  if {$last ne "" && [regexp {(^|\.)stage1(\$|$)} [plain_name $last]]} {
    lappend faults "chain $chain ends on the synchronizer stage [plain_name $last]"
  }
  incr on_chain $length
  lappend lengths $length
}
if {$on_chain != $scan_flops} {
  lappend faults "[expr {$scan_flops - $on_chain}] scan flops on no chain"
}
set clk_lengths [lrange $lengths 0 6]
if {[llength $clk_lengths] == 7 && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  lappend faults "clk chains of $clk_lengths flops"
}
verdict "scan chains of [join $lengths /] flops[expr {$spare_flops ? ", $spare_flops spare flops off them" : ""}]" $faults

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
