# ---------------------------------------------------------------------------
# pri_common.toml   Ports, macros, scan and crossings of every level
# ---------------------------------------------------------------------------
# The kit-update ECO changes cells, not the function, the ports or the
# constraints, and the speed grade pri_1000 keeps pri's function, ports,
# scan and crossings, so the three levels share these entries. Each level
# names its modes (signoff/pri_modes.toml for pri and pri_eco).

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

# ---------------------------------------------------------------------------
# Constant outputs and unread inputs
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and never answers with an error"

[[allow]]
what   = "constant_output"
names  = ["pcie_req_data[2]", "pcie_req_data[11]", "pcie_req_data[48]", "pcie_req_data[49]", "pcie_req_data[50]", "pcie_req_data[51]", "pcie_req_data[52]", "pcie_req_data[53]", "pcie_req_data[54]", "pcie_req_data[55]", "pcie_req_data[56]", "pcie_req_data[57]", "pcie_req_data[58]", "pcie_req_data[59]", "pcie_req_data[60]", "pcie_req_data[61]", "pcie_req_data[62]", "pcie_req_data[63]", "pcie_req_data[85]", "pcie_req_data[86]", "pcie_req_data[87]", "pcie_req_data[88]", "pcie_req_data[89]", "pcie_req_data[90]", "pcie_req_data[91]", "pcie_req_data[92]", "pcie_req_data[93]", "pcie_req_data[94]", "pcie_req_data[95]", "pcie_req_data[96]", "pcie_req_data[97]", "pcie_req_data[98]", "pcie_req_data[99]", "pcie_req_data[100]", "pcie_req_data[101]", "pcie_req_data[102]", "pcie_req_data[103]", "pcie_req_data[104]", "pcie_req_data[105]", "pcie_req_data[106]", "pcie_req_data[107]", "pcie_req_data[108]", "pcie_req_data[109]", "pcie_req_data[110]", "pcie_req_data[111]", "pcie_req_data[112]", "pcie_req_data[113]", "pcie_req_data[114]", "pcie_req_data[115]", "pcie_req_data[116]", "pcie_req_data[117]", "pcie_req_data[118]", "pcie_req_data[119]", "pcie_req_data[120]", "pcie_req_data[121]", "pcie_req_data[122]", "pcie_req_data[123]", "pcie_req_data[124]", "pcie_req_data[125]", "pcie_req_data[126]", "pcie_req_data[127]"]
reason = "Page Request bits that the interface fixes: last (one request a group), PRG index bit 8 (256 indices), address bits 63:48 (48-bit addresses), privileged mode (user-mode engines), PASID present and the reserved bits 127:87"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave treats NONSEQ and SEQ alike, and no register has write data above bit 7"

[[allow]]
what   = "unread_input"
names  = ["pcie_rsp_data[33]", "pcie_rsp_data[34]", "pcie_rsp_data[35]", "pcie_rsp_data[36]", "pcie_rsp_data[37]", "pcie_rsp_data[38]", "pcie_rsp_data[39]", "pcie_rsp_data[40]", "pcie_rsp_data[41]", "pcie_rsp_data[42]", "pcie_rsp_data[43]", "pcie_rsp_data[44]", "pcie_rsp_data[45]", "pcie_rsp_data[46]", "pcie_rsp_data[47]", "pcie_rsp_data[48]", "pcie_rsp_data[49]", "pcie_rsp_data[50]", "pcie_rsp_data[51]", "pcie_rsp_data[52]", "pcie_rsp_data[53]", "pcie_rsp_data[54]", "pcie_rsp_data[55]", "pcie_rsp_data[56]", "pcie_rsp_data[57]", "pcie_rsp_data[58]", "pcie_rsp_data[59]", "pcie_rsp_data[60]", "pcie_rsp_data[61]", "pcie_rsp_data[62]", "pcie_rsp_data[63]"]
reason = "PRG Response bits 63:33 are ignored by the interface"
