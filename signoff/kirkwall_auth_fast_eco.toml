# ===========================================================================
# kirkwall_auth_fast_eco.toml  Sign-off configuration of ECO D
# ===========================================================================

include = ["signoff/kirkwall_auth_fast.limits.toml", "signoff/kirkwall_auth.common.toml",
           "signoff/kirkwall_auth_fast.modes.toml", "signoff/kirkwall_auth.sources.toml"]
name    = "kirkwall_auth_fast_eco"
design  = "fast_eco/design.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The three times patched sources stand in build/fast_eco/src, made by
# make fast-eco-source, and their synthesis at 8.145 ns in build/fast_eco
[files]
synth = "build/fast_eco/synth/kirkwall_auth.v"
def   = "build/fast_eco/flow/7_fast_eco.def"
gds   = "build/fast_eco/flow/7_fast_eco.gds"

# ---------------------------------------------------------------------------
# Metal only
# ---------------------------------------------------------------------------
# Counted from the grade's final layout: every cell in its place, fill too,
# and the power grid's own layers untouched
[frozen]
start  = "build/fast/flow/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
