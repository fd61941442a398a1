# Margay-PQE release 2.2 sign-off configuration
include = ["signoff/margay_pqe.limits.toml", "flow/power_sources.toml"]
design = "build/eco/design.json"

# axi_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/reference/margay_pqe.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Release 2.2 changes only metal and vias of release 2.1's routed layout:
# spare cells are rewired, and no cell is added, removed, moved or resized.
# The pin comparison leaves out the supply pins, so the M9 layer, which
# holds the supply straps and their pins, is compared as well.
[frozen]
start = "build/spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M9"]
reason = "release 2.2 is a metal-only change of release 2.1, so the base layers, the clock tree, the pins, the outline and the M9 supply pins stay as they are for the top level"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# Faults that the project's own checks must catch, planted in release 2.2
[[fault]]
name = "bench_rtl_change_reverted"
build = "bash tests/faults/revert_eco_rtl.sh build/eco/src"
fails = "bench"

[[fault]]
name = "vt_mix_all_slvt"
build = "bash tests/faults/retype_rvt_cells.sh build/eco/final.def"
command = "make -s eco-vt-mix"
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
needs = ["build/eco/final.v", "build/eco/scan_chains.txt", "build/flow/scan_chains.txt"]

[[fault]]
name = "xprop_unreset_map_ready"
build = "bash tests/faults/unreset_map_ready.sh build/eco/src/rtl/margay_map_writer.sv"
command = "make -s eco-xprop"
says = "XPROP FAIL"

[[fault]]
name = "xprop_unreset_map_fresh"
build = "bash tests/faults/unreset_map_fresh.sh build/eco/src/rtl/margay_map.sv"
command = "make -s eco-xprop"
says = "XPROP FAIL"

[[fault]]
name = "floorplan_turned_macro"
build = "python3 tests/faults/turn_macro.py build/eco/final.def"
command = "make -s eco-floorplan-check"
says = "is in R180, not R0 or MY"
needs = ["build/eco/final.def", "build/flow/scan_swap.def"]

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

[[fault]]
name = "spares_used_input_retied"
build = "python3 tests/faults/retie_spare_input.py build/eco/final.def build/eco/final.v"
command = "make -s eco-spare-check"
says = "not on its listed net"
needs = ["build/eco/final.def", "build/eco/final.v", "build/spares/spares.csv"]

[[fault]]
name = "spares_unlisted_loaded"
build = "python3 tests/faults/load_unlisted_spare.py build/eco/final.def build/eco/final.v"
command = "make -s eco-spare-check"
says = "and the spare is not in the patch list"
needs = ["build/eco/final.def", "build/eco/final.v", "build/spares/spares.csv"]
