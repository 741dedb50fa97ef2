# ---------------------------------------------------------------------------
# pri_1000.sdc   Clocks, ports and exceptions of the speed grade pri_1000
# ---------------------------------------------------------------------------
# Times in ps, capacitances in fF. The mode file sets pri_mode first.
# pri's constraints stay as released, so the grade has this copy of them,
# which differs from pri's only in the functional clk period: 1000 ps
# (1000 MHz) for 1142.8 ps. The port budgets, uncertainties, derates and
# exceptions are pri's, as the grade's table in the specification gives.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
if {$pri_mode eq "func"} {
  set clk_period   1000.0
  set hclk_period  4000.0
} else {
  set clk_period   10000.0
  set hclk_period  10000.0
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# scan_en selects the scan input of every flop and opens every clock gate,
# so each mode holds it at its own value.
set_case_analysis [expr {$pri_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers, loads and derates
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ---------------------------------------------------------------------------
# Port delay reference
# ---------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers: the clock
# itself before the tree, the register nearest the mean after it.
set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# Input bits that the design never reads (reserved fields) end at their own
# pin. Against a reference pin each would be an endpoint without a check,
# so they count from the clock alone.
proc set_input_budget {reference budget ports} {
  set clock [lindex $reference [expr {[lsearch -exact $reference -clock] + 1}]]
  foreach port $ports {
    set loads [get_pins -quiet -of_objects [get_nets -quiet [get_name $port]] -filter "direction == input"]
    set outside [expr {[llength $loads] ? $reference : [list -clock $clock]}]
    set_input_delay {*}$outside -max $budget $port
    set_input_delay {*}$outside -min 0       $port
  }
}

# ---------------------------------------------------------------------------
# clk: cluster fault and replay ports
# ---------------------------------------------------------------------------
set cluster_budget  460.0
set cluster_inputs  [get_ports {flt*_valid flt*_data* rpl*_ready}]
set cluster_outputs [get_ports {flt*_ready rpl*_valid rpl*_data*}]

set_input_budget $clk_reference $cluster_budget $cluster_inputs
set_output_delay {*}$clk_reference -max $cluster_budget $cluster_outputs
set_output_delay {*}$clk_reference -min 0               $cluster_outputs

# ---------------------------------------------------------------------------
# clk: Page Request and PRG Response ports
# ---------------------------------------------------------------------------
set message_budget  630.0
set message_inputs  [get_ports {pcie_req_ready pcie_rsp_valid pcie_rsp_data*}]
set message_outputs [get_ports {pcie_req_valid pcie_req_data* pcie_rsp_ready}]

set_input_budget $clk_reference $message_budget $message_inputs
set_output_delay {*}$clk_reference -max $message_budget $message_outputs
set_output_delay {*}$clk_reference -min 0               $message_outputs

# ---------------------------------------------------------------------------
# hclk: AHB-Lite slave and its reset
# ---------------------------------------------------------------------------
set ahb_budget  1800.0
set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hrst_n}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

set_input_budget $hclk_reference $ahb_budget $ahb_inputs
set_output_delay {*}$hclk_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_reference -min 0           $ahb_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------
# Chains 0 to 15 shift on clk and chain 16 on hclk. The specification gives
# the scan ports no budget. They get 40% of their clock's period in both
# modes, so that they stay timed in func too, where they are idle.
set clk_scan_budget  [expr {0.4 * $clk_period}]
set hclk_scan_budget [expr {0.4 * $hclk_period}]
set clk_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set hclk_scan_in     [get_ports {scan_in[16]}]
set hclk_scan_out    [get_ports {scan_out[16]}]

set_input_budget $clk_reference  $clk_scan_budget  $clk_scan_in
set_output_delay {*}$clk_reference  -max $clk_scan_budget  $clk_scan_out
set_output_delay {*}$clk_reference  -min 0                 $clk_scan_out
set_input_budget $hclk_reference $hclk_scan_budget $hclk_scan_in
set_output_delay {*}$hclk_reference -max $hclk_scan_budget $hclk_scan_out
set_output_delay {*}$hclk_reference -min 0                 $hclk_scan_out

# ---------------------------------------------------------------------------
# Asynchronous reset of clk
# ---------------------------------------------------------------------------
# rst_n is asynchronous and enters through a two-stage synchronizer. Its wire
# is bounded to one clk period so that the synchronizer sees one edge, and
# hold is not checked against a clock that does not launch it.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------------
# clk and hclk crossings
# ---------------------------------------------------------------------------
# clk and hclk are asynchronous. Every crossing goes through a two-stage
# synchronizer or is data held by a four-phase handshake, so the path is
# bounded to one clk period to keep the bits of a word within one capture
# edge, and hold is not checked between the unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
