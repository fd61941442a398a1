# Margay-PQE sign-off configuration
include = ["signoff/margay_pqe.limits.toml", "flow/power_sources.toml"]
design = "design.json"

# axi_clk is divided from clk outside the block with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/margay_pqe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# This release drops into release 4.0's place
[frozen]
start = "build/release-4.0/src/build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "release 4.1 mends release 4.0's port readys at reset and is a drop-in replacement of it: the top level keeps its routing to the signal pins, its supply connection on M9 and the outline"

# Workload power of the low-power revision (release 2.2: 68.87 mW)
[[goal]]
figure = "power_mw"
max = 57.0

# Clock and port skew of release 2.2's tree (run 030), which releases 3.1
# and 4.0 keep
[[goal]]
figure = "clock_skew_ns"
max = 0.01395

[[goal]]
figure = "port_skew_ns"
max = 0.00896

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

# Faults that the project's own checks must catch
[[fault]]
name = "vt_mix_all_slvt"
build = "bash tests/faults/retype_rvt_cells.sh build/flow/final.def"
command = "make -s vt-mix"
says = "(at least 35.0): FAIL"
needs = ["build/flow/final.def"]

[[fault]]
name = "leakage_no_recovery"
build = "bash tests/faults/skip_vt_recovery.sh build/flow build/flow"
command = "make -s leakage"
says = "the recovery did not lower the cell leakage"
needs = ["build/flow/final.v", "build/flow/closed.v"]

[[fault]]
name = "leakage_over_ceiling"
build = "bash tests/faults/retype_lvt_cells.sh build/flow/final.v"
command = "make -s leakage"
says = "above the ceiling of"
needs = ["build/flow/final.v", "build/flow/closed.v"]

