# ===========================================================================
# views.tcl  Timing model and abstract of the routed block
# ===========================================================================

# One mode and one corner per session. With two corners loaded, the fast
# model would take the slow corner's clock-to-output and hide hold misses
# at the chip level.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_IN)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The mode's SDC, with the clock ports left without a driving cell. The
# model would otherwise carry that cell's delay in every arc from a clock,
# which the chip's own clock tree replaces.
set ::clock_tree_built 1
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $constraints {\1[all_inputs -no_clocks]} constraints]
if {$count != 1} {
  error "expected one set_driving_cell on all inputs in $::env(SDC), found $count"
}
set view_sdc [file join $::env(REPORTS) $::env(VIEW_NAME).sdc]
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
read_sdc $view_sdc

read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(DESIGN)_$::env(MODE)_$::env(CORNER) $::env(VIEW_OUT)

if {[info exists ::env(LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
}
