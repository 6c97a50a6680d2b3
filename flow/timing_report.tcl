# ===========================================================================
# timing_report.tcl  Timing report of a stage in every scene
# ===========================================================================

proc report_to {file command} {
  sta::redirect_string_begin
  uplevel #0 $command
  puts $file [sta::redirect_string_end]
}

proc write_timing_report {path} {
  set file [open $path w]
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
}
