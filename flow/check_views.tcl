# ===========================================================================
# check_views.tcl  Reads a hand-off's views back as a chip flow would
# ===========================================================================
# The block is linked as one cell of a small top whose ports it drives, from
# its LEF and one Liberty model. Every LEF pin must have a Liberty pin, the
# clocks must reach the model's registers, and paths must run through it at
# the specification's periods.

read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)

# ---------------------------------------------------------------------------
# Pins of the abstract
# ---------------------------------------------------------------------------
set master [[ord::get_db] findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
  error "the LEF holds no macro $::env(DESIGN)"
}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    set width [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index + 1) : $index + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}

# ---------------------------------------------------------------------------
# Top with the block alone
# ---------------------------------------------------------------------------
set top [file join $::env(REPORTS) views_top.v]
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
puts $file "module views_top ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $::env(DESIGN) u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file

read_verilog $top
link_design views_top

set cell [get_cells u_block]

# Both views must name the same bits; a bus of the model is left out and
# its bits are compared
set lef_bits [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
set liberty_names [lmap pin [get_lib_pins -of_objects [get_lib_cells */$::env(DESIGN)]] {get_name $pin}]
set liberty_bits [lsort [lmap name $liberty_names {
  expr {[lsearch -glob $liberty_names "$name\\\[*"] >= 0 ? [continue] : $name}
}]]
puts "views: [llength $lef_bits] LEF signal pins, [llength $liberty_bits] Liberty pins"
if {$lef_bits ne $liberty_bits} {
  error "the Liberty model and the LEF disagree on the block's pins"
}

# ---------------------------------------------------------------------------
# Timing through the model
# ---------------------------------------------------------------------------
create_clock -name clk  -period 9.775 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_input_delay  0 -clock clk [get_ports {msg_* res_ready smp_*}]
set_output_delay 0 -clock clk [get_ports {msg_ready res_valid res_data* res_tag* irq}]
set_input_delay  0 -clock pclk [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay 0 -clock pclk [get_ports {prdata* pready pslverr}]

foreach port {msg_valid {res_data[0]} {prdata[0]}} {
  set paths [find_timing_paths -path_delay max -through [get_ports $port]]
  if {[llength $paths] == 0} {
    error "no timed path through $port in the model"
  }
}
report_checks -path_delay min_max -group_path_count 2 -format end
report_worst_slack -max
report_worst_slack -min
puts "views: read back, [llength [get_pins -of_objects $cell]] pins timed through the model"
