# ===========================================================================
# eco_edit.tcl  Netlist edits, placement and routing of a functional ECO
# ===========================================================================
# Sourced by the ECO scripts after flow/scenes.tcl and the start of an
# incremental global route. New cells go into the run of filler cells
# nearest the cell they serve. Every net whose pins change loses its wires
# and is routed again.

set block [ord::get_db_block]
set db    [ord::get_db]

set ::added   {}
set ::touched {}

proc must {object what} {
  if {$object eq "NULL"} {
    error "no $what"
  }
  return $object
}

proc instance {name} {
  return [must [$::block findInst $name] "instance $name"]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc touch {net} {
  dict set ::touched $net 1
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# A new cell, placed later beside the instance given as its anchor
proc new_cell {master name anchor connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added [list $inst $anchor]
  return $inst
}

# Puts a gate between a flop's D pin and the net that drove it, and returns
# the old net for the gate's inputs
proc cut_d {flop} {
  set old [pin_net $flop D]
  [$flop findITerm D] disconnect
  touch $old
  return $old
}

proc count_loads {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] || [[$pin getMTerm] getSigType] eq "CLOCK"} {
      incr loads
    }
  }
  return $loads
}

# A net of the same kind (clock leaf, scan enable) near an anchor, with room
# for one more load under the fanout limit of 8
proc spare_net {anchor pin candidates} {
  set best ""
  set best_distance 1e12
  lassign [$anchor getLocation] ax ay
  foreach inst $candidates {
    set net [pin_net $inst $pin]
    if {[count_loads $net] >= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no $pin net with room near [$anchor getName]"
  }
  return $best
}

# Scan: the new flop follows an existing one in its chain
proc join_chain {flop after} {
  set q [pin_net $after Q]
  foreach pin [$q getITerms] {
    if {[[$pin getMTerm] getName] eq "SCD"} {
      set next [$pin getInst]
      $pin disconnect
      [$next findITerm SCD] connect [pin_net $flop Q]
      break
    }
  }
  [$flop findITerm SCD] connect $q
  touch $q
}

proc q_of {name} {
  return [pin_net [instance $name] Q]
}

# A gate with a new output net, named after the change it serves
proc gate {master name anchor inputs} {
  set out [new_net "eco_${name}_y"]
  set pin [expr {[string match {*nor*} $master] || [string match {*nand*} $master] ? "Y" : "X"}]
  new_cell $master "eco_$name" $anchor [concat $inputs [list $pin $out]]
  return $out
}

# A gate checked against the function it stands for, so that a changed
# netlist stops the script
proc expect_cell {name master pins} {
  set inst [instance $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName], expected $master"
  }
  foreach {pin net} $pins {
    if {[[pin_net $inst $pin] getName] ne $net} {
      error "$name/$pin is on [[pin_net $inst $pin] getName], expected $net"
    }
  }
  return $inst
}

# A flop's output, or a buffered copy of it, near an anchor and with room
# for one more load under the fanout limit of 8
proc copy_with_room {net anchor} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach pin [$current getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set out [pin_net $inst X]
        lappend copies $out
        lappend queue $out
      }
    }
  }
  set best ""
  set best_distance 1e12
  lassign [$anchor getLocation] ax ay
  foreach copy $copies {
    if {[count_loads $copy] >= 8} {
      continue
    }
    lassign [[driver $copy] getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }

  # Every copy is full: a new buffer beside the anchor takes over the load
  # of the root net nearest to it, and serves the new load too
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $ax) + abs($y - $ay)}] $pin]
    }
  }
  set moved [lindex [lsort -real -index 0 $loads] 0 1]
  set name "eco_copy_[llength $::added]"
  set copy [new_net "${name}_x"]
  new_cell sg13g2_buf_1 $name $anchor [list A $net X $copy]
  $moved disconnect
  $moved connect $copy
  puts "eco: [$net getName] full, [[$moved getInst] getName] moved to buffer $name"
  return $copy
}

proc source_near {flop_name anchor} {
  return [copy_with_room [q_of $flop_name] $anchor]
}

# A gate of a kind at any drive strength, with each given net on one of its
# inputs, since repair resizes gates and swaps like pins
proc expect_gate {name kind nets} {
  set inst [instance $name]
  set master [[$inst getMaster] getName]
  if {$kind ne "" && ![regexp "^${kind}_\[0-9\]+\$" $master]} {
    error "$name is $master, expected $kind"
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach net $nets {
    if {$net ni $inputs} {
      error "$name has no input on [$net getName]"
    }
  }
  return $inst
}

# The input pin of a gate on a net
proc pin_on {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
      return [[$iterm getMTerm] getName]
    }
  }
  error "[$inst getName] has no input on [$net getName]"
}

proc net_named {name} {
  return [must [$::block findNet $name] "net $name"]
}

