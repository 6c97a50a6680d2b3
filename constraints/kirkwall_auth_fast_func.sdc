# ===========================================================================
# kirkwall_auth_fast_func.sdc  Functional mode constraints, 122.76 MHz grade
# ===========================================================================
# The constraints of the 102.3 MHz grade with clk at 8.145 ns. Two lines
# differ from them: the clk period, and the settling bound of the APB
# request's held address and data, which is one clk period. Every port
# budget, uncertainty and derate is the 102.3 MHz grade's, in ns.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 8.145 [get_ports clk]
create_clock -name pclk -period 20.0  [get_ports pclk]

set_clock_uncertainty -setup 0.3  [get_clocks clk]
set_clock_uncertainty -setup 0.6  [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk pclk}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan enable low: the scan muxes and clock gate test enables stay closed
set_case_analysis 0 [get_ports scan_en]

# Test mode low: both resets pass through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets below count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# ---------------------------------------------------------------------------
# clk: samples, key messages, results, interrupt
# ---------------------------------------------------------------------------
set samples [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$clk_edge -max 3.5 $samples
set_input_delay {*}$clk_edge -min 0.0 $samples

set messages_in [get_ports {msg_valid msg_data[*] msg_last}]
set_input_delay  {*}$clk_edge -max 4.4 $messages_in
set_input_delay  {*}$clk_edge -min 0.0 $messages_in
set_output_delay {*}$clk_edge -max 4.4 [get_ports msg_ready]
set_output_delay {*}$clk_edge -min 0.0 [get_ports msg_ready]

set results_out [get_ports {res_valid res_data[*] res_tag[*]}]
set_input_delay  {*}$clk_edge -max 5.3 [get_ports res_ready]
set_input_delay  {*}$clk_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_edge -max 5.3 $results_out
set_output_delay {*}$clk_edge -min 0.0 $results_out

set_output_delay {*}$clk_edge -max 4.9 [get_ports irq]
set_output_delay {*}$clk_edge -min 0.0 [get_ports irq]

# ---------------------------------------------------------------------------
# clk and pclk: scan ports
# ---------------------------------------------------------------------------
# Chains 0 to 6 run on clk and chain 7 on pclk. The budget is the one of
# shift mode, so that the chain ends are placed alike for both modes.
set scan_in_clk   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out_clk  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_edge  -max 4.0 $scan_in_clk
set_input_delay  {*}$clk_edge  -min 0.0 $scan_in_clk
set_output_delay {*}$clk_edge  -max 4.0 $scan_out_clk
set_output_delay {*}$clk_edge  -min 0.0 $scan_out_clk
set_input_delay  {*}$pclk_edge -max 4.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$pclk_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0.0 [get_ports {scan_out[7]}]

# ---------------------------------------------------------------------------
# pclk: APB
# ---------------------------------------------------------------------------
set apb_in  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay  {*}$pclk_edge -max 8.0 $apb_in
set_input_delay  {*}$pclk_edge -min 0.0 $apb_in
set_output_delay {*}$pclk_edge -max 9.0 $apb_out
set_output_delay {*}$pclk_edge -min 0.0 $apb_out

# ---------------------------------------------------------------------------
# Asynchronous reset inputs
# ---------------------------------------------------------------------------
# rst_n is asserted at any time and released through u_core_reset. Its
# input delay only names its clock, the bound replaces a budget, and it has
# no hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, released through u_apb_reset
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------
# Flat netlists join the levels of a cell's path with a dot. Synthesis keeps
# the units as modules and sets unit_separator to a slash before it reads
# this file.
if {![info exists unit_separator]} {
  set unit_separator .
}
proc unit_cells {patterns} {
  get_cells [string map [list . $::unit_separator] $patterns]
}

# The APB request level enters kw_sync on clk. The bound keeps its wire
# short, so the first stage has most of the period to settle, and hold has
# no meaning between asynchronous clocks.
set request [unit_cells {u_apb_bridge.request*}]
set_max_delay 4.0 -ignore_clock_latency -from $request -to [unit_cells {u_apb_bridge.u_req_sync.stage1*}]
set_false_path -hold -from $request -to [unit_cells {u_apb_bridge.u_req_sync.stage1*}]

# The acknowledge level enters kw_sync on pclk, bounded for the same reason
set acknowledge [unit_cells {u_apb_bridge.acknowledge*}]
set_max_delay 4.0 -ignore_clock_latency -from $acknowledge -to [unit_cells {u_apb_bridge.u_ack_sync.stage1*}]
set_false_path -hold -from $acknowledge -to [unit_cells {u_apb_bridge.u_ack_sync.stage1*}]

# The core reset state enters u_core_reset_pclk asynchronously. Its bound
# keeps the assertion as prompt as that of the reset inputs.
set core_reset [unit_cells {u_core_reset.stage2*}]
set_max_delay 5.0 -ignore_clock_latency -from $core_reset -to [unit_cells {u_apb_bridge.u_core_reset_pclk.stage*}]
set_false_path -hold -from $core_reset -to [unit_cells {u_apb_bridge.u_core_reset_pclk.stage*}]

# Write, address and write data are loaded no later than the request rises
# and held until the acknowledge comes back. Settling within one clk period
# puts them ahead of the synchronized request.
set request_hold [unit_cells {u_apb_bridge.hold_write* u_apb_bridge.hold_addr* u_apb_bridge.hold_wdata*}]
set_max_delay 8.145 -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# Read data and error are loaded with the acknowledge and held until the
# request falls. Settling within one pclk period puts them ahead of the
# synchronized acknowledge.
set response_hold [unit_cells {u_apb_bridge.hold_error* u_apb_bridge.hold_rdata*}]
set_max_delay 20.0 -ignore_clock_latency -from $response_hold -to [get_clocks pclk]
set_false_path -hold -from $response_hold -to [get_clocks pclk]
