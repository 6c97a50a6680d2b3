# ===========================================================================
# route.tcl  Detailed routes and repair on extracted parasitics
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB_IN)

set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
set ::clock_tree_built 1
read_sdc -mode func  $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func
source $::env(RC_SETUP)

set block [ord::get_db_block]
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ---------------------------------------------------------------------------
# Detailed routes
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

# ---------------------------------------------------------------------------
# Timing on extracted parasitics
# ---------------------------------------------------------------------------
# The timer sees the extraction only through a SPEF file
set spef [file rootname $::env(DB_OUT)].spef
proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}
extract $spef

# ---------------------------------------------------------------------------
# Repair on extracted parasitics
# ---------------------------------------------------------------------------
# Estimates before routing put more delay on the wires than extraction
# finds, so hold at the SRAM inputs, met with 0.1 ns in hand before, misses
# by up to 70 ps once extracted. Repair adds cells, and the nets of every
# cell that was added, sized or moved lose their wires and are routed
# again.
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

set before [cell_places]
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement

set touched {}
dict for {inst place} [cell_places] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq $place} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again after repair: [dict size $touched]"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

# Written before extraction, which drops the router's patches
write_db $::env(DB_OUT)
extract $spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
proc report_to {file command} {
  sta::redirect_string_begin
  uplevel #0 $command
  puts $file [sta::redirect_string_end]
}

set file [open $::env(REPORTS)/route_timing.rpt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach check {max min} {
    puts $file "$scene, [expr {$check eq "max" ? "setup" : "hold"}]"
    report_to $file "report_checks -path_delay $check -scenes $scene -format slack_only"
  }
}
report_to $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to $file {report_tns -max -digits 3}
report_to $file {report_tns -min -digits 3}
report_to $file {report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end}
report_to $file {report_checks -path_delay min -scenes func_fast -group_path_count 5 -format end}
report_to $file {report_checks -path_delay max -scenes func_slow -digits 3}
report_to $file {report_checks -path_delay min -scenes func_fast -digits 3}
close $file

puts "cells: [llength [$block getInsts]]"
