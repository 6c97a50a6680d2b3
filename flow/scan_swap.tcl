# ===========================================================================
# scan_swap.tcl  Every flop for its scan twin
# ===========================================================================

source flow/open.tcl

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]

# The scan twins have two more pins, so a flop cannot change its master in
# place. Each one is rebuilt under its own name, in its own fence, with the
# same connections. The scan enable joins at once, and the scan data input
# stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(dfrbpq?_\d)$} [[$inst getMaster] getName] -> flop]} {
    continue
  }
  set name   [$inst getName]
  set fence  [$inst getRegion]
  set pins   {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster sg13g2_s$flop] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  $fence addInst $twin
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  error "$remaining flops kept no scan twin"
}

set report [open $::env(REPORTS)/scan_swap.rpt w]
puts $report "flops swapped for scan twins: $swapped"
close $report

write_db $::env(DB_OUT)
