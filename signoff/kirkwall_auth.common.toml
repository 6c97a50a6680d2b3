# ===========================================================================
# kirkwall_auth.common.toml  Sign-off settings shared by every configuration
# ===========================================================================

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan and crossings
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched by location in the layout flow"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn", "u_core_reset.stage2", "u_apb_bridge.*"]
modes  = ["shift"]
reason = "test_mode takes each reset from its pin and the chains shift through every flop, so shift mode has no functional crossing"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_apb_reset.stage1", "u_apb_reset.stage2"]
modes  = ["func"]
reason = "asynchronous resets, released through kw_reset_sync in their own domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
to     = ["u_apb_bridge.u_core_reset_pclk.stage1", "u_apb_bridge.u_core_reset_pclk.stage2"]
reason = "the core reset state enters pclk through kw_reset_sync and then kw_sync, so the bridge sees it only at pclk edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "request and acknowledge of the four-phase handshake, each through kw_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write"]
reason = "held stable from before the request rises until the acknowledge is seen low, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.hold_rdata", "u_apb_bridge.hold_error"]
reason = "held stable from before the acknowledge rises until the next request, and taken by pclk only after the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Benches beside the testbench
# ---------------------------------------------------------------------------
# The edges at which the core reset takes and leaves the message and result
# ports, which the testbench sees only after its settling cycles
[[extra_bench]]
top      = "tb_reset_ports"
files    = ["tests/ports/tb_reset_ports.sv"]
plusargs = ["+edges=all"]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["res_tag[4]"]
reason = "bit 3 of the lane number is zero with six or eight lanes"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are word wide and the byte offset is ignored"

[[allow]]
what   = "unread_input"
names  = ["penable"]
reason = "a transfer starts on psel in the setup phase, and pready is registered, so it never rises in a setup phase"

# ---------------------------------------------------------------------------
# Port budgets beyond the specification's
# ---------------------------------------------------------------------------
# Scan ports are timed on clk in both modes, with the project's own budget
[[timing.port]]
name      = ["scan_in", "scan_en", "test_mode"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = ["scan_out"]
output_ns = [0.0, 4.0]

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name     = ["smp_valid", "smp_i", "smp_q"]
modes    = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name      = ["msg_valid", "msg_data", "msg_last", "msg_ready"]
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = ["res_valid", "res_data", "res_tag", "res_ready"]
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["irq"]
modes     = ["shift"]
output_ns = [0.0, 4.9]

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 9.0]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "pass_start_ns"
to_ns    = "pass_end_ns"
