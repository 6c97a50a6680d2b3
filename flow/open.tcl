# ===========================================================================
# open.tcl  Opens the database of the stage before
# ===========================================================================

# The slow corner alone up to placement, the fast one too from the clock
# tree on, where hold is repaired
if {[info exists ::env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)

# Behind the tree the clocks are propagated and port budgets count from
# the registers' mean clock arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(RC_SETUP)

# Options that the layout tool adds to OpenROAD's commands come from the
# tools' own hook, so that these scripts stay OpenROAD's
if {[info exists ::env(LAYOUT_HOOK)]} {
  source $::env(LAYOUT_HOOK)
}

proc tool_options {command} {
  if {[info exists ::tool_options] && [dict exists $::tool_options $command]} {
    return [dict get $::tool_options $command]
  }
  return {}
}
