# ---------------------------------------------------------------------------
# pri_eco.toml   Sign-off configuration of the kit-update ECO level
# ---------------------------------------------------------------------------
include = ["signoff/pri_eco.limits.toml", "signoff/pri_common.toml", "signoff/pri_modes.toml"]
design  = "design.json"

# The kit update changes no function, so the frozen synthesized netlist
# stays the reference; the layout is the ECO's.
[files]
synth = "build/pri/1_synth.v"
def   = "build/pri_eco/eco_final.def"
gds   = "build/pri_eco/eco_final.gds"

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# The kit update's extraction rules, derived at build time, by default. The
# table of both RC sets times this layout with the kit's own rules too:
# -D rcx=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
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
# Frozen
# ---------------------------------------------------------------------------
# Ports, pin shapes, pin order and outline stay as frozen. Logic is not
# kept, since networks that replace cells without a permitted size are
# neither sizes, buffers nor inverter pairs; equivalence with the frozen
# synthesized netlist proves the function instead. The netlist and the
# placement change with every swap and its legalization, and the clock tree
# with its SLVT clock gates, which become LVT.
[frozen]
start = "build/pri/5_3_fill.def"
keep  = ["ports", "pins", "pin_order", "outline"]
