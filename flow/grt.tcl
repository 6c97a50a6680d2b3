# ===========================================================================
# grt.tcl  Global routes, repair on their parasitics, antennas
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
# As for the clock tree: setup at the slow corner, hold at both, in both
# modes, with the clocks propagated
set ::clock_tree_built 1
source flow/scenes.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------
# Signals and clocks on Metal2 to Metal5, as the floorplan set them. The
# tracks stand on the cells' grid (0.48 um across, 0.42 um up), and 30% of
# each layer is kept back for the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# The router writes the report only where it finds overflow
set congestion $::env(REPORTS)/congestion.rpt
file delete $congestion
global_route -verbose -allow_congestion -congestion_report_file $congestion

# A route with overflow stops the flow here, with the worst g-cells named
# by their overflow, the most first
proc check_overflow {report} {
  if {![file exists $report]} {
    return
  }
  set file [open $report]
  set text [read $file]
  close $file
  set places {}
  foreach line [split $text \n] {
    regexp {violation type: (\S+)} $line -> kind
    regexp {usage:(\d+) congestion:(\d+)} $line -> usage overflow
    if {[regexp {bbox = (.*) on} $line -> box]} {
      lappend places [list $overflow $kind $usage $box]
    }
  }
  if {[llength $places] == 0} {
    return
  }
  puts "overflow in [llength $places] g-cells, the worst of them:"
  foreach place [lrange [lsort -integer -decreasing -index 0 $places] 0 19] {
    lassign $place overflow kind usage box
    puts [format "  %-10s %3d tracks over, %3d used, at %s um" $kind $overflow $usage $box]
  }
  error "global routing left overflow, see $report"
}
check_overflow $congestion

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing

global_route -start_incremental

# The tree stage set each 1024x64 SRAM's lead on placement estimates,
# which make the long clock chains slower than their routes. The lead is
# trimmed again here on the global routes, ahead of timing repair, but only
# down to 0.1 ns above the aim: the routed and extracted lead came out up to
# 0.11 ns below the global-route estimate (layout run 14).
if {[info exists ::env(SRAM_LEAD)]} {
  source flow/sram_lead.tcl
  lassign $::env(SRAM_LEAD) lead_least lead_aim lead_most
  set lead_aim [expr {$lead_aim + 0.1}]
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
      continue
    }
    set before [sram_lead $sram [arrival_registers $sram]]
    lassign [trim_sram_lead $sram $lead_aim -global_routing] lead series nets
    puts [format "SRAM lead: %-32s %.3f ns on global routes, %.3f with %d more in series" \
            [string map {\\ {}} [$sram getName]] $before $lead $series]
  }
}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
check_overflow $congestion

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Diodes are placed with a 30% margin on the ratios, since the detailed
# routes come out longer than the global ones
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/grt_antennas.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing

source flow/timing_report.tcl
write_timing_report $::env(REPORTS)/grt_timing.rpt

puts "cells: [llength [$block getInsts]]"

# Detailed routing starts only from global routes with no overflow and
# with setup missed by no more than about 2% of the period
sta::redirect_string_begin
report_worst_slack -max -digits 3
regexp {worst slack max (\S+)} [sta::redirect_string_end] -> setup_slack
if {$setup_slack < -0.2} {
  error "setup misses by [expr {-$setup_slack}] ns on global routes, see $::env(REPORTS)/grt_timing.rpt"
}

write_db $::env(DB_OUT)
