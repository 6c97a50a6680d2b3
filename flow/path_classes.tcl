# ===========================================================================
# path_classes.tcl  Worst path of each timing class on a routed layout
# ===========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The extraction's own hierarchy divider, since instance names hold dots
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
proc macros_of {master} {
  get_cells -quiet -filter "ref_name==$master" *
}

set clk_inputs  [get_ports {smp_valid smp_i[*] smp_q[*] msg_valid msg_data[*] msg_last res_ready}]
set clk_outputs [get_ports {msg_ready res_valid res_data[*] res_tag[*] irq}]

set classes [list \
  "1024x64 SRAM reads"       [list -from [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]] \
  "512x32 SRAM read (L)"     [list -from [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]] \
  "256x32 SRAM reads (V)"    [list -from [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]] \
  "SRAM inputs"              [list -to [get_pins -of_objects [concat [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist] [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]] -filter "direction==input"]] \
  "multiply stage"           [list -to [get_cells u_verifier.u_mont_mul.product*]] \
  "accumulate add"           [list -to [get_cells u_verifier.u_mont_mul.carry*]] \
  "AES column step"          [list -to [get_cells u_marker_gen.state*]] \
  "AES key schedule"         [list -to [get_cells u_marker_gen.key_word*]] \
  "clock gate enables"       [list -to [get_pins */GATE]] \
  "clk inputs"               [list -from $clk_inputs] \
  "clk outputs"              [list -to $clk_outputs] \
  "all paths"                {}]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set check [expr {$::env(CHECK) eq "hold" ? "min" : "max"}]
set file  [open $::env(OUT) w]
puts $file [format "# %s at %s, %s" $::env(CHECK) $::env(CORNER) [file tail $::env(SPEF)]]
puts $file [format "%-26s %9s  %s" class "slack ns" "endpoint"]
foreach {name options} $classes {
  set paths [find_timing_paths -path_delay $check {*}$options -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $::env(CHECK) path in the class $name"
  }
  set path [lindex $paths 0]
  puts $file [format "%-26s %9.3f  %s -> %s" $name [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file

# ---------------------------------------------------------------------------
# SRAM clock lead
# ---------------------------------------------------------------------------
# Each 1024x64 SRAM's clock pin against its own arrival registers: their
# earliest early arrival less the pin's late arrival
if {$check eq "max"} {
  set file [open $::env(OUT) a]
  puts $file [format "\n%-34s %9s %9s %9s" "SRAM" "pin late" "registers" "lead ns"]
  foreach sram [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist] {
    set registers {}
    foreach data [get_pins -of_objects $sram -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $data] -filter "direction==input"] {
        if {[get_property $load is_register_clock]} {
          continue
        }
        lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "is_register_clock==1"]
      }
    }
    set early [tcl::mathfunc::min {*}[lmap pin $registers {get_property $pin arrival_min_rise}]]
    set late  [get_property [get_pins [get_full_name $sram]/A_CLK] arrival_max_rise]
    puts $file [format "%-34s %9.3f %9.3f %9.3f" [get_full_name $sram] $late $early [expr {$early - $late}]]
  }
  close $file
}
