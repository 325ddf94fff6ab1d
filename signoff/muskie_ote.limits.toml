kind = "block"
kit = "asap7"

# twice the corrected estimate of 155,000 cells at TRACKER_ENTRIES 24
cells = 310000

# clocks by mode
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets, as a share of each delay's own clock
[[timing.port]]
name = "host_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

# every port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimate at full access rate
[power]
macro_mw = { fakeram_256x128 = 3.0 }

# throughput and latency measured by the testbench
[[goal]]
figure = "bench_host_cmd_rate_pct"
min = 100

[[goal]]
figure = "bench_bank_rmw_rate_pct"
min = 100

[[goal]]
figure = "bench_port_beat_rate_pct"
min = 100

[[goal]]
figure = "bench_max_cmd_latency_cycles"
max = 10

# outline fixed at RTL freeze from 54% utilization, 441.504 x 223.02 um
[[goal]]
figure = "die_area_um2"
max = 98465
