# ===========================================================================
# scenes.tcl  Both modes at both corners, and routing again after edits
# ===========================================================================

foreach lib [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
  read_liberty $lib
}
read_db $::env(DB_IN)

# The scenes stand before the constraints are read, since port budgets
# count from the clock arrival that each scene gives
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS)
}
proc read_modes {} {
  read_sdc -mode func  $::env(SDC)
  read_sdc -mode shift $::env(SDC_SHIFT)
}
read_modes
set_mode func
source $::env(RC_SETUP)

# Nets whose pins changed lose their wires and are routed again, in an
# incremental global route that the caller started before the edits
proc route_again {nets drc_report} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -verbose 1
}
