# ===========================================================================
# final_checks.tcl  Antenna and DRC checks and views of a finished layout
# ===========================================================================

proc final_checks {name} {
  set antennas [check_antennas -report_file $::env(REPORTS)/${name}_antennas.rpt]
  drt::check_drc -output_file $::env(REPORTS)/${name}_drc.rpt

  set file [open $::env(REPORTS)/${name}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "$name checks: $antennas antenna violations, $markers DRC markers"
}

# The database and the DEF are written before extraction, which drops the
# router's patches
proc write_views {} {
  set final [file rootname $::env(DB_OUT)]
  write_db  $::env(DB_OUT)
  write_def $final.def
  write_verilog $final.v

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $final.spef
  return $final
}
