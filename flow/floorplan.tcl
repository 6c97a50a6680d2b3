# ===========================================================================
# floorplan.tcl  Outline, macro rows, halos, pins and routing layers
# ===========================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(DB_IN)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(RC_SETUP)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {$value / double($::dbu)}
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ---------------------------------------------------------------------------
# Areas by band
# ---------------------------------------------------------------------------
# The lane band holds the lanes, the capture unit, the result collector
# and the arrival registers of the six 1024x64 SRAMs. Every other cell
# belongs to the north band.
proc in_lane_band {name} {
  regexp {^(g_lane|g_snapshot|g_replica|u_snapshot\.|u_results\.)} $name
}

set macro_area     0.0
set lane_band_area 0.0
set north_area     0.0
set flops          0
set scan_growth    0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    incr flops
    set scan_growth [expr {$scan_growth + [master_area sg13g2_s$flop] - $area}]
  }
  if {[in_lane_band [$inst getName]]} {
    set lane_band_area [expr {$lane_band_area + $area}]
  } else {
    set north_area [expr {$north_area + $area}]
  }
}
set netlist_area [expr {$lane_band_area + $north_area}]

# ---------------------------------------------------------------------------
# Cell area after scan, clock tree and repair
# ---------------------------------------------------------------------------
# Scan growth is exact: each flop becomes its scan twin. The tree has one
# leaf buffer for every eight sinks, because IHP's fanout limit of 8 binds
# the clock too, and its upper levels add a seventh to that. Repair, hold
# and port buffers get an allowance of 10% of the logic, to be compared
# with the routed area. The figure is fixed at RTL freeze.
set tree_area    [expr {$flops / 8.0 * 8.0 / 7.0 * [master_area sg13g2_buf_8]}]
set repair_share 0.10
set cell_area    [expr {($netlist_area + $scan_growth) * (1.0 + $repair_share) + $tree_area}]
set growth       [expr {$cell_area / $netlist_area}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# A 1.5:1 core at 46% utilization, counting macros and cells. Width snaps to
# sites and height to rows, so both macro rows and the cell rows are on
# the placement grid. The die adds a margin of about 10 um for the pins,
# whole sites across and whole rows up.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

if {[info exists ::env(REFERENCE_FACTS)]} {
  # A drop-in layout takes die and core from a reference layout, written
  # by reference_floorplan.tcl, instead of sizing them from the netlist
  source $::env(REFERENCE_FACTS)
  proc reference_um {values} {
    lmap value $values {expr {$value / double($::reference_dbu)}}
  }
  lassign [reference_um $reference_core] x0 y0 x1 y1
  lassign [reference_um $reference_die] die_x0 die_y0 die_x1 die_y1
  set core_width  [expr {$x1 - $x0}]
  set core_height [expr {$y1 - $y0}]
} else {
  # The core was sized at RTL freeze by this rule, and CORE_SIZE holds that
  # outline for a later netlist, so the block keeps the outline that the
  # chip plans with
  set utilization 0.46
  set core_area   [expr {($macro_area + $cell_area) / $utilization}]
  set core_width  [expr {round(sqrt(1.5 * $core_area) / $site_width) * $site_width}]
  set core_height [expr {round($core_width / 1.5 / $row_height) * $row_height}]
  if {[info exists ::env(CORE_SIZE)]} {
    lassign $::env(CORE_SIZE) core_width core_height
    puts [format "floorplan: core held at %.2f x %.2f um, %.2f x %.2f um from this netlist" \
      $core_width $core_height [expr {round(sqrt(1.5 * $core_area) / $site_width) * $site_width}] \
      [expr {round(sqrt(1.5 * $core_area) / $site_width) * $site_width / 1.5}]]
  }
  set x_margin    [expr {21 * $site_width}]
  set y_margin    [expr {3 * $row_height}]

  set x0 $x_margin
  set y0 $y_margin
  set x1 [expr {$x0 + $core_width}]
  set y1 [expr {$y0 + $core_height}]
  set die_x0 0
  set die_y0 0
  set die_x1 [expr {$x1 + $x_margin}]
  set die_y1 [expr {$y1 + $y_margin}]
}
initialize_floorplan -site [$site getName] \
  -die_area  [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $x0 $y0 $x1 $y1]

# Signal tracks on the site and row grid, so that cell pins sit on them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Signals stay on Metal1 to Metal5, since TopMetal1 carries the grid and
# TopMetal2 belongs to the chip
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The database escapes the brackets of generate loops in instance names
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc find_macro {master path} {
  set found ""
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [plain_name $inst] eq $path} {
      set found $inst
    }
  }
  if {$found eq ""} {
    error "no $master at $path"
  }
  return $found
}

