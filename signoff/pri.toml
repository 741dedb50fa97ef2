# ---------------------------------------------------------------------------
# pri.toml   Sign-off configuration of pri
# ---------------------------------------------------------------------------
include = ["signoff/pri.limits.toml", "signoff/pri_common.toml", "signoff/pri_modes.toml"]
design  = "design.json"

# The routed and filled layout is given as its DEF, which sign-off's own
# sessions read; the layout tool's .odb is not theirs to read.
[files]
synth = "build/pri/1_synth.v"
def   = "build/pri/5_3_fill.def"
gds   = "build/pri/6_final.gds"

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# The kit's extraction rules by default. The table of both RC sets times
# this layout with the kit update's rules too: -D rcx=build/kit/rcx_patterns.rules
[vars]
rcx = "$FLOW_HOME/platforms/asap7/rcx_patterns.rules"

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
