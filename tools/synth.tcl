# ===========================================================================
# synth.tcl  Synthesis of kirkwall_auth with gatesyn
# ===========================================================================
# Run by tools.mk, which passes file lists and the output folder in env.

set design $::env(DESIGN)
set out    $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Slow corner, cells first so that they set the units, macros last
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# The technology LEF gives real wires in place of the wire load model
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Clock gates only where the RTL places them, scan flops only from the
# scan swap after the floorplan
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# ---------------------------------------------------------------------------
# Design rules
# ---------------------------------------------------------------------------
# Registers keep their RTL names and polarity so that the sign-off RTL
# check can pair them. Keeping equal registers also keeps the three copies
# of the sample bus register in kw_snapshot apart.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is still optimised across module borders, but every cell is then
# given to a module, so the flat netlist names it by its unit's path
set_keep_hierarchy -all -across

read_rtl -top $design {*}$::env(RTL)

# Kept modules join path levels with a slash, where the flat netlist that
# the constraints are written for has a dot
set unit_separator /
read_sdc -read_dir /opt/signoff $::env(SDC)

# An always-enabled clock gate would be removed without this
set_dont_touch [get_cells -hierarchical u_gate]

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
synthesize -effort high -stages $out/stages

report_results
write_netlist -flat -paths $out/$design.v
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/timing.rpt

# ---------------------------------------------------------------------------
# Cells by unit
# ---------------------------------------------------------------------------
# A unit is the first level of a cell's path (u_verifier, g_lane[3].u_lane),
# and cells of the top module itself count as top. Macros count as cells,
# with their area.
foreach register [all_registers -cells] {
  set is_register([get_full_name $register]) 1
}

foreach cell [get_cells -hierarchical *] {
  set master [get_lib_cells -quiet */[get_property $cell ref_name]]
  if {$master eq ""} {
    continue
  }
  set name [get_full_name $cell]
  set unit top
  if {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  }
  if {![info exists cells($unit)]} {
    set cells($unit) 0
    set flops($unit) 0
    set area($unit)  0.0
  }
  incr cells($unit)
  if {[info exists is_register($name)] && ![string match RM_* [get_property $cell ref_name]]} {
    incr flops($unit)
  }
  set area($unit) [expr {$area($unit) + [get_property $master area]}]
}

set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-24s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area  0.0
foreach unit [lsort -dictionary [array names cells]] {
  puts $report [format "%-24s %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-24s %8d %8d %12.1f" total $total_cells $total_flops $total_area]
close $report
