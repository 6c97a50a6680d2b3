# ===========================================================================
# check_spares.tcl  Spare cells by kind and region, and their reach
# ===========================================================================
# Run in OpenROAD on a placed or routed DEF, with the spare plan in
# SPARE_PLAN. Prints a line for each check, and exits with 1 if any fails.

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set failures 0
proc verdict {name faults} {
  if {[llength $faults] == 0} {
    puts [format "PASS  %s" $name]
  } else {
    puts [format "FAIL  %s: %d, such as %s" $name [llength $faults] [join [lrange $faults 0 4] ", "]]
    incr ::failures
  }
}

source flow/spare_regions.tcl
spare_regions $block

# ---------------------------------------------------------------------------
# Spares and the cells they serve
# ---------------------------------------------------------------------------
# A spare is used once any input leaves its cluster's tie nets
set kinds {}
foreach {kind master count} $spare_mix {
  lappend kinds $kind
}
set spares   {}
set counts   {}
set used     {}
set served   {}
set faults   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set box    [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[regexp {^spare_[0-9]+_([a-z0-9]+(_[a-z]+)?)(_[0-9]+)?$} $name -> kind]} {
    if {[string match tie_* $kind]} {
      continue
    }
    if {$kind ni $kinds} {
      lappend faults "$name is of no kind in the plan"
      continue
    }
    dict lappend spares $kind [list $x $y $name]
    dict incr counts "$kind,[spare_region $x $y]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![regexp {^spare_[0-9]+_(low|high)_[0-9]+$} [$net getName]]} {
        dict set used $name 1
      }
    }
    continue
  }
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  lappend served [list $x $y $name]
}

# Every kind in every region that holds cells
set regions {}
foreach cell $served {
  dict incr regions [spare_region {*}[lrange $cell 0 1]]
}
set lines {}
dict for {place cells} $regions {
  set row {}
  foreach kind $kinds {
    set count [expr {[dict exists $counts "$kind,$place"] ? [dict get $counts "$kind,$place"] : 0}]
    lappend row $count
    if {$count == 0} {
      lappend faults "no $kind in the $place"
    }
  }
  lappend lines [format "  %-20s %6d cells, spares %s" $place $cells [join $row /]]
}
verdict "spares of [llength $kinds] kinds in [dict size $regions] regions" $faults
puts "  kinds: [join $kinds /]"
foreach line $lines {
  puts $line
}
puts "  [dict size $used] spares used: [join [lsort [dict keys $used]] {, }]"

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Manhattan distance from each cell's centre to the nearest spare of each
# kind, used ones included, against the plan's reach
proc farthest {cells kind} {
  set worst 0
  set worst_cell ""
  foreach cell $cells {
    lassign $cell x y name
    set best 1e18
    foreach spare [dict get $::spares $kind] {
      lassign $spare sx sy
      set d [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$d < $best} {
        set best $d
      }
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
    }
  }
  return [list [expr {$worst / double($::dbu)}] $worst_cell]
}

set dense {}
foreach cell $served {
  foreach unit $spare_dense_units {
    if {[string match "$unit.*" [lindex $cell 2]]} {
      lappend dense $cell
    }
  }
}

foreach {cells reach label} [list $served $spare_reach "every cell" $dense $spare_dense_reach [join $spare_dense_units ", "]] {
  set faults {}
  set worst 0
  foreach kind $kinds {
    if {![dict exists $spares $kind]} {
      lappend faults "no $kind at all"
      continue
    }
    lassign [farthest $cells $kind] distance name
    set worst [expr {max($worst, $distance)}]
    if {$distance > $reach} {
      lappend faults [format "%s %.0f um from a %s" $name $distance $kind]
    }
  }
  verdict [format "reach of %s within %s um: farthest %.0f um" $label $reach $worst] $faults
}

if {$failures > 0} {
  puts "spare check: $failures failed"
  exit 1
}
puts "spare check: all passed"
