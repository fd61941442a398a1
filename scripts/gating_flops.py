#!/usr/bin/env python3
"""Flip-flops behind each clock gate of a netlist"""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CELL_MODELS, Graph, TraceError, base_name, read_models, read_netlist, write_cells

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")


def log(message):
    print(f"gating flops: {message}", flush=True)


def classify(graph, name, sequential_models, memories):
    master = graph.master(name)
    if master in memories:
        return "macro"
    base = base_name(master)
    if CLOCK_GATE.match(base):
        return "clock gate"
    if SEQUENTIAL.match(base) or master in sequential_models:
        return "spare flop" if SPARE_FLOP.match(name) else "flop"
    return graph.kind(name)


def loads_behind(graph, gate, classes):
    """Every clock pin reached from a gate's GCLK through buffers and inverters."""
    start = graph.pin_net.get((gate, "GCLK"))
    if start is None:
        raise TraceError(f"{gate} has no GCLK net")
    reached = {"flop": [], "macro": [], "clock gate": [], "spare flop": [], "other": []}
    inverted_flops = 0
    pending = [(start, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            kind = classes[name]
            if kind in ("buffer", "inverter") and pin == "A":
                pending.append((graph.pin_net[(name, "Y")], inverted ^ (kind == "inverter")))
            elif kind in ("flop", "clock gate") and pin == "CLK":
                reached[kind].append(name)
                inverted_flops += inverted and kind == "flop"
            elif kind == "macro" and pin == "clk":
                reached["macro"].append(name)
            elif kind == "spare flop" and pin == "CLK":
                reached["spare flop"].append(name)
            else:
                reached["other"].append(f"{name}.{pin}")
    return reached, inverted_flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", help="also write simulation models of the netlist's cells to this file")
    parser.add_argument("--memory-models", nargs="*", default=sorted(glob.glob("sim/models/*.v")))
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        log(f"FAIL no netlist at {args.netlist}")
        return 1

    try:
        # Read the models and the netlist
        kit_files = sorted(glob.glob(f"{CELL_MODELS}/asap7sc7p5t_*.v")) + [f"{CELL_MODELS}/empty.v"]
        if not args.memory_models:
            raise TraceError("no memory models given")
        modules, primitives, directions = read_models(kit_files + args.memory_models)
        sequential_models = set()
        for path in glob.glob(f"{CELL_MODELS}/asap7sc7p5t_SEQ_*.v"):
            sequential_models |= {name for name in read_models([path])[0] if not CLOCK_GATE.match(name)}
        if not sequential_models:
            raise TraceError(f"no sequential cell models in {CELL_MODELS}")
        memories = set(read_models(args.memory_models)[0])
        log(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        graph = Graph(netlist, directions, modules)
        classes = {name: classify(graph, name, sequential_models, memories) for name in netlist.instances}

        # Find the gates and the totals
        gates = sorted(name for name, kind in classes.items() if kind == "clock gate")
        flops = [name for name, kind in classes.items() if kind == "flop"]
        macros = [name for name, kind in classes.items() if kind == "macro"]
        spares = [name for name, kind in classes.items() if kind == "spare flop"]
        log(f"{netlist.top}: {len(netlist.instances)} instances, {len(flops)} flops, {len(macros)} macros, "
            f"{len(gates)} clock gates, {len(spares)} spare flops left out of the shares")
        if not gates:
            raise TraceError("the netlist has no clock gate")
        if not flops:
            raise TraceError("the netlist has no flop")

        # Trace each gate's output
        behind_any = set()
        macros_behind = set()
        failures = []
        for gate in gates:
            reached, inverted = loads_behind(graph, gate, classes)
            share = 100.0 * len(reached["flop"]) / len(flops)
            print(f"flops behind {gate}: {len(reached['flop'])} of {len(flops)} ({share:.1f}%)")
            print(f"macros behind {gate}: {len(reached['macro'])} of {len(macros)}")
            if inverted:
                log(f"{gate}: {inverted} flops see the inverted gated clock")
            if reached["clock gate"]:
                log(f"{gate}: drives the gates {', '.join(reached['clock gate'])}")
            if reached["other"]:
                failures.append(f"{gate} reaches {len(reached['other'])} pins that are not clock pins, "
                                f"such as {reached['other'][0]}")
            if not reached["flop"] and not reached["macro"]:
                failures.append(f"{gate} clocks nothing")
            if reached["spare flop"]:
                failures.append(f"{gate} clocks {len(reached['spare flop'])} spare flops, "
                                f"such as {reached['spare flop'][0]}, which belong on ungated leaves")
            overlap = behind_any & set(reached["flop"])
            if overlap:
                failures.append(f"{gate} shares {len(overlap)} flops with another gate")
            behind_any |= set(reached["flop"])
            macros_behind |= set(reached["macro"])
        share = 100.0 * len(behind_any) / len(flops)
        print(f"flops behind any gate: {len(behind_any)} of {len(flops)} ({share:.1f}%)")
        print(f"macros behind any gate: {len(macros_behind)} of {len(macros)}")
        log(f"macros: {', '.join(sorted(macros)) or 'none'}")

        # Write the simulation models when asked
        if args.cells:
            masters = {master for master, _ in netlist.instances.values()} - memories
            write_cells(args.cells, masters, modules, primitives)
            log(f"wrote models of {len(masters)} cells to {args.cells}")
    except (TraceError, OSError) as error:
        log(f"FAIL {error}")
        return 1
    except (IndexError, KeyError, ValueError) as error:
        log(f"FAIL cannot read {args.netlist} ({type(error).__name__}: {error})")
        return 1

    if failures:
        for line in failures:
            log(f"FAIL {line}")
        return 1
    log("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
