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

source flow/final_checks.tcl
final_checks final

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_views
