# ===========================================================================
# kirkwall_auth.toml  Sign-off configuration of the base revision
# ===========================================================================

include = ["signoff/kirkwall_auth.limits.toml", "signoff/kirkwall_auth.common.toml", "signoff/kirkwall_auth.modes.toml",
           "signoff/kirkwall_auth.sources.toml"]
design  = "design.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
[files]
synth = "build/synth/kirkwall_auth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
