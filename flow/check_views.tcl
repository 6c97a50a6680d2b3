# ===========================================================================
# check_views.tcl  Reads a hand-off's model and abstract as a chip would
# ===========================================================================
# The block is one cell of a top whose ports carry the block's pin names,
# so the delivered SDC reads at the top unchanged.

source [file join [file dirname [info script]] handoff_timing.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(DESIGN).lef
read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_LIB)

set library [file rootname [file tail $::env(VIEW_LIB)]]
if {[get_name [get_libs $library]] ne $library} {
  error "$::env(VIEW_LIB) holds no library $library"
}

# ---------------------------------------------------------------------------
# Pins of the abstract
# ---------------------------------------------------------------------------
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "the LEF holds no macro $::env(DESIGN)"
}
set buses {}
set lef_bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  lappend lef_bits $name
  set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}

# Both views must name the same bits. A bus of the model is left out and
# its bits are compared.
set liberty_names [lmap pin [get_lib_pins -of_objects [get_lib_cells $library/$::env(DESIGN)]] {get_name $pin}]
set liberty_bits {}
foreach name $liberty_names {
  if {[lsearch -glob $liberty_names "$name\\\[*"] < 0} {
    lappend liberty_bits $name
  }
}
puts "read back: [llength $lef_bits] LEF signal pins, [llength $liberty_bits] Liberty pins"
if {[lsort $lef_bits] ne [lsort $liberty_bits]} {
  error "the Liberty model and the LEF disagree on the block's pins"
}

# ---------------------------------------------------------------------------
# Top with the block alone
# ---------------------------------------------------------------------------
set top [file join $::env(REPORTS) top_$::env(MODE)_$::env(CORNER).v]
set file [open $top w]
set ports {}
set declarations {}
set connections {}
dict for {name shape} $buses {
  lassign $shape direction width
  lappend ports $name
  lappend declarations [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  lappend connections "    .$name\($name\)"
}
puts $file "module block_top ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $::env(DESIGN) u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $top
link_design block_top

# ---------------------------------------------------------------------------
# Delivered constraints and port timing
# ---------------------------------------------------------------------------
lassign [read_delivered_sdc $::env(VIEW_SDC) skip] read skipped failures
foreach failure $failures {
  puts "read back: $::env(VIEW_SDC) $failure"
}

set ports [file join $::env(REPORTS) model_$::env(MODE)_$::env(CORNER).ports]
lassign [report_port_groups $ports [constrained_ports $read]] unconstrained untimed
if {[llength $unconstrained]} {
  puts "read back: unconstrained ports $unconstrained"
}

puts "read back: model $::env(MODE) $::env(CORNER), [llength $read] commands read,\
  $skipped inside the block, [llength $failures] unread, [llength $unconstrained] ports unconstrained"
if {[llength $failures] || [llength $unconstrained]} {
  exit 1
}