set wide  RM_IHPSG13_1P_1024x64_c2_bm_bist
set small RM_IHPSG13_1P_256x32_c2_bm_bist
set long  RM_IHPSG13_1P_512x32_c2_bm_bist
set snapshot_macros [lmap k {0 1 2} {find_macro $wide "g_snapshot\[$k\].u_sram_s.u_macro"}]
set replica_macros  [lmap k {0 1 2} {find_macro $wide "g_replica\[$k\].u_sram_r.u_macro"}]
set va_macro [find_macro $small u_sram_va.u_macro]
set vb_macro [find_macro $small u_sram_vb.u_macro]
set l_macro  [find_macro $long u_sram_l.u_macro]

set macro_width  [um [[[lindex $snapshot_macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $snapshot_macros 0] getMaster] getHeight]]
set small_width  [um [[$va_macro getMaster] getWidth]]
set small_height [um [[$va_macro getMaster] getHeight]]
set long_width   [um [[$l_macro getMaster] getWidth]]
set long_height  [um [[$l_macro getMaster] getHeight]]

set halo    40.0
set min_gap 150.0

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

if {[info exists ::env(REFERENCE_FACTS)]} {
  # A drop-in layout puts each macro where the reference layout has it.
  # The columns, Row B and the north band's places that the fences and
  # pins follow are then read back from the placed macros.
  foreach entry $reference_macros {
    lassign $entry path master x y orient
    set inst [find_macro $master $path]
    place_macro -macro_name [$inst getName] -location [reference_um [list $x $y]] -orientation $orient -exact
  }
  proc placed_at {inst axis} {
    um [lindex [$inst getLocation] $axis]
  }
  set columns [lmap inst $snapshot_macros {placed_at $inst 0}]
  set gap     [expr {[lindex $columns 1] - [lindex $columns 0] - $macro_width}]
  set row_b_y [placed_at [lindex $replica_macros 0] 1]
  set vb_x    [placed_at $vb_macro 0]
  set l_x     [placed_at $l_macro 0]
  set free_height  [expr {$core_height - 2 * $macro_height - 3 * $halo}]
  set north_macros [expr {2 * ($small_width + 2 * $halo) * ($small_height + $halo) \
                          + ($long_width + 2 * $halo) * ($long_height + $halo)}]
  set density      [expr {$cell_area / ($core_width * $free_height - $north_macros)}]
} else {
  # Columns: the outer macros flush with the core's sides, the middle one
  # centred, so the spare width goes into the two gaps and no narrow strip
  # is left beside a macro. Row B stands over Row A column for column.
  set columns [list $x0 \
                    [expr {$x0 + [snap [expr {($core_width - $macro_width) / 2}] $site_width]}] \
                    [expr {$x0 + [snap [expr {$core_width - $macro_width}] $site_width]}]]
  set gap [expr {[lindex $columns 1] - [lindex $columns 0] - $macro_width}]
  if {$gap < $min_gap} {
    error "macro gap of [format %.1f $gap] um is under $min_gap um"
  }

  # Lane band: its share of the free core follows its share of the cell
  # area, so the two bands are equally full. The north band loses the area
  # of VA, VB and L with their halos, and the halo above Row B.
  set north_macros [expr {2 * ($small_width + 2 * $halo) * ($small_height + $halo) \
                          + ($long_width + 2 * $halo) * ($long_height + $halo)}]
  set free_height  [expr {$core_height - 2 * $macro_height - 3 * $halo}]
  set density      [expr {$cell_area / ($core_width * $free_height - $north_macros)}]
  set lane_band    [expr {$lane_band_area * $growth / ($core_width * $density)}]
  set row_b_y      [expr {$y0 + [snap [expr {$macro_height + 2 * $halo + $lane_band}] $row_height]}]

  # Row A on the south edge, flipped so its pins face north into the band
  foreach inst $snapshot_macros x $columns {
    place_macro -macro_name [$inst getName] -location [list $x $y0] -orientation MX -exact
  }

  # Row B, pins facing south into the band
  foreach inst $replica_macros x $columns {
    place_macro -macro_name [$inst getName] -location [list $x $row_b_y] -orientation R0 -exact
  }

  # North band: VA and VB at the west, with the message pins in the gap
  # between them, and L just east of the middle, so the clock pin in the
  # middle has a free way down to Row B. All hang from the north edge, pins
  # facing south.
  set north_y_small [expr {$y0 + [snap [expr {$core_height - $small_height}] $row_height]}]
  set north_y_long  [expr {$y0 + [snap [expr {$core_height - $long_height}] $row_height]}]
  set vb_x [expr {$x0 + [snap_up [expr {$small_width + $min_gap}] $site_width]}]
  set l_x  [expr {$x0 + [snap [expr {$core_width / 2 + $min_gap / 2}] $site_width]}]
  place_macro -macro_name [$va_macro getName] -location [list $x0 $north_y_small] -orientation R0 -exact
  place_macro -macro_name [$vb_macro getName] -location [list $vb_x $north_y_small] -orientation R0 -exact
  place_macro -macro_name [$l_macro getName] -location [list $l_x $north_y_long] -orientation R0 -exact
}

