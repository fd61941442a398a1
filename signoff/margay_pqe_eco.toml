# Margay-PQE release 1.1 sign-off configuration
include = ["signoff/margay_pqe.limits.toml", "flow/power_sources.toml"]
design = "build/eco/design.json"

# axi_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/margay_pqe.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 1.0's routed layout, which the ECO changes
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The release's cells in the old fan-in cones of the changed registers,
# which the new cones replace: the gates of the code clamp and the flag
# pipeline's last stage, and their hold and repair buffers
except = [
  "_49041_", "_49042_", "_49043_", "_49044_", "_49045_", "_49046_", "_49047_", "_49048_",
  "_49049_", "_49050_", "_49051_", "_49052_", "_49053_", "_49054_", "_49055_", "_49056_",
  "_49057_", "_49058_", "_49059_", "_49060_", "_49061_", "_49062_", "_49063_", "_49064_",
  "_49065_", "_49066_", "_49067_", "_49068_", "_49069_", "_49070_", "_49071_", "_49072_",
  "_49073_", "_49074_", "_49075_", "_49076_", "_49077_", "_49078_", "_49079_", "_49080_",
  "_49081_", "_49082_", "_53828_", "_53986_", "hold3211", "hold3216", "hold3219", "hold3224",
  "hold3226", "hold3227", "hold3231", "hold3232", "hold3233", "hold3235", "hold3237", "hold3238",
  "hold3240", "hold3243", "hold3244", "hold3246", "hold3247", "hold3253", "hold3721", "hold3724",
  "hold3725", "hold3731", "hold3733", "hold3734", "hold3738", "hold3741", "hold3743", "hold3747",
  "hold3750", "hold3791", "hold4605", "hold4607", "hold4608", "hold4611", "hold4612", "hold4617",
  "hold4790", "hold4791", "hold4792", "hold4799", "hold4801", "hold4835", "hold4880", "hold4889",
  "hold4897", "hold4905", "hold4911"
]
reason = "the ECO replaces the fan-in cones of the output registers and of the last sof and eol stage, and removes the release's cells that only those cones used (listed in build/eco/eco_changes.txt by the ECO stage)"

# Bounds of the ECO, twice the estimate made before its first run
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 220

# Modes
[[mode]]
name = "func"
sdc = ["constraints/margay_pqe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/margay_pqe_shift.sdc"]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset input feeds only the first stage of its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the synchronizer flops are kept out of the scan chains, so shift mode sees the same two-flop chains"

# Memories, with models that write plainly
[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/models/fakeram_32x46.v"]

# Drivers and loads of the ports, and the budgets again for shift mode
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "axi_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

[power]
workload = "test=workload"

# Ports that the specification leaves unused
[[allow]]
what = "unread_input"
names = ["s_axi_wstrb", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "only aligned 32-bit accesses are supported, so the byte strobes and the two low address bits are ignored"

# Coverage that no input can reach
[[coverage.exclude]]
module = "margay_core_ctrl"
text = ["default: state_next = ENGINE_IDLE;"]
reason = "the engine's state register never holds the fourth code of its two bits"

[[coverage.exclude]]
module = "margay_map_writer"
text = ["if (fill != 2'd2) begin"]
reason = "the beat buffer never fills: beats arrive only in vertical blanking or at the edge after a capture, and each is written in the next cycle"

# Faults that the project's own checks must catch, planted in release 1.1
[[fault]]
name = "bench_change_reverted"
build = "bash tests/faults/revert_eco_rtl.sh build/eco/src"
fails = "bench"

[[fault]]
name = "vt_mix_all_slvt"
build = "bash tests/faults/retype_rvt_cells.sh build/eco/final.def"
command = "python3 scripts/vt_mix.py build/eco/final.def"
says = "(at least 35.0): FAIL"
needs = ["build/eco/final.def"]

[[fault]]
name = "leakage_no_recovery"
build = "bash tests/faults/skip_vt_recovery.sh build/eco build/flow"
command = "make -s eco-leakage"
says = "the recovery did not lower the cell leakage"
needs = ["build/eco/final.v", "build/flow/closed.v"]

[[fault]]
name = "scan_falling_edge_flop"
build = "python3 tests/faults/falling_edge_flop.py build/eco/final.v"
command = "make -s eco-scan-shift"
says = "mixes clocks"
needs = ["build/eco/final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "xprop_unreset_map_ready"
build = "bash tests/faults/unreset_map_ready.sh build/eco/src/rtl/margay_map_writer.sv"
command = "make -s eco-xprop"
says = "XPROP FAIL"

[[fault]]
name = "floorplan_turned_macro"
build = "python3 tests/faults/turn_macro.py build/eco/placed.def"
command = "make -s eco-floorplan-check"
says = "is in R180, not R0 or MY"
needs = ["build/eco/placed.def", "build/flow/scan_swap.def"]

[[fault]]
name = "gating_rtl_gate_open"
build = "bash tests/faults/open_clock_gate.sh build/eco/src/rtl/margay_pqe.sv"
command = "make -s eco-gating-rtl"
says = "g3 pulsed with the pipeline drained"

[[fault]]
name = "gating_netlist_gate_open"
build = "bash tests/faults/open_clock_gate.sh build/eco/final.v"
command = "make -s eco-gating-netlist"
says = "g3 pulsed with the pipeline drained"
needs = ["build/eco/final.v"]
