# ===========================================================================
# verifier_unit.sdc  Verifier constraints for gate-level reset runs
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# Ideal, as at synthesis of the block. The gated clock of the unit is
# derived through its clock gate and stays ideal too.
create_clock -name clk -period 9.775 [get_ports clk]

set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set data_in [get_ports {start key_we key_addr[*] key_wdata[*] sig_we sig_addr[*] sig_wdata[*] va_rdata[*] vb_rdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_in
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Control port and SRAMs
# ---------------------------------------------------------------------------
# Every input leaves a register of the control unit or an SRAM arrival
# register, and every output is a register that feeds macro pins or the
# control unit.
set_input_delay  -clock clk -max 1.0 $data_in
set_input_delay  -clock clk -min 0.0 $data_in
set_output_delay -clock clk -max 1.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
# rst_n is asserted at any time, so it has no hold check, and its bound is
# the block's. It has no driving cell because the testbench drives it as an
# ideal step.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 5.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
