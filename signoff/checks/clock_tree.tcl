# ===========================================================================
# clock_tree.tcl  Clock arrivals and slews at every tree pin
# ===========================================================================
# One mode at one corner. The table goes to OUT and is judged by
# clock_report.py, which reads every mode and corner together.

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} else {
  read_def $::env(LAYOUT)
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The clock-path transition limits are taken as the SDC sets them, so that
# a limit built from variables or loops is read exactly.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set value [lindex [lsearch -all -inline -not -regexp $args {^-}] 0]
    foreach object [lindex $args end] {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Clock"} {
        lappend ::clock_path_limits [get_name $object] $value
      } else {
        error "set_max_transition -clock_path is read only on clocks: $args"
      }
    }
  }
  sdc_set_max_transition {*}$args
}

set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Tree walk
# ---------------------------------------------------------------------------
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}

set table [open $::env(OUT) w]
puts $table "# mode $::env(MODE) corner $::env(CORNER)"
foreach {clock limit} $clock_path_limits {
  puts $table "# limit $clock $limit"
}
puts $table [join {clock pin kind arrival slew} "\t"]

proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || [string is double -strict $value] == 0} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

proc record {clock pin kind} {
  set slew [expr {max([figure $pin slew_max_rise], [figure $pin slew_max_fall])}]
  puts $::table [join [list $clock [get_full_name $pin] $kind [figure $pin arrival_max_rise] $slew] "\t"]
}

set unannotated_clock_nets 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    record $name $source source
    lappend queue [get_nets [[[sta::sta_to_db_port [sta::sta_pin_to_port $source]] getNet] getName]]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      if {[dict exists $unannotated [get_full_name $driver]]} {
        incr unannotated_clock_nets
      }
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set instance [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $instance] getMaster]
      if {[get_property $pin is_register_clock]} {
        record $name $pin [expr {[$master isBlock] ? "sink_macro" : "sink_register"}]
        continue
      }
      if {[llength [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]]} {
        record $name $pin data
        continue
      }
      set library_cell [get_lib_cells -of_objects $instance]
      if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        record $name $pin node
      } elseif {[get_property $pin is_clock]} {
        record $name $pin sink_gate
      } else {
        record $name $pin node
      }
      foreach output [get_pins -quiet -of_objects $instance -filter "direction==output"] {
        record $name $output node
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net ne "NULL" && $output_net ne ""} {
          lappend queue $output_net
        }
      }
    }
  }
}

# ---------------------------------------------------------------------------
# SRAM reads
# ---------------------------------------------------------------------------
# Only with LEAD_MASTER set. Each SRAM of that master is listed with the
# early arrival at the clock pin of every register whose D pin its read data
# drives. The early arrival carries the SDC's early derate, as the setup
# check of the read counts it.
if {[info exists ::env(LEAD_MASTER)] && $::env(LEAD_MASTER) ne ""} {
  puts $table "# lead_master $::env(LEAD_MASTER)"
  set srams [get_cells -quiet -filter "ref_name==$::env(LEAD_MASTER)" *]
  if {![llength $srams]} {
    error "no instance of $::env(LEAD_MASTER)"
  }
  foreach sram $srams {
    set clock_pin [get_full_name [get_pins -of_objects $sram -filter "lib_pin_name==A_CLK"]]
    puts $table "# lead_sram $clock_pin"
    set registers [dict create]
    foreach output [get_pins -of_objects $sram -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $output]
      if {![string match A_DOUT* [get_property $output lib_pin_name]] || $net eq "" || $net eq "NULL"} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[get_property $load lib_pin_name] ne "D"} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "is_register_clock==1"] {
          dict set registers [get_full_name $pin] [figure $pin arrival_min_rise]
        }
      }
    }
    if {![dict size $registers]} {
      error "no arrival register at $clock_pin"
    }
    dict for {pin early} $registers {
      puts $table "# read $clock_pin $pin $early"
    }
  }
}

puts $table "# unannotated_clock_nets $unannotated_clock_nets"
puts $table "# end"
close $table
