# ===========================================================================
# kirkwall_auth.modes.toml  Modes of the 102.3 MHz grade
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kirkwall_auth_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kirkwall_auth_shift.sdc"]
