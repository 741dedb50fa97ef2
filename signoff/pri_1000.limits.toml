# Waddington-PRI speed grade sign-off limits, from the specification
# clk at 1000 MHz on the updated kit; other limits as for pri
# The outline joins these limits at the grade's RTL freeze

kind = "block"
kit = "asap7"
cells = 210000                 # ceiling: twice the estimate of 105,000 synthesized cells on the updated kit

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
corner = "SS"                  # static IR drop at the sign-off corner, 0.63 V
macro_mw = { fakeram_256x128 = 4.6, fakeram_256x64 = 2.3 }   # 4 and 2 mW at 875 MHz, scaled to 1000 MHz

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                # 1000 MHz, one eighth of 8.0 Gb/s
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
min = 4000                     # one descriptor per cycle per cluster at 1000 MHz

[[goal]]
figure = "bench_fault_to_request_cycles"
max = 6

[[goal]]
figure = "bench_response_to_replay_cycles"
max = 8

# Outline fixed at the grade's RTL freeze: die 269.568 x 194.400 um, core 265.248 x 190.080 um
[[goal]]
figure = "die_area_um2"
max = 52405
