# ===========================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ===========================================================================

source [file join [file dirname [info script]] handoff_timing.tcl]

# Routed block at one corner
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF)

# The project's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ---------------------------------------------------------------------------
# Clock arrival behind the port budgets
# ---------------------------------------------------------------------------
# at_mean_arrival names the register nearest the mean arrival. A setup
# budget counts from its late arrival and a hold budget from its early one,
# so those two replace the reference pin.
set arrival {}
proc clock_arrival {clock} {
  if {![dict exists $::arrival $clock]} {
    set words [at_mean_arrival $clock]
    if {[lindex $words end-1] ne "-reference_pin"} {
      error "at_mean_arrival gave no register for $clock: $words"
    }
    set pin [lindex $words end]
    dict set ::arrival $clock register [get_full_name $pin]
    dict set ::arrival $clock mean [mean_clock_arrival $clock]
    dict set ::arrival $clock early [get_property $pin arrival_min_rise]
    dict set ::arrival $clock late [get_property $pin arrival_max_rise]
  }
  return [dict get $::arrival $clock]
}

# ---------------------------------------------------------------------------
# Constraints as plain SDC
# ---------------------------------------------------------------------------
# The project's file runs a second time in an interpreter of its own, where
# every SDC command writes itself out as a line and every object query
# returns its own text. Variables, conditions and procedures are thereby
# resolved, and comments are copied from the file around them.
proc object_text {query args} {
  return "\[[list $query {*}$args]\]"
}

proc reference_words {clock} {
  return [list -clock $clock -reference_pin $clock]
}

proc sdc_line {command words} {
  set line $command
  foreach word $words {
    if {[string match {\[*\]} $word]} {
      append line " " $word
    } else {
      append line " " [list $word]
    }
  }
  return $line
}

# set_input_delay and set_output_delay with a reference pin get the plain
# number against the clock port
proc resolve_budget {command words} {
  set index [lsearch -exact $words -reference_pin]
  set clock [lindex $words $index+1]
  set words [lreplace $words $index $index+1]
  if {"-max" in $words} {
    set time [dict get [clock_arrival $clock] late]
  } elseif {"-min" in $words} {
    set time [dict get [clock_arrival $clock] early]
  } else {
    error "$command against the mean arrival of $clock needs -max or -min"
  }
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-clock"} {
      incr index
    } elseif {[string is double -strict $word]} {
      return [lreplace $words $index $index [format %.3f [expr {$word + $sign * $time}]]]
    }
  }
  error "$command without a delay: $words"
}

set emitted {}
proc emit {command args} {
  if {$command in {set_input_delay set_output_delay} && "-reference_pin" in $args} {
    set args [resolve_budget $command $args]
  }
  lappend ::emitted [sdc_line $command $args]
  return ""
}

interp create constraints
constraints eval {set ::clock_tree_built 1}
foreach query $sdc_queries {
  constraints alias $query object_text $query
}
foreach command $sdc_commands {
  constraints alias $command emit $command
}
constraints alias at_mean_arrival reference_words

# The file of sign-off's procedures that the SDC sources is loaded in this
# session already, so its source line writes nothing
constraints alias source list

# Paragraphs of the project's file, each with its comments and commands.
# A paragraph whose commands write nothing, such as the source line and the
# separator set-up, is left out with its comments.
set file [open $::env(SDC)]
set paragraphs [regsub -all {\n[ \t]*\n([ \t]*\n)*} [string trim [read $file]] "\x01"]
close $file
set paragraphs [split $paragraphs "\x01"]

set body {}
set pending ""
foreach paragraph [lrange $paragraphs 1 end] {
  set paragraph [expr {$pending eq "" ? $paragraph : "$pending\n\n$paragraph"}]
  if {![info complete $paragraph]} {
    set pending $paragraph
    continue
  }
  set pending ""
  set lines {}
  set code 0

  # A ruled title stays even where the paragraph under it goes
  set title {}
  if {[regexp {^(# -+\n#[^\n]*\n# -+)\n(.*)$} $paragraph -> heading paragraph]} {
    set title [list $heading]
  }

  set command ""
  set ::emitted {}
  foreach line [split $paragraph \n] {
    if {$command eq "" && [regexp {^\s*#} $line]} {
      lappend lines $line
      continue
    }
    append command $line \n
    if {[info complete $command]} {
      set code 1
      set ::emitted {}
      constraints eval $command
      lappend lines {*}$::emitted
      set command ""
    }
  }
  if {!$code || [llength [lsearch -all -inline -not -regexp $lines {^\s*#}]]} {
    lappend body [join [concat $title $lines] \n]
  } elseif {[llength $title]} {
    lappend body [lindex $title 0]
  }
}
if {$pending ne ""} {
  error "the end of $::env(SDC) is not a complete command"
}

# Every object query of the new file must match in this block, as it did
# when the project's file was read
foreach query [lsort -unique [regexp -all -inline {\[(?:get_\w+|all_\w+)[^\]\[]*(?:\[[^\]]*\][^\]\[]*)*\]} [join $body \n]]] {
  sta::redirect_string_begin
  set objects [uplevel #0 [string range $query 1 end-1]]
  set output [sta::redirect_string_end]
  if {![llength $objects] || [regexp {WARNING|ERROR} $output]} {
    error "$query matches nothing in the block: $output"
  }
}

# Port timing by the project's file, for the read-back to compare with
set lines [split [join $body \n] \n]
set ports_file [file join $::env(REPORTS) handoff_$::env(MODE)_$::env(CORNER).ports]
lassign [report_port_groups $ports_file [constrained_ports $lines]] unconstrained untimed
if {[llength $unconstrained]} {
  error "the project's constraints leave ports unconstrained: $unconstrained"
}
puts "handoff sdc: ports without a timed path: $untimed"

# ---------------------------------------------------------------------------
# Delivered file
# ---------------------------------------------------------------------------
regexp -line {^#\s*\S+\.sdc\s+(.*)$} [lindex $paragraphs 0] -> title
set name [file tail $::env(SDC_OUT)]
set rule "# [string repeat = 75]"
set header [list $rule "# $name  $title, $::env(CORNER) corner" $rule]

set text "Written by handoff_sdc.tcl from the project's [file tail $::env(SDC)] on the\
  routed block ([file tail $::env(DEF_IN)], [file tail $::env(SPEF)]) at the $::env(CORNER) corner. The\
  port budgets count from the mean clock arrival at the block's registers, as at\
  sign-off, and stand here as plain delays against the clock ports. A setup budget\
  (-max) holds the late arrival at the register nearest the mean, a hold budget\
  (-min) its early arrival, added to an input delay and taken from an output\
  delay. Arrivals at this corner, in ns:"
set line "#"
foreach word [regexp -all -inline {\S+} $text] {
  if {[string length "$line $word"] > 75} {
    lappend header $line
    set line "#"
  }
  append line " " $word
}
lappend header $line "#"
lappend header [format "#   %-6s %6s %6s %6s  %s" Clock Mean Early Late "Register nearest the mean"]
foreach clock [lsort [dict keys $arrival]] {
  set times [lmap key {mean early late} {format %.3f [dict get $arrival $clock $key]}]
  lappend header [format "#   %-6s %6s %6s %6s  %s" $clock {*}$times [dict get $arrival $clock register]]
}

set file [open $::env(SDC_OUT) w]
puts $file [join $header \n]
puts $file ""
puts $file [join $body \n\n]
close $file
puts "handoff sdc: $name, [llength [regexp -all -line -inline {^[a-z]} [join $body \n]]] commands"
