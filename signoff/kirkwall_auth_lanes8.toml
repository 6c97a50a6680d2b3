# ===========================================================================
# kirkwall_auth_lanes8.toml  Sign-off configuration of the eight-lane derivative
# ===========================================================================

include = ["signoff/kirkwall_auth_lanes8.limits.toml", "signoff/kirkwall_auth.common.toml", "signoff/kirkwall_auth.modes.toml",
           "signoff/kirkwall_auth_lanes8.sources.toml"]
name    = "kirkwall_auth_lanes8"
design  = "lanes8/design.json"

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
# The top with LANES = 8 and the derivative's layout stand in build/lanes8,
# made by make lanes8
[files]
synth = "build/lanes8/synth/kirkwall_auth.v"
def   = "build/lanes8/flow/6_final.def"
gds   = "build/lanes8/flow/6_final.gds"
