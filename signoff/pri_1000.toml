# ---------------------------------------------------------------------------
# pri_1000.toml   Sign-off configuration of the speed grade pri_1000
# ---------------------------------------------------------------------------
# clk at 1000 MHz on the updated kit. Ports, macros, scan, crossings and
# allowed constants are pri's (signoff/pri_common.toml); the modes take the
# grade's constraints.
include = ["signoff/pri_1000.limits.toml", "signoff/pri_common.toml"]
design  = "design_pri_1000.json"

# The final database is that of the grade's scripted ECO stage on its
# routed layout (flow/pri_1000_eco.mk).
[files]
synth = "build/pri_1000/1_synth.v"
def   = "build/pri_1000/5_7_eco_fill.def"
gds   = "build/pri_1000/6_final.gds"

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Extraction with the updated kit's rules (M1 to M7 capacitance times
# 1.12), which make kit derives, at every corner.
[vars]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "SS"
role = "slow"
rcx  = "$rcx"

[[corner]]
name = "TT"
role = "typical"
rcx  = "$rcx"

[[corner]]
name = "FF"
role = "fast"
rcx  = "$rcx"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pri_1000_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pri_1000_shift.sdc"]