# Halos are kept free of cells by cutting the rows around each macro
foreach inst [concat $snapshot_macros $replica_macros $va_macro $vb_macro $l_macro] {
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# ---------------------------------------------------------------------------
# Fences
# ---------------------------------------------------------------------------
# Four fences tile the core for global placement, which removes them after
# use. Below the north band the core is cut into three columns at the
# middles of the macro gaps, one under each replica SRAM. A lane joins the
# column of the SRAM whose arrival registers feed it, the capture unit the
# middle column and the result collector the east one. The units of the
# north band join the north fence. Every cell has to be in one, since the
# placer keeps cells of no fence out of all of them.
set band_bottom [expr {$y0 + $macro_height + $halo}]
set band_top    [expr {$row_b_y - $halo}]
set north_low   [expr {$row_b_y + $macro_height + $halo}]
set middle      [expr {$x0 + $core_width / 2}]

proc fence {name x_low y_low x_high y_high} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $::dbu)}}]
  return $region
}

set cut_west [expr {[lindex $columns 1] - $gap / 2}]
set cut_east [expr {[lindex $columns 2] - $gap / 2}]
set fences [list \
  [fence column_west   $x0       $y0 $cut_west $north_low] \
  [fence column_middle $cut_west $y0 $cut_east $north_low] \
  [fence column_east   $cut_east $y0 $x1       $north_low] \
  [fence north         $x0 $north_low $x1 $y1]]
set north 3

set lane_column {}
foreach column {0 1 2} {
  foreach inst [$block getInsts] {
    if {![string match "g_replica\\\[$column\\\].u_sram_r.rdata_arrival*" [plain_name $inst]]} {
      continue
    }
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[regexp {^g_lane\[(\d+)\]\.} [plain_name [$load getInst]] -> position]} {
        dict set lane_column $position $column
      }
    }
  }
}

# Units by name
set fence_of {}
set glue     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^g_lane\[(\d+)\]\.} $name -> position]} {
    dict set fence_of $inst [dict get $lane_column $position]
  } elseif {[regexp {^g_(snapshot|replica)\[(\d)\]\.} $name -> kind column]} {
    dict set fence_of $inst $column
  } elseif {[string match u_snapshot.* $name]} {
    dict set fence_of $inst 1
  } elseif {[string match u_results.* $name]} {
    dict set fence_of $inst 2
  } elseif {[string match u_*.* $name]} {
    dict set fence_of $inst $north
  } else {
    lappend glue $inst
  }
}

