# Margay-PQE sign-off limits

kind = "block"
kit = "asap7"

# The requirement estimates about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x32 = 2.0, fakeram_32x46 = 1.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Port budgets outside the block
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "pix_out_*"
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# Outline fixed at RTL freeze by 53% starting utilization, 167.40 x 83.70 um
[[goal]]
figure = "die_area_um2"
max = 14012.0

# Nine SRAM macros at their full size
[[goal]]
figure = "macro_area_um2"
min = 3013.0

# Sustained throughput of the workload run
[[goal]]
figure = "bench_mpix_per_s"
min = 995.0

# Constant latency of at most 40 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
