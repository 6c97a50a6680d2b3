# ===========================================================================
# reset_clear.tcl  Core reset through clear pins into SRAM request logic
# ===========================================================================

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
# A layout, or a netlist for the faults
if {[string match *.odb $::env(LAYOUT)]} {
  read_db $::env(LAYOUT)
} elseif {[string match *.v $::env(LAYOUT)]} {
  read_verilog $::env(LAYOUT)
  link_design kirkwall_auth
} else {
  read_def $::env(LAYOUT)
}
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# The timer leaves preset and clear arcs out by default, so a clear that
# reaches a flop's output, and the logic after it, would not be timed
set sta_preset_clear_arcs_enabled 1

set failed 0
proc fail {text} {
  puts "FAIL  reset_clear  $text"
  set ::failed 1
}

# ---------------------------------------------------------------------------
# Core reset and the SRAM pins
# ---------------------------------------------------------------------------
# stage4 asserts the core's reset just after a clk edge. No flop that it
# clears may drive an SRAM pin, so the access registered at that edge
# reaches the SRAM whole at the next one.
set core_reset [get_cells {u_core_reset.stage4*}]
set sram_pins {}
foreach cell [get_cells -hierarchical *u_macro*] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/A_(ADDR|DIN|MEN|WEN|REN|BM)} [get_full_name $pin]]} {
      lappend sram_pins $pin
    }
  }
}
if {[llength $core_reset] == 0} {
  fail "no u_core_reset.stage4 in the layout"
} elseif {[llength $sram_pins] < 9 * 40} {
  fail "only [llength $sram_pins] SRAM input pins found"
} else {
  set ends [find_timing_paths -from $core_reset -to $sram_pins -unconstrained -path_delay max \
              -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    fail "the core reset clears a driver of [get_full_name [$end pin]]"
  }
  puts "reset_clear: [llength $sram_pins] SRAM input pins, [llength $ends] reached by the core reset"
}

# The clear must not reach the inputs of the request registers, the
# write-data and address flops in front of the SRAMs or the enables of
# their clock gates before the edge that asserts it has taken them
set targets {}
foreach pattern {
  {u_verifier.u_request.*} {u_code_expander.u_request.*} {u_snapshot.u_request.*}
  {u_verifier.va_wdata*} {u_verifier.vb_wdata*}
  {u_code_expander.l_addr*} {u_code_expander.l_wdata*} {u_code_expander.r_addr*} {u_code_expander.r_wdata*}
  {u_snapshot.s_wdata*}
} {
  foreach cell [get_cells $pattern] {
    set pin [get_pins -quiet -of_objects $cell -filter "name == D"]
    if {[llength $pin] == 1} {
      lappend targets $pin
    }
  }
}
foreach pattern {{u_verifier.u_clock_gate.u_gate*} {u_code_expander.u_clock_gate.u_gate*}} {
  foreach cell [get_cells $pattern] {
    lappend targets [get_pins -of_objects $cell -filter "name == GATE"]
  }
}
set worst ""
if {[llength $targets] < 200} {
  fail "only [llength $targets] request, data and gate enable pins found"
} elseif {[llength $core_reset] > 0} {
  set ends [find_timing_paths -from $core_reset -to $targets -path_delay min -group_path_count 100000 \
              -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    fail "no timed path from the core reset into the request logic"
  }
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  if {$worst ne ""} {
    puts [format "reset_clear: %d request, data and gate enable pins from the core reset, worst hold slack %.3f ns at %s" \
            [llength $ends] [expr {[lindex $worst 0] * 1e9}] [lindex $worst 1]]
    if {[lindex $worst 0] < 0} {
      fail [format "the core reset reaches %s %.3f ns early" [lindex $worst 1] [expr {-[lindex $worst 0] * 1e9}]]
    }
  }
}

# ---------------------------------------------------------------------------
# Port reset reaches the ports alone
# ---------------------------------------------------------------------------
# stage2 clears between clk edges, so nothing in the core may depend on it
# but the two port flops, the pclk half's view of the core and stage3. Scan
# data pins are the next flops of a chain and do not count.
set port_reset [get_cells {u_core_reset.stage2*}]
if {[llength $port_reset] == 0} {
  fail "no u_core_reset.stage2 in the layout"
} else {
  set ends [find_timing_paths -from $port_reset -unconstrained -path_delay max -group_path_count 100000 \
              -endpoint_path_count 1]
  set allowed {^(msg_ready|res_valid)$|/(SCD|RESET_B)$|^u_core_reset\.stage3[^/]*/D$|^u_apb_bridge\.u_core_(reset_pclk|up_sync)\.}
  set reached 0
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {[regexp {^(msg_ready|res_valid)$} $name]} {
      incr reached
    }
    if {![regexp $allowed $name]} {
      fail "the port reset reaches $name"
    }
  }
  puts "reset_clear: port reset reaches [llength $ends] endpoints, $reached of the ports msg_ready and res_valid"
  if {$reached != 2} {
    fail "the port reset reaches $reached of the ports msg_ready and res_valid"
  }
}

if {!$failed} {
  puts [format "PASS  reset_clear  no SRAM pin behind a cleared flop, hold slack %.3f ns at %s, port reset at the ports alone" \
          [expr {[lindex $worst 0] * 1e9}] [lindex $worst 1]]
}
exit $failed
