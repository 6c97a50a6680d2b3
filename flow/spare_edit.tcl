# ===========================================================================
# spare_edit.tcl  Edits of a routed database with spare cells
# ===========================================================================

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
