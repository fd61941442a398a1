# Margay-PQE sign-off limits, 1.25 GHz grade (release 2.0) in the smaller outline (release 4.0)

kind = "block"
kit = "asap7"

# The requirement estimates about 50,000 cells; this ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

# Stated memory power at 1.0625 GHz (3.0, 2.0 and 1.0 mW) scaled to 1.25 GHz, rounded up
[power]
macro_mw = { fakeram_256x64 = 3.53, fakeram7_256x32 = 2.36, fakeram_32x46 = 1.18 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Port budgets outside the block, the same in ps as at 1.0625 GHz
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

# Outline of the area derivative (release 4.0): 15% below the 14,011.4 um2
# (167.40 x 83.70 um) of releases 1.0 to 3.1
[[goal]]
figure = "die_area_um2"
max = 11910.0

# Nine SRAM macros at their full size
[[goal]]
figure = "macro_area_um2"
min = 3013.0

# Sustained throughput of the workload run: half of 8K at 72 frames per second
[[goal]]
figure = "bench_mpix_per_s"
min = 1195.0

# Latency of releases 1.0 and 1.1, which the neighbors' metadata delay matches
[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
