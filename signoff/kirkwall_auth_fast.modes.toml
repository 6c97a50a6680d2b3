# ===========================================================================
# kirkwall_auth_fast.modes.toml  Modes of the 122.76 MHz grade
# ===========================================================================

# Scan shift runs at 40 ns in both grades, so the shift constraints are shared
[[mode]]
name = "func"
sdc  = ["constraints/kirkwall_auth_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kirkwall_auth_shift.sdc"]
