# ===========================================================================
# kirkwall_auth_shift.sdc  Scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester runs both clocks at 25 MHz
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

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
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets below count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge  [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# ---------------------------------------------------------------------------
# clk and pclk: test controls
# ---------------------------------------------------------------------------
# scan_en and test_mode are held high through the shift and only change
# between patterns, but they are timed as inputs of both clocks so that the
# scan enable tree and the reset bypass are checked in this mode too
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_edge  -max 4.0 $test_controls
set_input_delay {*}$clk_edge  -min 0.0 $test_controls
set_input_delay {*}$pclk_edge -max 4.0 $test_controls -add_delay
set_input_delay {*}$pclk_edge -min 0.0 $test_controls -add_delay

# ---------------------------------------------------------------------------
# clk and pclk: scan ports
# ---------------------------------------------------------------------------
# Chains 0 to 6 run on clk and chain 7 on pclk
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
# clk: samples, key messages, results, interrupt
# ---------------------------------------------------------------------------
# Functional ports keep their budgets, which the slow clock leaves loose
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
# With test_mode high rst_n reaches every clk register straight from its
# pin. It is still asserted at any time, so it gets a bound that covers
# its buffer tree and no hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The same holds for presetn and the pclk registers
set_input_delay 0.0 -clock pclk [get_ports presetn]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports presetn]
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

# The tester gives the two clocks no fixed phase, and no chain crosses
# between them, so the functional crossings keep the bounds and the missing
# hold check of functional mode.
set request [unit_cells {u_apb_bridge.request*}]
set_max_delay 4.0 -ignore_clock_latency -from $request -to [unit_cells {u_apb_bridge.u_req_sync.stage1*}]
set_false_path -hold -from $request -to [unit_cells {u_apb_bridge.u_req_sync.stage1*}]

# Acknowledge level into kw_sync on pclk, as in functional mode
set acknowledge [unit_cells {u_apb_bridge.acknowledge*}]
set_max_delay 4.0 -ignore_clock_latency -from $acknowledge -to [unit_cells {u_apb_bridge.u_ack_sync.stage1*}]
set_false_path -hold -from $acknowledge -to [unit_cells {u_apb_bridge.u_ack_sync.stage1*}]

# Core reset state into u_core_reset_pclk, as in functional mode
set core_reset [unit_cells {u_core_reset.stage2*}]
set_max_delay 5.0 -ignore_clock_latency -from $core_reset -to [unit_cells {u_apb_bridge.u_core_reset_pclk.stage*}]
set_false_path -hold -from $core_reset -to [unit_cells {u_apb_bridge.u_core_reset_pclk.stage*}]

# Request hold registers into clk, as in functional mode
set request_hold [unit_cells {u_apb_bridge.hold_write* u_apb_bridge.hold_addr* u_apb_bridge.hold_wdata*}]
set_max_delay 9.775 -ignore_clock_latency -from $request_hold -to [get_clocks clk]
set_false_path -hold -from $request_hold -to [get_clocks clk]

# Response hold registers into pclk, as in functional mode
set response_hold [unit_cells {u_apb_bridge.hold_error* u_apb_bridge.hold_rdata*}]
set_max_delay 20.0 -ignore_clock_latency -from $response_hold -to [get_clocks pclk]
set_false_path -hold -from $response_hold -to [get_clocks pclk]
