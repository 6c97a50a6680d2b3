# ===========================================================================
# spares.tcl  Spare cell clusters placed in free space
# ===========================================================================

source flow/open.tcl
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Rows and free space
# ---------------------------------------------------------------------------
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

# Occupied spans of each row, kept sorted
set taken {}
foreach y $row_ys {
  dict set taken $y {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $taken $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {y spans} $taken {
  dict set taken $y [lsort -integer -index 0 $spans]
}

# Free gaps of a row, each with a gap of spare_gap_sites to its neighbours
set gap [expr {$spare_gap_sites * $site_width}]
proc gaps {y} {
  set result {}
  foreach span [dict get $::rows $y] {
    lassign $span left right
    set start $left
    foreach used [dict get $::taken $y] {
      lassign $used x0 x1
      if {$x1 <= $left || $x0 >= $right} {
        continue
      }
      if {$x0 - $::gap > $start} {
        lappend result [list $start [expr {$x0 - $::gap}]]
      }
      set start [expr {max($start, $x1 + $::gap)}]
    }
    if {$start < $right} {
      lappend result [list $start $right]
    }
  }
  return $result
}

# Nearest free place for a cell of the given width, centred near (tx, ty),
# in the spare region of that point, so that a cluster near a region's edge
# keeps every kind in its region
proc free_place {width tx ty} {
  set best {}
  set best_cost 1e18
  set core [$::block getCoreArea]
  set region [spare_region $tx $ty]
  foreach y $::row_ys {
    set dy [expr {abs($y + $::row_height / 2 - $ty)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach span [gaps $y] {
      lassign $span left right
      if {$right - $left < $width} {
        continue
      }
      set x [expr {$tx - $width / 2}]
      set x [expr {min(max($x, $left), $right - $width)}]
      set x [expr {$left + (($x - $left) / $::site_width) * $::site_width}]
      if {[spare_region [expr {$x + $width / 2}] [expr {$y + $::row_height / 2}]] ne $region} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  if {$best eq {}} {
    error "no free place for a cell near [expr {$tx / $::dbu}] [expr {$ty / $::dbu}] um"
  }
  lassign $best x y
  dict set ::taken $y [lsort -integer -index 0 [concat [dict get $::taken $y] [list [list $x [expr {$x + $width}]]]]]
  return $best
}

# ---------------------------------------------------------------------------
# Cluster
# ---------------------------------------------------------------------------
# The widest cells are placed first, each in the free gap nearest the
# cluster's centre
set shape {}
foreach {kind master count} $spare_mix {
  set width [[$db findMaster $master] getWidth]
  for {set i 0} {$i < $count} {incr i} {
    lappend shape [list $kind $master $width [expr {$count > 1 ? "_$i" : ""}]]
  }
}
set shape [lsort -integer -decreasing -index 2 $shape]

# ---------------------------------------------------------------------------
# Cells to serve
# ---------------------------------------------------------------------------
set served {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend served [list [$box xCenter] [$box yCenter] [$inst getName]]
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# Greedy cover on a 25 um grid: each new cluster goes where it reaches the
# most cells left without one, until every cell is within reach. Cells are
# counted at the centre of their grid square. A cluster's centre needs free
# rows around it, so that its cells stay close together.
set clusters {}
set step [expr {25 * $dbu}]
set placed_reach [expr {($spare_reach - $spare_cluster_margin) * $dbu}]
set dense_reach  [expr {($spare_dense_reach - $spare_cluster_margin) * $dbu}]

set free {}
foreach y $row_ys {
  set j [expr {($y + $row_height / 2) / $step}]
  foreach span [gaps $y] {
    lassign $span left right
    for {set i [expr {$left / $step}]} {$i <= $right / $step} {incr i} {
      set inside [expr {min($right, ($i + 1) * $step) - max($left, $i * $step)}]
      if {$inside > 0} {
        dict incr free [list $i $j] $inside
      }
    }
  }
}
set room [expr {$spare_room * $dbu}]
set centres {}
dict for {key length} $free {
  lassign $key i j
  set total 0
  for {set di -1} {$di <= 1} {incr di} {
    for {set dj -1} {$dj <= 1} {incr dj} {
      set near [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {[dict exists $free $near]} {
        incr total [dict get $free $near]
      }
    }
  }
  if {$total >= $room} {
    dict set centres $key 1
  }
}

proc distance_to_clusters {x y} {
  set best 1e18
  foreach cluster $::clusters {
    lassign $cluster cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $best} {
      set best $d
    }
  }
  return $best
}

proc cover {cells reach} {
  set squares {}
  foreach cell $cells {
    lassign $cell x y
    dict incr squares [list [expr {$x / $::step}] [expr {$y / $::step}]]
  }
  set radius [expr {($reach - $::step) / $::step}]

  while {true} {
    set open {}
    dict for {key count} $squares {
      lassign $key i j
      if {[distance_to_clusters [expr {$i * $::step + $::step / 2}] [expr {$j * $::step + $::step / 2}]] > $reach - $::step} {
        dict set open $key $count
      }
    }
    if {[dict size $open] == 0} {
      return
    }

    set reached {}
    dict for {key count} $open {
      lassign $key ci cj
      for {set di -$radius} {$di <= $radius} {incr di} {
        set rest [expr {$radius - abs($di)}]
        for {set dj -$rest} {$dj <= $rest} {incr dj} {
          dict incr reached [list [expr {$ci + $di}] [expr {$cj + $dj}]] $count
        }
      }
    }
    set best {}
    set best_count 0
    dict for {key count} $reached {
      if {$count > $best_count && [dict exists $::centres $key]} {
        set best $key
        set best_count $count
      }
    }
    if {$best eq {}} {
      error "[dict size $open] grid squares of cells have no free centre within reach"
    }
    lassign $best i j
    lappend ::clusters [list [expr {$i * $::step + $::step / 2}] [expr {$j * $::step + $::step / 2}]]
  }
}

cover $served $placed_reach
set base_clusters [llength $clusters]

foreach unit $spare_dense_units {
  set unit_cells {}
  foreach cell $served {
    if {[string match "$unit.*" [lindex $cell 2]]} {
      lappend unit_cells $cell
    }
  }
  if {$unit_cells eq {}} {
    error "no cells of $unit"
  }
  cover $unit_cells $dense_reach
}
set dense_clusters [expr {[llength $clusters] - $base_clusters}]

# A region of cells left without a cluster gets one at its cells' middle
source flow/spare_regions.tcl
spare_regions $block
set regions {}
foreach cell $served {
  dict lappend regions [spare_region {*}[lrange $cell 0 1]] $cell
}
foreach cluster $clusters {
  dict unset regions [spare_region {*}$cluster]
}
dict for {place cells} $regions {
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  lappend clusters [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
}
puts "spares: [llength $clusters] clusters, $base_clusters over every cell, $dense_clusters more for $spare_dense_units\
 and [dict size $regions] for regions without one"

# ---------------------------------------------------------------------------
# Cells and ties
# ---------------------------------------------------------------------------
# Each tie cell holds at most spare_tie_loads inputs, the fanout limit
proc input_pins {master} {
  set pins {}
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set low_inputs  0
set high_inputs 0
foreach cell $shape {
  foreach pin [input_pins [lindex $cell 1]] {
    if {$pin in $spare_high_pins} {
      incr high_inputs
    } else {
      incr low_inputs
    }
  }
}
set tie_width [[$db findMaster sg13g2_tielo] getWidth]
set ties {}
for {set i 0} {$i < ($low_inputs + $spare_tie_loads - 1) / $spare_tie_loads} {incr i} {
  lappend ties [list tie_low sg13g2_tielo $tie_width "_$i" L_LO low_$i]
}
for {set i 0} {$i < ($high_inputs + $spare_tie_loads - 1) / $spare_tie_loads} {incr i} {
  lappend ties [list tie_high sg13g2_tiehi $tie_width "_$i" L_HI high_$i]
}
puts "spares: [llength $shape] cells and [llength $ties] tie cells a cluster, for $low_inputs low and $high_inputs high inputs"

set number 0
set spare_area 0
set spread 0
set spare_cells 0
foreach cluster $clusters {
  lassign $cluster cx cy
  set prefix [format "spare_%02d" $number]
  incr number

  set placed {}
  foreach cell [concat $ties $shape] {
    lassign $cell kind master width suffix
    lassign [free_place $width $cx $cy] x y
    set spread [expr {max($spread, abs($x + $width / 2 - $cx) + abs($y + $row_height / 2 - $cy))}]
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$kind$suffix"]
    $inst setOrient [lindex [lindex [dict get $rows $y] 0] 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set spare_area [expr {$spare_area + double($width) * $row_height / $dbu / $dbu}]
    incr spare_cells
    lappend placed $inst
  }

  # Tie nets, filled in turn
  set nets {low {} high {}}
  foreach tie $ties inst [lrange $placed 0 [llength $ties]-1] {
    lassign $tie kind master width suffix pin net_name
    set net [odb::dbNet_create $block "${prefix}_$net_name"]
    [$inst findITerm $pin] connect $net
    dict lappend nets [lindex [split $net_name _] 0] $net
    set_dont_touch [get_cells [$inst getName]]
  }
  set count {low 0 high 0}
  foreach inst [lrange $placed [llength $ties] end] {
    foreach pin [input_pins [[$inst getMaster] getName]] {
      set level [expr {$pin in $spare_high_pins ? "high" : "low"}]
      set net [lindex [dict get $nets $level] [expr {[dict get $count $level] / $spare_tie_loads}]]
      dict incr count $level
      [$inst findITerm $pin] connect $net
    }

    # Flops stay free of dont_touch, which would stop the tree builder
    if {![string match *flop_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  foreach net [concat {*}[dict values $nets]] {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts [format "spares: cells within %.1f um of their cluster's centre" [expr {$spread / double($dbu)}]]

global_connect
check_placement -verbose

set core [$block getCoreArea]
puts [format "spares: %d cells, %.0f um2, %.3f%% of the core" $spare_cells $spare_area \
  [expr {100.0 * $spare_area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
