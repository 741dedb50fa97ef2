# ---------------------------------------------------------------------------
# pri_modes.toml   Modes of pri and pri_eco, which share their constraints
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pri_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pri_shift.sdc"]

