# ===========================================================================
# finish.tcl  Filler, final checks and the views for sign-off
# ===========================================================================

source flow/open.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Filler
# ---------------------------------------------------------------------------
# Plain filler only: the kit's decap cells break rule M1.b beside routed
# wires
filler_placement sg13g2_fill_*
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every signal net of two pins or more carries wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets without wire, such as [lrange $unrouted 0 4]"
}

set antennas [check_antennas -report_file $::env(REPORTS)/final_antennas.rpt]
drt::check_drc -output_file $::env(REPORTS)/final_drc.rpt

set file [open $::env(REPORTS)/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "final checks: $antennas antenna violations, $markers DRC markers"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches
set final [file rootname $::env(DB_OUT)]
write_db  $::env(DB_OUT)
write_def $final.def
write_verilog $final.v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
