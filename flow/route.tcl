# ===========================================================================
# route.tcl  Detailed routes and repair on extracted parasitics
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes and corners
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
source flow/scenes.tcl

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

# Each 1024x64 SRAM's lead is trimmed once more on the extraction, which
# reads the long clock chains faster than the estimates of the earlier
# stages. The nets of the chains' ends are routed again with the rest.
set lead_nets {}
if {[info exists ::env(SRAM_LEAD)]} {
  source flow/sram_lead.tcl
  lassign $::env(SRAM_LEAD) lead_least lead_aim lead_most
  set lead_srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
      lappend lead_srams $inst
    }
  }
  foreach sram $lead_srams {
    set before_trim [sram_lead $sram [arrival_registers $sram]]
    lassign [trim_sram_lead $sram $lead_aim ""] lead series nets
    foreach net $nets {
      dict set lead_nets $net 1
    }

    # The own clock check on the signed-off extraction has read up to
    # 0.05 ns less lead than this one, so a lead under the least plus
    # 0.06 ns gives back series buffers of the earlier stages
    lassign [untrim_sram_lead $sram [expr {$lead_least + 0.06}]] lead removed untrimmed
    if {$removed > 0} {
      foreach net $nets {
        dict unset lead_nets $net
      }
    }
    foreach net $untrimmed {
      dict set lead_nets $net 1
    }
    puts [format "SRAM lead: %-32s %.3f ns extracted, %.3f with %d more in series, %d taken out" \
            [string map {\\ {}} [$sram getName]] $before_trim $lead $series $removed]
  }
}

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
    if {$net ne "NULL" && ([$net getSigType] eq "SIGNAL" || [dict exists $lead_nets $net])} {
      dict set touched $net 1
    }
  }
}
dict for {net flag} $lead_nets {
  dict set touched $net 1
}
puts "nets routed again after repair: [dict size $touched]"
route_again [dict keys $touched] $::env(REPORTS)/route_drc.rpt
check_antennas -report_file $::env(REPORTS)/route_antennas.rpt

# Written before extraction, which drops the router's patches
write_db $::env(DB_OUT)
extract $spef

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
source flow/timing_report.tcl
write_timing_report $::env(REPORTS)/route_timing.rpt

puts "cells: [llength [$block getInsts]]"
