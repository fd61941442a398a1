#!/usr/bin/env python3
"""Wrapper netlist and constraints around the margay_pqe timing view."""

import argparse
import re
import sys

# Port budgets of the specification in ps, by clock
BUDGETS = [
    (r"pix_in_", "clk", 425, 0),
    (r"pix_out_", "clk", 375, 0),
    (r"map_", "clk", 470, 0),
    (r"s_axi_", "axi_clk", 940, 0),
    (r"scan_in\[8\]|scan_out\[8\]", "axi_clk", 470, 0),
    (r"scan_", "clk", 470, 0),
]


def read_ports(netlist):
    """Direction and width of each port from the module's declarations."""
    ports = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if line.startswith("module margay_pqe"):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 0
                ports.append((direction, name, width))
            elif re.match(r"\s*(wire|assign|\w+_ASAP7|fakeram)", line):
                break
    if not ports:
        raise ValueError(f"{netlist}: no ports of margay_pqe")
    return ports


def budget_of(name):
    for pattern, clock, late, early in BUDGETS:
        if re.match(pattern, name):
            return clock, late, early
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--wrapper", required=True, help="netlist to write")
    parser.add_argument("--sdc", required=True, help="constraints to write")
    parser.add_argument("--arrivals", required=True, help="flat run's table with the mean clock arrivals")
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    arrival = {}
    with open(args.arrivals) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival":
                arrival[fields[1]] = float(fields[2])
    if set(arrival) != {"clk", "axi_clk"}:
        print(f"wrapper: no mean clock arrival in {args.arrivals}")
        return 1

    # Write the wrapper around one instance
    with open(args.wrapper, "w") as out:
        out.write("// Timing wrapper of margay_pqe (written by scripts/view_wrapper.py)\n")
        out.write("module margay_pqe_wrapper (\n")
        out.write(",\n".join(f"  {name}" for _, name, _ in ports) + "\n);\n")
        for direction, name, width in ports:
            bus = f"[{width - 1}:0] " if width else ""
            out.write(f"  {direction} {bus}{name};\n")
        out.write("  margay_pqe u_block (\n")
        out.write(",\n".join(f"    .{name}({name})" for _, name, _ in ports) + "\n  );\n")
        out.write("endmodule\n")

    # Write the constraints: the block's clocks and margins, and each budget
    # moved by the mean clock arrival inside the block, which the budgets
    # count from and which the view folds into its arcs
    lines = [
        "# Timing wrapper constraints (written by scripts/view_wrapper.py)",
        "create_clock -name clk -period 800 [get_ports clk]",
        "create_clock -name axi_clk -period 1600 -waveform {0 800} [get_ports axi_clk]",
        "set_propagated_clock [all_clocks]",
        "set_clock_uncertainty -setup 28 [all_clocks]",
        "set_clock_uncertainty -hold 8 [all_clocks]",
    ]
    for launch, capture in (("clk", "axi_clk"), ("axi_clk", "clk")):
        lines.append(f"set_clock_uncertainty -setup 48 -from [get_clocks {launch}] -to [get_clocks {capture}]")
        lines.append(f"set_clock_uncertainty -hold 28 -from [get_clocks {launch}] -to [get_clocks {capture}]")
    # Derate the view's delay arcs as the top derates its own cells. The
    # view's setup and hold arcs already hold the block's derates, while its
    # clock-to-output arcs are nominal.
    lines += [
        "set_timing_derate -early 0.95 -cell_delay",
        "set_timing_derate -late 1.05 -cell_delay",
        "set_timing_derate -early 0.95 -net_delay",
        "set_timing_derate -late 1.05 -net_delay",
    ]
    lines += [
        "set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]",
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]",
        "set_load 5 [all_outputs]",
        "set_case_analysis 0 [get_ports scan_en]",
    ]
    bits = [(direction, f"{name}[{index}]" if width else name)
            for direction, name, width in ports for index in (range(width) if width else [0])]
    for direction, name in bits:
        if name in ("clk", "axi_clk", "rst_n", "axi_rst_n"):
            continue
        budget = budget_of(name)
        if budget is None:
            print(f"wrapper: no budget for {name}")
            return 1
        clock, late, early = budget
        shift = arrival[clock]
        target = f"[get_ports {{{name}}}]"
        if direction == "input":
            lines.append(f"set_input_delay -clock {clock} -max {late + shift:.2f} {target}")
            lines.append(f"set_input_delay -clock {clock} -min {early + shift:.2f} {target}")
        else:
            lines.append(f"set_output_delay -clock {clock} -max {late - shift:.2f} {target}")
            lines.append(f"set_output_delay -clock {clock} -min {early - shift:.2f} {target}")
    lines += [
        "set_input_delay -clock clk 0 [get_ports rst_n]",
        "set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]",
        "set_max_delay -ignore_clock_latency 300 -from [get_ports {rst_n axi_rst_n}]",
        "set_false_path -hold -from [get_ports {rst_n axi_rst_n}]",
    ]
    with open(args.sdc, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports, clk arrival {arrival['clk']:.1f} ps, axi_clk {arrival['axi_clk']:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
