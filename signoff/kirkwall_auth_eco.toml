# ===========================================================================
# kirkwall_auth_eco.toml  Sign-off configuration of the ECO revision
# ===========================================================================

include = ["signoff/kirkwall_auth.limits.toml", "signoff/kirkwall_auth.common.toml", "signoff/kirkwall_auth.modes.toml",
           "signoff/kirkwall_auth.sources.toml"]
name    = "kirkwall_auth_eco"
design  = "eco/design.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The patched sources and the synthesis of the patched RTL stand in
# build/eco, made by make eco
[files]
synth = "build/eco/synth/kirkwall_auth.v"
def   = "build/eco/flow/7_eco.def"
gds   = "build/eco/flow/7_eco.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
[frozen]
start  = "build/flow/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*chip_km1*", "u_code_expander.guard_block*", "u_code_expander.guard_pending*",
          "u_regs.irq_status[2]*", "u_regs.irq_enable[2]*"]
reason = "the ten new registers of ECO A and ECO B join existing clock leaves as sinks; no tree cell is added or moved"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 400