[[fault]]
name = "scan_falling_edge_flop"
build = "python3 tests/faults/falling_edge_flop.py build/flow/final.v"
command = "make -s scan-shift"
says = "mixes clocks"
needs = ["build/flow/final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "xprop_unreset_map_ready"
build = "bash tests/faults/unreset_map_ready.sh rtl/margay_map_writer.sv"
command = "make -s xprop"
says = "XPROP FAIL"

[[fault]]
name = "floorplan_turned_macro"
build = "python3 tests/faults/turn_macro.py build/flow/placed.def"
command = "make -s floorplan-check"
says = "is in R180, not R0 or MY"
needs = ["build/flow/placed.def", "build/flow/scan_swap.def"]

[[fault]]
name = "gating_rtl_gate_open"
build = "bash tests/faults/open_clock_gate.sh rtl"
command = "make -s gating-rtl"
says = "g3 pulsed with the pipeline drained"

[[fault]]
name = "gating_netlist_gate_open"
build = "bash tests/faults/open_clock_gate.sh build/flow/final.v"
command = "make -s gating-netlist"
says = "g3 pulsed with the pipeline drained"
needs = ["build/flow/final.v"]

[[fault]]
name = "floorplan_pin_over_memory"
build = "python3 tests/faults/move_pin_over_memory.py build/flow/placed.def"
command = "make -s floorplan-check"
says = "stands where u_map.u_map_eo.u_macro meets the north edge"
needs = ["build/flow/placed.def", "build/flow/scan_swap.def"]

[[fault]]
name = "floorplan_pixel_control_apart"
build = "python3 tests/faults/move_pixel_control.py build/flow/placed.def"
command = "make -s floorplan-check"
says = "the pixel-in controls reach"
needs = ["build/flow/placed.def", "build/flow/scan_swap.def"]

[[fault]]
name = "floorplan_changed_outline"
build = "python3 tests/faults/change_outline.py build/flow/placed.def"
command = "make -s floorplan-check"
says = "differs from die_width x die_height"
needs = ["build/flow/placed.def", "build/flow/scan_swap.def"]

[[fault]]
name = "gating_rtl_gate_widened"
build = "bash tests/faults/widen_gate_enable.sh rtl"
command = "make -s gating-rtl"
says = "g3 pulsed with no valid pixel entering its stages"

[[fault]]
name = "gating_netlist_gate_widened"
build = "bash tests/faults/widen_gate_enable.sh build/flow/final.v"
command = "make -s gating-netlist"
says = "g3 pulsed with no valid pixel entering its stages"
needs = ["build/flow/final.v"]

[[fault]]
name = "spares_group_removed"
build = "python3 tests/faults/remove_spare_group.py build/flow/final.def build/flow/final.v"
command = "make -s spare-check"
says = "is listed but missing from the DEF"
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/spares.csv"]

[[fault]]
name = "spares_output_loaded"
build = "python3 tests/faults/drive_from_spare.py build/flow/final.def build/flow/final.v"
command = "make -s spare-check"
says = "is loaded in the netlist"
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/spares.csv"]

[[fault]]
name = "spares_gate_moved"
build = "python3 tests/faults/move_spare.py build/flow/final.def"
command = "make -s spare-check"
says = "FAIL def: spare_g000_inv_0 is at ("
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/spares.csv"]

[[fault]]
name = "spares_group_off_place"
build = "python3 tests/faults/move_spare_group.py build/flow/final.def build/flow/spares.csv"
command = "make -s spare-check"
says = "FAIL places: group 0 has its middle at ("
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/spares.csv"]

[[fault]]
name = "xprop_unreset_map_fresh"
build = "bash tests/faults/unreset_map_fresh.sh rtl/margay_map.sv"
command = "make -s xprop"
says = "XPROP FAIL"

[[fault]]
name = "bench_map_stale_tied"
patch = "tests/faults/tie_map_stale.patch"
fails = "bench"

[[fault]]
name = "reuse_bench_any_address"
patch = "tests/faults/reuse_any_address.patch"
command = "make -s reuse-bench"
says = "the first in case wide line"

[[fault]]
name = "reuse_bench_after_beat"
patch = "tests/faults/reuse_after_beat.patch"
command = "make -s reuse-bench"
says = "the first in case gap beat"

[[fault]]
name = "reuse_bench_unreset"
patch = "tests/faults/reuse_unreset.patch"
command = "make -s reuse-bench"
says = "the first in case core reset"

[[fault]]
name = "memclock_map_word_kept_across_lines"
patch = "tests/faults/keep_map_word_across_lines.patch"
command = "make -s memory-clocks"
says = "did not pulse for a pixel read, the first since a line end"

[[fault]]
name = "memclock_rtl_map_gate_open"
build = "bash tests/faults/open_memory_clock_gate.sh rtl u_map.u_map_ee"
command = "make -s memory-clocks"
says = "u_map.u_map_ee.u_macro pulsed with no access needed"

[[fault]]
name = "gating_rtl_memory_gate_open"
build = "bash tests/faults/open_memory_clock_gate.sh rtl u_map.u_map_ee"
command = "make -s gating-rtl"
says = "u_map.u_map_ee.u_macro pulsed in vertical blanking with no beat or table access"

[[fault]]
name = "gating_netlist_memory_gate_open"
build = "bash tests/faults/open_memory_clock_gate.sh build/flow/final.v u_map.u_map_ee"
command = "make -s gating-netlist"
says = "u_map.u_map_ee.u_macro pulsed in vertical blanking with no beat or table access"
needs = ["build/flow/final.v"]

[[fault]]
name = "memclock_map_word_after_table_read"
patch = "tests/faults/reuse_after_table_read.patch"
command = "make -s memory-clocks"
says = "did not pulse for a pixel read, the first since a table access in case map read held"

[[fault]]
name = "memclock_map_word_never_held"
patch = "tests/faults/keep_map_word_unread.patch"
command = "make -s memory-clocks"
says = "u_map.u_map_ee.u_macro pulsed with no access needed in case gap beat"

[[fault]]
name = "memclock_map_word_cleared_off_table"
patch = "tests/faults/clear_map_word_off_table.patch"
command = "make -s memory-clocks"
says = "u_map.u_map_oe.u_macro pulsed with no access needed in case gap beat"

# The sign-off run's own parasitics are not in the fault's copy, so this
# fault times on the hand-off extraction of the same layout
[[fault]]
name = "memory_arrival_clock_delayed"
build = "python3 tests/faults/delay_memory_clock.py build/flow/final.v u_pq_r.u_table.u_macro"
command = "make -s memory-arrival MEMARRIVAL_PARASITICS=build/handoff/margay_pqe.spef"
says = "MEMORY ARRIVAL FAIL: u_pq_r.u_table.u_macro"
needs = ["build/flow/final.v", "build/handoff/margay_pqe.spef"]
