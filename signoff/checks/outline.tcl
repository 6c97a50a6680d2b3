# ===========================================================================
# outline.tcl  Utilization and outline aspect of the layout
# ===========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  read_def $::env(LAYOUT)
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

# Fill and decap cells are spacers and do not count
set macro_area 0.0
set cell_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
set aspect [expr {$width / $height}]
set target_utilization $::env(UTILIZATION)
set target_aspect $::env(ASPECT)

# A grade with a fixed die may also bound the utilization from above
set most [expr {[info exists ::env(UTILIZATION_MOST)] ? $::env(UTILIZATION_MOST) : ""}]
set target_text [expr {$most eq "" ? $target_utilization : "$target_utilization, at most $most"}]

set problems {}
if {abs($utilization - $target_utilization) > $::env(UTILIZATION_POINTS)} {
  lappend problems "utilization off by more than $::env(UTILIZATION_POINTS) points"
}
if {$most ne "" && $utilization > $most} {
  lappend problems [format "utilization %.2f%% over %s%%" $utilization $most]
}
if {abs($aspect / $target_aspect - 1.0) > $::env(ASPECT_SHARE)} {
  lappend problems "aspect off by more than [expr {100.0 * $::env(ASPECT_SHARE)}]%"
}

set figures [format "utilization %.2f%% (target %s), aspect %.4f (target %s), die %.2f x %.2f um, macros %.0f um2, cells %.0f um2, core %.0f um2" \
  $utilization $target_text $aspect $target_aspect $width $height $macro_area $cell_area $core_area]
if {[llength $problems]} {
  puts "FAIL  outline  [join $problems {, }]: $figures"
  exit 1
}
puts "PASS  outline  $figures"
