# ---------------------------------------------------------------------------
# pri.toml   Sign-off configuration of pri
# ---------------------------------------------------------------------------
include = "signoff/pri.limits.toml"
design  = "design.json"

# The routed and filled layout is given as its DEF, which sign-off's own
# sessions read; the layout tool's .odb is not theirs to read.
[files]
synth = "build/pri/1_synth.v"
def   = "build/pri/5_3_fill.def"
gds   = "build/pri/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pri_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pri_shift.sdc"]

# ---------------------------------------------------------------------------
# Ports without a budget of their own
# ---------------------------------------------------------------------------
# The specification budgets the cluster, message and AHB-Lite ports in func.
# The clocks, resets and scan ports, and every port in shift, get their
# driver and load here, and delays of at least 4% of their clock's period
# (the constraints give the scan ports 40%, hrst_n the AHB-Lite budget and
# the shift mode the functional budgets against its 10 ns clocks).
[[timing.port]]
name       = "*"
input_pct  = [0, 4]
output_pct = [0, 4]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The kit's models OR each write into the old word and drive X on idle
# cycles, so the project's own models with an ordinary write stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement; the RTL ties the scan outputs to 0"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters through the two-stage reset synchronizer in clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr.config_req", "u_csr.read_req", "u_csr.mirror_req",
          "u_csr.config_ack", "u_csr.config_nack", "u_csr.read_ack", "u_csr.read_nack",
          "u_csr.mirror_ack", "u_csr.mirror_nack", "u_csr.core_in_reset"]
reason = "four-phase handshake requests and acknowledges between hclk and clk, two stages each"

[[crossing]]
scheme   = "qualified"
from     = ["u_csr.config_data", "u_csr.read_index"]
gated_by = ["u_csr.config_req", "u_csr.read_req"]
reason   = "configuration word and table index, held in hclk while the request is high and taken in clk after the synchronized request"

[[crossing]]
scheme   = "qualified"
from     = ["u_csr.mirror_hold", "u_csr.read_hold"]
gated_by = ["u_csr.mirror_ack", "u_csr.read_ack"]
reason   = "status snapshot and table read data, held in clk while the acknowledge is high and taken in hclk after the synchronized acknowledge"
