# ===========================================================================
# sram_lead.tcl  Clock lead of the 1024x64 SRAMs over their registers
# ===========================================================================

# Early and late arrival at a pin, with the derates of the setup check
proc arrival_pair {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising arrival at [get_full_name $pin]: $text"
  }
  list $early $late
}

# Lead of an SRAM's clock pin over its own arrival registers: the earliest
# register's early arrival less the SRAM pin's late arrival, at the slow
# corner, as the setup check of the read counts them
proc sram_lead {sram registers} {
  set pin   [get_pins [$sram getName]/A_CLK]
  set late  [lindex [arrival_pair $pin func_slow] 1]
  set early [tcl::mathfunc::min {*}[lmap register $registers {lindex [arrival_pair $register func_slow] 0}]]
  expr {$early - $late}
}

# Clock pins of the registers whose data input an SRAM's read data drives
# directly
proc arrival_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst eq $sram || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set cell [get_cells [$inst getName]]
      lappend registers {*}[get_pins -of_objects $cell -filter "is_register_clock==1"]
    }
  }
  if {[llength $registers] == 0} {
    error "no arrival registers at [$sram getName]"
  }
  return $registers
}

# Short name of an SRAM for the cells and nets of its clock branch, such
# as snapshot2 for g_snapshot[2].u_sram_s.u_macro
proc sram_label {sram} {
  if {![regexp {^g_(\w+)\\?\[(\d+)\\?\]} [$sram getName] -> kind index]} {
    error "no label for [$sram getName]"
  }
  return $kind$index
}

# Buffers in series at an SRAM's clock pin, one at a time, while the lead
# stays at the aim or above. The buffer that takes it below is taken out
# again. ESTIMATE gives the parasitics of the new nets, or is empty where
# an extraction stands and the new nets are short. Returns the lead, the
# count of buffers added and the nets whose pins changed.
proc trim_sram_lead {sram aim estimate} {
  set registers [arrival_registers $sram]
  set label     [sram_label $sram]
  set clock_pin [$sram findITerm A_CLK]
  set lead      [sram_lead $sram $registers]
  set series    0
  set nets      [list [$clock_pin getNet]]
  while {$lead > $aim && $series < 8} {
    set feed [$clock_pin getNet]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$sram getName]/A_CLK] \
      -buffer_name ${label}_clock_delay -net_name ${label}_clock_delay_net
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    set trial [sram_lead $sram $registers]
    if {$trial < $aim} {
      set delay_net [$clock_pin getNet]
      foreach iterm [$delay_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set delay [$iterm getInst]
        }
      }
      $clock_pin disconnect
      $clock_pin connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $delay_net
      if {$estimate ne ""} {
        estimate_parasitics $estimate
      }
      break
    }
    set lead $trial
    incr series
    lappend nets [$clock_pin getNet]
  }
  list $lead $series $nets
}

# Series buffers at an SRAM's clock pin taken out again, the one at the pin
# first, while the lead stays under a floor. Returns the lead, the count
# of buffers taken out and the nets whose pins changed.
proc untrim_sram_lead {sram floor} {
  set registers [arrival_registers $sram]
  set clock_pin [$sram findITerm A_CLK]
  set lead      [sram_lead $sram $registers]
  set removed   0
  set nets      {}
  while {$lead < $floor} {
    set net [$clock_pin getNet]
    set delay ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *_clock_delay* [[$iterm getInst] getName]]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay eq ""} {
      break
    }
    set feed [[$delay findITerm A] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $clock_pin connect $feed
    lappend nets $feed
    incr removed
    set lead [sram_lead $sram $registers]
  }
  list $lead $removed $nets
}

