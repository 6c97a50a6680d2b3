# ===========================================================================
# kirkwall_auth_eco_c.toml  Sign-off configuration of ECO C
# ===========================================================================

include = ["signoff/kirkwall_auth.limits.toml", "signoff/kirkwall_auth.common.toml", "signoff/kirkwall_auth.modes.toml",
           "signoff/kirkwall_auth.sources.toml"]
name    = "kirkwall_auth_eco_c"
design  = "eco_c/design.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The twice-patched sources and their synthesis stand in build/eco_c, made
# by make eco-c
[files]
synth = "build/eco_c/synth/kirkwall_auth.v"
def   = "build/eco_c/flow/8_eco_c.def"
gds   = "build/eco_c/flow/8_eco_c.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
# Counted from the base's final layout, so that the goal below holds the
# three late changes together
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*chip_km1*", "u_code_expander.guard_block*", "u_code_expander.guard_pending*",
          "u_regs.irq_status[2]*", "u_regs.irq_enable[2]*",
          "u_regs.g_lane*.late_flip*", "u_code_expander.late_flip*"]
reason = "the new registers of ECO A, B and C join existing clock leaves as sinks; no tree cell is added or moved"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 400