# Glue between units, mostly synthesis buffers, follows the fence of most
# of its neighbours, over a few rounds for chains of buffers. Nets of more
# than 50 pins say nothing of place.
for {set round 0} {$round < 4} {incr round} {
  set undecided {}
  foreach inst $glue {
    set votes {0 0 0 0}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 50} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $fence_of $neighbour]} {
          set index [dict get $fence_of $neighbour]
          lset votes $index [expr {[lindex $votes $index] + 1}]
        }
      }
    }
    set most [tcl::mathfunc::max {*}$votes]
    if {$most > 0} {
      dict set fence_of $inst [lsearch $votes $most]
    } else {
      lappend undecided $inst
    }
  }
  set glue $undecided
}
foreach inst $glue {
  dict set fence_of $inst $north
}

dict for {inst index} $fence_of {
  [lindex $fences $index] addInst $inst
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
if {[info exists ::env(REFERENCE_FACTS)]} {
  # A drop-in layout puts every pin on the reference layout's layer, with
  # its shape and centre
  foreach entry $reference_pins {
    lassign $entry name layer x_low y_low x_high y_high
    lassign [reference_um [list $x_low $y_low $x_high $y_high]] x_low y_low x_high y_high
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] \
      -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
  }
} else {
  # Samples on the west edge, level with the lane band
  set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names {smp_valid smp_i[*] smp_q[*]}

  # Messages on the north edge, in the gap between VA and VB
  set_io_pin_constraint -region top:[expr {$x0 + $small_width}]-$vb_x \
    -pin_names {msg_valid msg_data[*] msg_last msg_ready}

  # Clock and core reset at the middle of the north edge
  set_io_pin_constraint -region top:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names {clk rst_n}

  # APB on the north edge east of L, over the registers and the bridge
  set_io_pin_constraint -region top:[expr {$l_x + $long_width + $halo}]-[expr {$x1 - $halo}] \
    -pin_names {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr}

  # Results on the east edge, level with the lane band, and the interrupt
  # level with the north band
  set_io_pin_constraint -region right:$band_bottom-$band_top \
    -pin_names {res_valid res_data[*] res_tag[*] res_ready}
  set_io_pin_constraint -region right:$north_low-$y1 -pin_names {irq}

  # Test pins on the south edge, in the two gaps of Row A
  set_io_pin_constraint -region bottom:[expr {[lindex $columns 0] + $macro_width}]-[lindex $columns 1] \
    -pin_names {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
  set_io_pin_constraint -region bottom:[expr {[lindex $columns 1] + $macro_width}]-[lindex $columns 2] \
    -pin_names {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}

  place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "%-28s %12.0f um2" "netlist cells" $netlist_area]
puts $report [format "%-28s %12.0f um2" "  lane band" $lane_band_area]
puts $report [format "%-28s %12.0f um2" "  north band" $north_area]
puts $report [format "%-28s %12.0f um2" "scan growth" $scan_growth]
puts $report [format "%-28s %12.0f um2" "clock tree" $tree_area]
puts $report [format "%-28s %12.0f um2" "cells after repair" $cell_area]
puts $report [format "%-28s %12.3f" "growth factor" $growth]
puts $report [format "%-28s %12.0f um2" "macros" $macro_area]
puts $report [format "%-28s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %12.1f %%" "utilization" [expr {100 * ($macro_area + $cell_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.1f %%" "cell density" [expr {100 * $density}]]
puts $report [format "%-28s %12.1f um" "macro gap" $gap]
puts $report [format "%-28s %12.1f um" "lane band height" [expr {$band_top - $band_bottom}]]
puts $report [format "%-28s %12.1f um" "row B at" $row_b_y]
close $report

write_db $::env(DB_OUT)
