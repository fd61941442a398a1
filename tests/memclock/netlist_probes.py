#!/usr/bin/env python3
"""Register probes and cell models for the memory clock check of a netlist"""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import CELL_MODELS, TraceError, read_models, write_cells

# Probe signal of the check, and the RTL register behind each of its bits
PROBES = [
    *[(f"shadow_width[{bit}]", f"u_core_ctrl.shadow_width[{bit}]") for bit in range(13)],
    *[(f"shadow_height[{bit}]", f"u_core_ctrl.shadow_height[{bit}]") for bit in range(13)],
    ("writer_fill[0]", "u_map.u_writer.fill[0]"),
    ("writer_fill[1]", "u_map.u_writer.fill[1]"),
    ("writer_past_end", "u_map.u_writer.past_end"),
    ("writer_row", "u_map.u_writer.row_index[0]"),
    ("map_table_fire", "u_map.tbl_fire"),
    ("map_table_bank[0]", "u_map.table_bank_q[0]"),
    ("map_table_bank[1]", "u_map.table_bank_q[1]"),
    ("curve_table_fire", "u_curve.tbl_fire"),
    ("curve_table_bank", "u_curve.read_bank"),
    ("pq_table_fire[0]", "u_pq_r.tbl_fire"),
    ("pq_table_fire[1]", "u_pq_g.tbl_fire"),
    ("pq_table_fire[2]", "u_pq_b.tbl_fire"),
]
MACROS = [
    "u_map.u_map_ee.u_macro", "u_map.u_map_eo.u_macro", "u_map.u_map_oe.u_macro", "u_map.u_map_oo.u_macro",
    "u_curve.u_curve_even.u_macro", "u_curve.u_curve_odd.u_macro",
    "u_pq_r.u_table.u_macro", "u_pq_g.u_table.u_macro", "u_pq_b.u_table.u_macro",
]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def log(message):
    print(f"memclock probes: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--probes", required=True, help="include file of probe assignments to write")
    parser.add_argument("--cells", required=True, help="simulation models of the netlist's cells to write")
    parser.add_argument("--memory-models", nargs="*", default=sorted(glob.glob("sim/models/*.v")))
    args = parser.parse_args()

    try:
        # List the instances of the netlist
        with open(args.netlist) as handle:
            text = handle.read()
        instances = {}
        for master, name, pins in INSTANCE.findall(text):
            if master not in KEYWORDS:
                instances[name[1:] if name.startswith("\\") else name] = (master, pins)
        log(f"{len(instances)} instances in {args.netlist}")

        # Find the memories
        memories = set(read_models(args.memory_models)[0])
        if not memories:
            raise TraceError("no memory models given")
        for macro in MACROS:
            if macro not in instances or instances[macro][0] not in memories:
                raise TraceError(f"no memory instance {macro}")

        # Find the flop that holds each probed register bit
        # Synthesis keeps register names and appends the kind of flop after a $.
        lines = []
        for signal, register in PROBES:
            pattern = re.compile(re.escape(register) + r"(\$\S*)?")
            found = [name for name in instances if pattern.fullmatch(name)]
            if len(found) != 1:
                raise TraceError(f"{len(found)} flops hold {register}, not one")
            name = found[0]
            master, pins = instances[name]
            if re.search(r"\.QN\s*\(", pins):
                lines.append(f"assign {signal} = ~bench.dut.\\{name} .QN;")
            elif re.search(r"\.Q\s*\(", pins):
                lines.append(f"assign {signal} = bench.dut.\\{name} .Q;")
            else:
                raise TraceError(f"{name} ({master}) has no Q or QN output")
        with open(args.probes, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        log(f"{len(lines)} register bits probed, written to {args.probes}")

        # Write the cell models
        kit_files = sorted(glob.glob(f"{CELL_MODELS}/asap7sc7p5t_*.v")) + [f"{CELL_MODELS}/empty.v"]
        modules, primitives, _ = read_models(kit_files)
        masters = {master for master, _ in instances.values()} - memories
        write_cells(args.cells, masters, modules, primitives)
        log(f"models of {len(masters)} cells written to {args.cells}")
    except (TraceError, OSError) as error:
        log(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
