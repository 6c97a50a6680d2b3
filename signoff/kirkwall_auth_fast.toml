# ===========================================================================
# kirkwall_auth_fast.toml  Sign-off configuration of the 122.76 MHz grade
# ===========================================================================

include = ["signoff/kirkwall_auth_fast.limits.toml", "signoff/kirkwall_auth.common.toml",
           "signoff/kirkwall_auth_fast.modes.toml", "signoff/kirkwall_auth.sources.toml"]
name    = "kirkwall_auth_fast"
design  = "fast/design.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# ECO C's twice-patched sources stand in build/eco_c/src, made by
# make eco-c-source, and the grade's own build in build/fast
[files]
synth = "build/fast/synth/kirkwall_auth.v"
def   = "build/fast/flow/6_final.def"
gds   = "build/fast/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Drop-in outline
# ---------------------------------------------------------------------------
# The grade replaces ECO C in the chip without a new floorplan, so its
# outline and pins are held to ECO C's final layout. The feed points of the
# chip grid then stay those of the 102.3 MHz grade.
[frozen]
start  = "build/eco_c/flow/8_eco_c.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade is laid out anew from synthesis on ECO C's outline and pins"
