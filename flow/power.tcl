# ===========================================================================
# power.tcl  Supply connections and the power grid
# ===========================================================================

source flow/open.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------
# The SRAM array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Strap sizes
# ---------------------------------------------------------------------------
# The drop is set by the via stacks that carry each rail up to TopMetal1,
# since every cut below it costs 20 ohm in the kit and each stack feeds
# the cells of the rail on both sides of it. At the default switching
# activity (110 mW, more than the workload will show) the placed block
# dropped 13.5% with a pair of TopMetal1 straps every 100 um, 4.0% every
# 50 um and 1.7% every 30 um, the worst spot in the S-boxes of the marker
# generator. The pairs therefore repeat every 30 um, against a limit of 3%.
# The straps are 3 um wide, under the 5 um from which the kit asks wide
# spacing on its top metal, and stand 12 um apart.
#
# Metal5 straps of 2 um cross the lane band and the north band about
# every 100 um, each one centred on a Metal1 rail of its own net (the
# offset places a strap's centre line). A strap over a rail of the other
# net would block that rail's vias up to TopMetal1. Rails alternate VSS
# and VDD from the core's lower edge at the row height, so the pitch is an
# odd number of rail pairs. The straps keep to the heights that no macro
# or halo takes, because a strap cut short at a halo under a TopMetal1
# strap leaves vias of a single cut. Over the SRAMs the Metal5 straps
# repeat every 30 um, under the 38.8 um of their VDD! pins, so at least one
# VDD strap crosses those pins whatever the orientation.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set top_width  3.0
set top_pitch  30.0
set m5_width   2.0
set m5_pitch   [expr {26 * $row_height}]
set sram_pitch 30.0

# ---------------------------------------------------------------------------
# Core grids
# ---------------------------------------------------------------------------
# The rails climb straight to the TopMetal1 straps, which are the block's
# supply pins. Nothing is drawn on TopMetal2, which belongs to the chip.
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [expr {$top_pitch / 4}]
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# The Metal5 straps over the rows form a grid of their own. In the grid of
# the rails they would count as the rails' next layer, and the rails beside
# them would be left without vias.
define_pdn_grid -name bands -voltage_domains CORE

set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set taken    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box  [$inst getBBox]
    set halo [[$inst getHalo] yMin]
    lappend taken [list [expr {([$box yMin] - $halo) / double($dbu)}] [expr {([$box yMax] + $halo) / double($dbu)}]]
  }
}

# Heights free of macros, from the core's lower edge upwards
set free_low $core_low
set free     {}
foreach span [lsort -real -index 0 $taken] {
  lassign $span low high
  if {$low > $free_low} {
    lappend free [list $free_low $low]
  }
  set free_low [expr {max($free_low, $high)}]
}
lappend free [list $free_low [expr {[$core yMax] / double($dbu)}]]

# In each free band the first VSS rail a strap's width inside it starts the
# straps, and as many pairs follow as fit whole
set pair [expr {2 * $row_height}]
foreach band $free {
  lassign $band low high
  set first [expr {ceil(($low - $core_low + $m5_width) / $pair) * $pair}]
  set count [expr {int(floor(($high - $core_low - $m5_width - $first - $m5_pitch / 2) / $m5_pitch)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid bands -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $first \
      -number_of_straps $count -starts_with GROUND
  }
}
add_pdn_connect -grid bands -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# Metal5 straps over each SRAM cross its Metal4 supply pins (VDD!,
# VDDARRAY!, VSS!) and meet the TopMetal1 straps above
define_pdn_grid -name sram -macro -grid_over_boundary -halo {40 40 40 40} \
  -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $m5_width -pitch $sram_pitch -offset [expr {$sram_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Every supply pin on its net, and each net one connected grid
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $wanted} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] supply pins off their net, such as [lrange $open_pins 0 4]"
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(DB_OUT)
