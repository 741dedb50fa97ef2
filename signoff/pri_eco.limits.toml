# Waddington-PRI kit-update ECO sign-off limits, from the specification
# Same limits as the frozen level pri; the ECO's own targets are the project's scripts

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling over 90,903 synthesized cells at COALESCE_ENTRIES = 24

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
corner = "SS"                  # static IR drop at the sign-off corner, 0.63 V
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0 }

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1428             # 875 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz on both domains
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = "flt*"                  # cluster fault ports
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rpl*"                  # cluster replay ports
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pcie_*"                # Page Request and PRG Response message ports
modes = ["func"]
input_ns = [0.0, 0.63]
output_ns = [0.0, 0.63]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"                 # AHB-Lite control and status
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput and latency, measured by the testbench
[[goal]]
figure = "bench_replay_mdesc_per_s"
min = 3500

[[goal]]
figure = "bench_fault_to_request_cycles"
max = 6

[[goal]]
figure = "bench_response_to_replay_cycles"
max = 8

# Outline fixed at RTL freeze: die 260.496 x 187.920 um, core 256.176 x 183.600 um
[[goal]]
figure = "die_area_um2"
max = 48953
