# ===========================================================================
# summary.tcl  Table and verdict of a reset sweep
# ===========================================================================

lassign $argv runs first last step summary_file

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
# A run is read from its log. One without a RESULT line did not finish and
# fails the sweep.
proc read_run {path} {
  set run [dict create result missing e0 - e1 - writes {} changes {}]
  if {![file exists $path]} {
    return $run
  }
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    switch -regexp -matchvar match -- $line {
      {^RESULT \S+\s+(\S+)} {
        dict set run result [lindex $match 1]
      }
      {^REQUEST E\+([01]) va en (\S) we (\S) addr (\S+)  vb en (\S) we (\S) addr (\S+)} {
        lassign $match - offset va_en va_we va_addr vb_en vb_we vb_addr
        dict set run e$offset "VA $va_en$va_we $va_addr, VB $vb_en$vb_we $vb_addr"
      }
      {^WRITE (E\+\d+) (\S+) } {
        dict lappend run writes "[lindex $match 2] at [lindex $match 1]"
      }
      {^(CHANGED|KEY|SIGNATURE) (\S+)} {
        dict lappend run changes [lindex $match 2]
      }
    }
  }
  close $handle
  return $run
}

set table    {}
set total    0
set corrupt  0
set missing  0
for {set fall $first} {$fall <= $last} {incr fall $step} {
  set run [read_run [file join $runs $fall.log]]
  incr total
  switch [dict get $run result] {
    corrupted { incr corrupt }
    missing   { incr missing }
  }
  lappend table [list $fall [dict get $run result] [dict get $run e0] [dict get $run e1] \
                   [join [dict get $run writes] ", "] [join [lsort -unique [dict get $run changes]] " "]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Fall times with the same outcome are joined into one row
proc span {from to} {
  if {$from == $to} {
    return $from
  }
  return "$from to $to"
}

set format "%-17s %-9s %-24s %-24s %-28s %s"
set lines [list [format $format "fall (ps to E)" result "registered at E" "registered at E+1" \
                   "writes from E" "words changed"]]
set group_first [lindex $table 0 0]
set previous    [lrange [lindex $table 0] 1 end]
set group_last  $group_first
foreach row [lrange $table 1 end] {
  set outcome [lrange $row 1 end]
  if {$outcome ne $previous} {
    lappend lines [format $format [span $group_first $group_last] {*}$previous]
    set group_first [lindex $row 0]
    set previous    $outcome
  }
  set group_last [lindex $row 0]
}
lappend lines [format $format [span $group_first $group_last] {*}$previous]
lappend lines ""
lappend lines "corrupting fall times: $corrupt of $total, without result: $missing"

set handle [open $summary_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$corrupt > 0 || $missing > 0 || $total == 0} {
  exit 1
}
