# ===========================================================================
# handoff_timing.tcl  Port groups and SDC reading for the hand-off
# ===========================================================================

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------
# Ports by name, a bus by its name without the index
set port_groups {
  samples   {smp_valid smp_i smp_q}
  messages  {msg_valid msg_data msg_last msg_ready}
  results   {res_valid res_data res_tag res_ready}
  interrupt {irq}
  apb       {psel penable pwrite paddr pwdata prdata pready pslverr}
  scan      {scan_in scan_out}
  test      {scan_en test_mode}
  resets    {rst_n presetn}
}

proc port_group {name} {
  regsub {\[\d+\]$} $name "" base
  foreach {group names} $::port_groups {
    if {$base in $names} {
      return $group
    }
  }
  return ""
}

# Ports named by the delays and case analysis of SDC lines already read
proc constrained_ports {lines} {
  set names {}
  foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay|set_case_analysis)\s} $line]} {
      continue
    }
    foreach query [regexp -all -inline {\[(?:get_ports|all_inputs|all_outputs)[^\]\[]*(?:\[[^\]]*\][^\]\[]*)*\]} $line] {
      foreach port [uplevel #0 [string range $query 1 end-1]] {
        lappend names [get_full_name $port]
      }
    }
  }
  return [lsort -unique $names]
}

# ---------------------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------------------
# Worst setup and hold slack of every port group, in the order of
# port_groups, into the file named. A port held by case analysis counts as
# held. Returns the ports that no delay or case analysis names, and those
# that have one but no timed path, such as an input that the block leaves
# unconnected.
proc worst_slack {port kind} {
  set worst ""
  foreach path [find_timing_paths -through $port -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_port_groups {file_name constrained} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set worst {}
  set unconstrained {}
  set untimed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
      continue
    }
    if {$name ni $constrained || [port_group $name] eq ""} {
      lappend unconstrained $name
      continue
    }
    set group [port_group $name]
    if {[sta::pin_case_logic_value [sta::find_pin $name]] in {0 1}} {
      dict set worst $group held 1
      continue
    }
    set timed 0
    foreach {kind side} {setup max hold min} {
      set slack [worst_slack $port $side]
      if {$slack eq ""} {
        continue
      }
      set timed 1
      if {![dict exists $worst $group $kind] || $slack < [dict get $worst $group $kind]} {
        dict set worst $group $kind $slack
      }
    }
    if {!$timed} {
      lappend untimed $name
    }
  }

  set file [open $file_name w]
  puts $file [format "%-10s %9s %9s" group setup hold]
  foreach {group names} $::port_groups {
    set cells {}
    foreach kind {setup hold} {
      if {[dict exists $worst $group $kind]} {
        lappend cells [format %.3f [dict get $worst $group $kind]]
      } elseif {[dict exists $worst $group held]} {
        lappend cells held
      } else {
        lappend cells --
      }
    }
    puts $file [format "%-10s %9s %9s" $group {*}$cells]
  }
  puts $file "untimed: [lsort -dictionary $untimed]"
  close $file
  return [list [lsort -dictionary $unconstrained] [lsort -dictionary $untimed]]
}

# ---------------------------------------------------------------------------
# Reading a delivered SDC
# ---------------------------------------------------------------------------
# Commands of the SDC standard that a delivered file may hold, and the
# object queries that may stand inside them
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_uncertainty set_clock_transition set_propagated_clock
  set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_max_transition
  set_max_fanout set_max_capacitance set_units current_design
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks}

# Reads the file one command at a time and returns the commands read, the
# number left out as inside the block, and the failures.
# A command that names cells or pins reaches inside the block. With inside
# set to skip, such a command is counted and left out, because a model has
# no inner objects, and an exception left without its cells would widen to
# every path of its clock. Every other command must be an SDC command with
# no variable, no file path, and must run without an error or a warning.
proc read_delivered_sdc {sdc_file inside} {
  set file [open $sdc_file]
  set lines [split [read $file] \n]
  close $file

  set read {}
  set skipped 0
  set failures {}
  set command ""
  set first 0
  set number 0
  foreach line $lines {
    incr number
    if {$command eq ""} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      set first $number
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""

    set name [lindex [regexp -inline {^\S+} $text] 0]
    set queries [lmap {match query} [regexp -all -inline {\[\s*([A-Za-z_]\w*)} $text] {set query}]
    if {$name ni $::sdc_commands} {
      lappend failures "line $first: $name is no SDC command"
      continue
    }
    set others [lmap query $queries {expr {$query in $::sdc_queries ? "" : $query}}]
    if {[string trim [join $others]] ne ""} {
      lappend failures "line $first: [string trim [join $others]] is no SDC object query"
      continue
    }
    if {[regexp {\$} $text]} {
      lappend failures "line $first: a Tcl variable"
      continue
    }
    if {[regexp {(^|[\s\{\"])(/|~|\.\./)} $text]} {
      lappend failures "line $first: a file path"
      continue
    }
    if {$inside eq "skip" && ("get_cells" in $queries || "get_pins" in $queries)} {
      incr skipped
      continue
    }

    sta::redirect_string_begin
    set status [catch {uplevel #0 $text} message]
    set output [sta::redirect_string_end]
    if {$status} {
      lappend failures "line $first: $message"
    } elseif {[regexp {\[(WARNING|ERROR) [^\]]*\][^\n]*} $output warning]} {
      lappend failures "line $first: $warning"
    } else {
      lappend read $text
    }
  }
  return [list $read $skipped $failures]
}
