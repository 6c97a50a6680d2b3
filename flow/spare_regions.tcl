# ===========================================================================
# spare_regions.tcl  Standard-cell regions of the spare plan
# ===========================================================================

# The lane band lies between the snapshot and replica SRAM rows, the north
# band above the replica row, and the channels between the SRAMs of each
# row, numbered from the west
proc spare_regions {block} {
  set ::snapshot_top 0
  set ::replica_low  1e18
  set ::replica_top  0
  set ::row_macros   {south {} north {}}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch -glob [$inst getName] {
      g_snapshot* {
        set ::snapshot_top [expr {max($::snapshot_top, [$box yMax])}]
        dict lappend ::row_macros south [list [$box xMin] [$box xMax]]
      }
      g_replica* {
        set ::replica_low [expr {min($::replica_low, [$box yMin])}]
        set ::replica_top [expr {max($::replica_top, [$box yMax])}]
        dict lappend ::row_macros north [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc spare_region {x y} {
  if {$y >= $::replica_top} {
    return "north band"
  }
  if {$y >= $::snapshot_top && $y <= $::replica_low} {
    return "lane band"
  }
  set row [expr {$y > $::replica_low ? "north" : "south"}]
  set gap 0
  foreach span [dict get $::row_macros $row] {
    if {$x >= [lindex $span 1]} {
      incr gap
    }
  }
  return [format "%s channel %d" [expr {$row eq "north" ? "replica" : "snapshot"}] $gap]
}