# The scan flops of a unit on its gated clock, for a new register to join
# the nearest leaf with room. kw_request_reg runs on the free clk, so its
# flops are left out.
proc gated_flops {unit} {
  set flops {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match "$unit.*" $name] && ![string match "$unit.u_request.*" $name]
        && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# The RTL clock gate at the root of a flop's clock. The walk passes the
# tree's buffers and inverters, and the tree builder's copies of a gate
# (_copyN) count as the gate itself.
proc clock_root {flop} {
  set inst [driver [pin_net $flop CLK]]
  while {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    set inst [driver [pin_net $inst A]]
  }
  return [regsub {_copy[0-9]+$} [$inst getName] {}]
}

# The scan flops of a unit on the same gated clock as a given flop, for a
# new register to join the nearest leaf with room
proc same_clock_flops {flop unit} {
  set root [clock_root $flop]
  set flops {}
  foreach inst [$::block getInsts] {
    if {[string equal -length [string length $unit] $unit [$inst getName]]
        && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
        && [clock_root $inst] eq $root} {
      lappend flops $inst
    }
  }
  return $flops
}

# A register without reset that takes value while load is high, on a clock
# leaf and scan enable of the given flops with room, after the anchor in
# its scan chain
proc load_register {prefix name anchor value load flops} {
  set q    [new_net "${prefix}$name"]
  set next [new_net "${prefix}eco_${name}_d"]
  set tie  [new_net "${prefix}eco_${name}_tie_hi"]
  new_cell sg13g2_tiehi "${prefix}eco_${name}_tie" $anchor [list L_HI $tie]
  new_cell sg13g2_mux2_1 "${prefix}eco_${name}_load" $anchor [list A0 $q A1 $value S $load X $next]
  set flop [new_cell sg13g2_sdfrbpq_1 "${prefix}${name}\$_DFFE_PP_" $anchor \
    [list D $next CLK [spare_net $anchor CLK $flops] RESET_B $tie SCE [spare_net $anchor SCE $flops] Q $q]]
  join_chain $flop $anchor
  return $flop
}

# ---------------------------------------------------------------------------
# Placement in filler runs
# ---------------------------------------------------------------------------
# Each new cell takes the nearest run of abutting fillers that is wide
# enough, within a few rows of its anchor. The rest of the run is filled
# again at the end, so no other cell moves.
proc take_run {anchor width} {
  lassign [$anchor getLocation] ax ay
  set best {}
  set best_cost 1e12
  dict for {y list} $::fillers {
    set dy [expr {abs($y - $ay)}]
    if {$dy > 40000} {
      continue
    }
    set start 0
    while {$start < [llength $list]} {
      set begin [lindex $list $start 0]
      set end $begin
      set stop $start
      while {$stop < [llength $list] && [lindex $list $stop 0] == $end && $end - $begin < $width} {
        set end [lindex $list $stop 1]
        incr stop
      }
      if {$end - $begin >= $width} {
        set cost [expr {abs($begin - $ax) + $dy}]
        if {$cost < $best_cost} {
          set best [list $y $start $stop $begin]
          set best_cost $cost
        }
      }
      set start [expr {$stop > $start ? $stop : $start + 1}]
    }
  }
  if {$best eq {}} {
    error "no filler run of width $width near [$anchor getName]"
  }
  lassign $best y start stop begin
  set list [dict get $::fillers $y]
  foreach entry [lrange $list $start [expr {$stop - 1}]] {
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set ::fillers $y [lreplace $list $start [expr {$stop - 1}]]
  return [list $begin $y]
}

# A net that the change takes over the fanout limit of 8 hands the loads of
# the new cells to a buffer beside its driver, since a start cell's net
# may already carry eight
proc relieve_fanout {} {
  set added_insts [lmap entry $::added {lindex $entry 0}]
  foreach net [dict keys $::touched] {
    if {[count_loads $net] <= 8} {
      continue
    }
    set moved {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [$pin getInst] in $added_insts} {
        lappend moved $pin
      }
    }
    if {[llength $moved] == 0} {
      continue
    }

    # Where the new loads alone leave the net full, the old loads nearest
    # the driver go with them, scan inputs last
    set driver_inst [driver $net]
    lassign [$driver_inst getLocation] dx dy
    set old {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && $pin ni $moved} {
        lassign [[$pin getInst] getLocation] x y
        set scan [expr {[[$pin getMTerm] getName] eq "SCD"}]
        lappend old [list $scan [expr {abs($x - $dx) + abs($y - $dy)}] $pin]
      }
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $old]] {
      if {[count_loads $net] - [llength $moved] + 1 <= 8} {
        break
      }
      lappend moved [lindex $entry 2]
    }
    if {[count_loads $net] - [llength $moved] + 1 > 8 || [llength $moved] > 8} {
      error "[$net getName] stays over the fanout limit of 8"
    }
    set name "eco_fanout_[llength $::added]"
    set copy [new_net "${name}_x"]
    foreach pin $moved {
      $pin disconnect
      $pin connect $copy
    }
    new_cell sg13g2_buf_1 $name $driver_inst [list A $net X $copy]
    puts "eco: [$net getName] over the fanout limit, [llength $moved] loads moved to buffer $name"
  }
}

proc place_added {} {
  set ::rows {}
  foreach row [$::block getRows] {
    lassign [$row getOrigin] x y
    dict set ::rows $y $row
  }
  set ::fillers {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend ::fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
  }
  dict for {y list} $::fillers {
    dict set ::fillers $y [lsort -integer -index 0 $list]
  }

  foreach entry $::added {
    lassign $entry inst anchor
    lassign [take_run $anchor [[$inst getMaster] getWidth]] x y
    $inst setOrient [[dict get $::rows $y] getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose
}

# ---------------------------------------------------------------------------
# Routes, filler, checks and views
# ---------------------------------------------------------------------------
proc finish_eco {name} {
  puts "$name: [llength $::added] cells added, [dict size $::touched] nets routed again"
  route_again [dict keys $::touched] $::env(REPORTS)/${name}_route_drc.rpt

  filler_placement sg13g2_fill_*
  global_connect
  check_placement -verbose

  source flow/final_checks.tcl
  final_checks $name

  set final [write_views]
  read_spef $final.spef

  source flow/timing_report.tcl
  write_timing_report $::env(REPORTS)/${name}_timing.rpt
  puts "cells: [llength [$::block getInsts]]"
}
