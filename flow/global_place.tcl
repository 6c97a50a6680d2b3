# ===========================================================================
# global_place.tcl  Timing-driven global placement
# ===========================================================================

source flow/open.tcl

# The cells fill about 28% of the free rows. A target of 50% keeps each
# unit compact, with room left for the tree and the repair buffers. The
# netlist stays as it is here, since buffers made now would belong to no
# fence, and repair follows once the fences are gone.
# PLACEMENT_PADDING pairs an instance pattern with a padding in sites on
# each side, for a unit whose pins crowd the routing layers at the target
# density. The padding stays for every later legalization.
if {[info exists ::env(PLACEMENT_PADDING)]} {
  foreach {pattern sites} $::env(PLACEMENT_PADDING) {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
  }
}
global_placement -timing_driven -density 0.50 -keep_resize_below_overflow 0

set block [ord::get_db_block]
foreach fence [$block getRegions] {
  odb::dbRegion_destroy $fence
}

# ---------------------------------------------------------------------------
# Arrival registers
# ---------------------------------------------------------------------------
# Each SRAM read data register goes straight across its data pin, in the
# first two rows beyond the halo, every other bit in the second row so
# that a whole word fits along the macro. The placement's legalization
# moves them no further than a few sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box  [$macro getBBox]
  set halo [[$macro getHalo] yMin]
  foreach pin [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [string match *rdata_arrival* [$register getName]]} {
        set width [[$register getMaster] getWidth]
        set x     [expr {[[$pin getBBox] xCenter] - $width / 2}]
        set row   [expr {$bit % 2}]
        if {[$macro getOrient] eq "MX"} {
          set y [expr {[$box yMax] + $halo + $row * $row_height}]
        } else {
          set y [expr {[$box yMin] - $halo - (1 + $row) * $row_height}]
        }
        $register setLocation $x $y
      }
    }
  }
}

write_db $::env(DB_OUT)
