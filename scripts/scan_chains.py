#!/usr/bin/env python3
"""Scan chain tracer and shift bench writer for margay_pqe"""
import argparse
import csv
import glob
import os
import re
import sys

# Kit location, from the Makefile
PLATFORM = os.environ.get("PLATFORM_DIR", "")
if not PLATFORM:
    sys.exit("scan trace: PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder.")
CELL_MODELS = f"{PLATFORM}/verilog/stdcell"

STATED_CLOCKS = ["clk"] * 8 + ["axi_clk"]
SCAN_ENABLE = "scan_en"

# Spare flops stay out of the chains with SE and SI on tie cells
SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x")

# Give every flop output this delay (ns) in the simulation copy of the cell
# models. The models switch in zero time, so a flop that sees its edge a few
# delta cycles late, behind a clock gate or clock buffer, can otherwise take
# the new value of the flop before it.
FLOP_OUTPUT_DELAY = 0.02

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S,
)
VT_SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")
DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:reg|wire)?\s*(?:\[[^\]]*\])?\s*(.*?)(?=\b(?:input|output|inout)\b|[;)])",
    re.S,
)


class TraceError(Exception):
    pass


def log(message):
    print(f"scan trace: {message}", flush=True)


def base_name(master):
    match = VT_SUFFIX.match(master)
    return match.group(1) if match else master


# Netlist reading

class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    return [token for token in TOKEN.findall(text) if not token.startswith("/")]


def read_range(tokens, position):
    if tokens[position] != "[":
        return None, position
    if tokens[position + 2] != ":" or tokens[position + 4] != "]":
        raise TraceError(f"cannot read range near '{' '.join(tokens[position:position + 6])}'")
    return (int(tokens[position + 1]), int(tokens[position + 3])), position + 5


def bits_of(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_expression(netlist, tokens, position):
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while True:
            part, position = read_expression(netlist, tokens, position)
            nets.extend(part)
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] == "}":
                return nets, position + 1
            raise TraceError(f"cannot read concatenation at '{tokens[position]}'")
    if token == ")":
        return [], position
    if "'" in token:
        return [f"const:{token}"], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[":
        if tokens[position + 2] == "]":
            return [f"{name}[{tokens[position + 1]}]"], position + 3
        span, position = read_range(tokens, position)
        return [f"{name}[{bit}]" for bit in bits_of(*span)], position
    if name in netlist.vectors:
        return [f"{name}[{bit}]" for bit in bits_of(*netlist.vectors[name])], position
    return [name], position


def read_netlist(path):
    tokens = tokens_of(path)
    netlist = Netlist()
    position = 0
    depth = 0
    while position < len(tokens):
        token = tokens[position]

        # Module header
        if token == "module":
            if netlist.top is not None:
                raise TraceError("more than one module in the netlist")
            netlist.top = tokens[position + 1].lstrip("\\")
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            depth += 1
            position += 1
            continue

        # Declarations
        if token in ("input", "output", "inout", "wire"):
            span, position = read_range(tokens, position + 1)
            while True:
                name = tokens[position].lstrip("\\")
                if span:
                    netlist.vectors[name] = span
                if token != "wire":
                    bits = [f"{name}[{bit}]" for bit in bits_of(*span)] if span else [name]
                    for bit in bits:
                        netlist.ports[bit] = token
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
            continue

        # Aliases
        if token == "assign":
            left, position = read_expression(netlist, tokens, position + 1)
            if tokens[position] != "=":
                raise TraceError(f"cannot read assign near '{tokens[position]}'")
            right, position = read_expression(netlist, tokens, position + 1)
            if len(left) != len(right):
                raise TraceError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                netlist.join(source, target)
            position += 1
            continue

        # Cell instances
        master = token
        name = tokens[position + 1]
        if tokens[position + 2] != "(":
            raise TraceError(f"cannot read statement at '{master} {name}'")
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        position += 3
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise TraceError(f"instance {name}: positional connections are not read")
            pin = tokens[position + 1]
            nets, position = read_expression(netlist, tokens, position + 3)
            if tokens[position] != ")":
                raise TraceError(f"instance {name}: cannot read pin {pin}")
            pins[pin] = nets
            position += 1
        if tokens[position + 1] != ";":
            raise TraceError(f"instance {name}: missing ';'")
        netlist.instances[name] = (master, pins)
        position += 2
    if netlist.top is None or depth != 1:
        raise TraceError("no single module in the netlist")
    return netlist


# Model reading

def read_models(paths):
    """Return the text of every module and primitive, and each module's pin directions."""
    modules, primitives, directions = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(0)
            modules.setdefault(name, body)
            pins = {}
            for declaration in re.finditer(DECLARATION, body):
                for pin in re.findall(r"[A-Za-z_]\w*", declaration.group(2)):
                    pins[pin] = declaration.group(1)
            directions.setdefault(name, pins)
    return modules, primitives, directions


def model_name(master, modules):
    if master in modules:
        return master
    match = VT_SUFFIX.match(master)
    if match and f"{match.group(1)}_ASAP7_75t_R" in modules:
        return f"{match.group(1)}_ASAP7_75t_R"
    raise TraceError(f"no simulation model for {master}")


# Connectivity

class Graph:
    def __init__(self, netlist, directions, modules, joined=frozenset()):
        self.netlist = netlist
        self.joined = joined
        self.driver = {}
        self.loads = {}
        self.port_of = {}
        self.pin_net = {}
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            self.port_of.setdefault(net, []).append(port)
            if direction == "input":
                self.driver[net] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            model = model_name(master, modules)
            for pin, nets in pins.items():
                direction = directions[model].get(pin)
                if direction is None:
                    raise TraceError(f"{name} ({master}) has no pin {pin} in its model")
                nets = [netlist.find(net) for net in nets]
                if len(nets) == 1:
                    self.pin_net[(name, pin)] = nets[0]
                for net in nets:
                    if direction == "output":
                        if net in self.driver and not net.startswith("const:"):
                            raise TraceError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.netlist.instances[name][0]

    def kind(self, name):
        base = base_name(self.master(name))
        if BUFFER.match(base):
            return "buffer"
        if INVERTER.match(base):
            return "inverter"
        if CLOCK_GATE.match(base):
            return "clock gate"
        pins = self.netlist.instances[name][1]
        if base.startswith("SDFH") or ("SI" in pins and "SE" in pins and "QN" in pins):
            return "spare flop" if SPARE_FLOP.match(name) and name not in self.joined else "scan flop"
        return "other"

    def trace_back(self, net, through_gates):
        """Follow a net back through buffers, inverters and, for clocks, clock gates."""
        inverted = 0
        cells = []
        for _ in range(256):
            if net in self.port_of and self.driver.get(net, ("", ""))[0] == "port":
                return self.driver[net][1], inverted, cells
            source = self.driver.get(net)
            if source is None:
                raise TraceError(f"net {net} has no driver")
            name = source[0]
            kind = self.kind(name)
            if kind == "buffer":
                net = self.pin_net[(name, "A")]
            elif kind == "inverter":
                net = self.pin_net[(name, "A")]
                inverted ^= 1
            elif kind == "clock gate" and through_gates:
                net = self.pin_net[(name, "CLK")]
            else:
                raise TraceError(f"net {net} is driven by {name} ({self.master(name)})")
            cells.append(name)
        raise TraceError(f"net {net} loops")

    def links_from(self, net):
        """Every scan input and port reached from a net through buffers and inverters."""
        reached = []
        pending = [(net, 0, [])]
        seen = set()
        while pending:
            net, inverted, cells = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if self.netlist.ports[port] == "output":
                    reached.append(("port", port, inverted, cells))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "scan flop" and pin == "SI":
                    reached.append(("flop", name, inverted, cells))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin_net[(name, "Y")]
                    pending.append((output, inverted ^ (kind == "inverter"), cells + [name]))
        return reached


# Chain tracing

def trace_chain(graph, index, claimed):
    start = f"scan_in[{index}]"
    if start not in graph.netlist.ports:
        raise TraceError(f"chain {index}: no port {start}")
    flops, parities, link_cells = [], [], []
    net = graph.netlist.find(start)
    inverted = 0
    while True:
        reached = graph.links_from(net)
        scan_outs = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")]
        inputs = [item for item in reached if item[0] == "flop"]
        where = f"after {flops[-1]}" if flops else f"at {start}"
        if len(inputs) > 1:
            names = ", ".join(item[1] for item in inputs[:4])
            raise TraceError(f"chain {index}: forks {where} into {len(inputs)} scan inputs ({names})")
        if inputs and scan_outs:
            raise TraceError(f"chain {index}: {where} reaches both {inputs[0][1]} and {scan_outs[0][1]}")
        if inputs:
            _, flop, link_inverted, cells = inputs[0]
            if flop in claimed:
                raise TraceError(f"chain {index}: {where} reaches {flop}, already on chain {claimed[flop]}")
            claimed[flop] = index
            link_cells.extend(cells)
            inverted ^= link_inverted ^ 1
            flops.append(flop)
            parities.append(inverted)
            net = graph.pin_net.get((flop, "QN"))
            if net is None:
                raise TraceError(f"chain {index}: {flop} has no QN net")
            continue
        if len(scan_outs) == 1:
            _, port, link_inverted, cells = scan_outs[0]
            if port != f"scan_out[{index}]":
                raise TraceError(f"chain {index}: ends on {port}")
            link_cells.extend(cells)
            return flops, parities, inverted ^ link_inverted, link_cells
        if scan_outs:
            raise TraceError(f"chain {index}: {where} reaches {len(scan_outs)} scan outputs")
        raise TraceError(f"chain {index}: breaks {where}, which reaches no scan input and no scan_out")


def chain_clock(graph, index, flops):
    roots = {}
    gated = 0
    for flop in flops:
        net = graph.pin_net.get((flop, "CLK"))
        if net is None:
            raise TraceError(f"chain {index}: {flop} has no clock net")
        root, inverted, cells = graph.trace_back(net, through_gates=True)
        gated += any(graph.kind(name) == "clock gate" for name in cells)
        inverted ^= base_name(graph.master(flop)).startswith("SDFL")
        edge = "falling" if inverted else "rising"
        roots.setdefault((root, edge), []).append(flop)
    if len(roots) != 1:
        summary = ", ".join(f"{len(names)} on {root} {edge}" for (root, edge), names in sorted(roots.items()))
        raise TraceError(f"chain {index}: mixes clocks ({summary})")
    (root, edge), _ = roots.popitem()
    if edge != "rising":
        raise TraceError(f"chain {index}: clocked on the falling edge of {root}")
    return root, gated


def check_enables(graph):
    wrong = []
    for name in graph.netlist.instances:
        if graph.kind(name) not in ("scan flop", "clock gate"):
            continue
        net = graph.pin_net.get((name, "SE"))
        try:
            if net is None:
                raise TraceError("no net")
            root, inverted, _ = graph.trace_back(net, through_gates=False)
            if root != SCAN_ENABLE or inverted:
                raise TraceError(f"comes from {'inverted ' if inverted else ''}{root}")
        except TraceError as error:
            wrong.append(f"{name} SE: {error}")
    return wrong


# Spare flops that a metal-only patch puts to use

def read_patch(path):
    """Spare flops named in a patch list, which must join the chains."""
    names = set()
    header = None
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            try:
                row = next(csv.reader([line]))
            except csv.Error as error:
                raise TraceError(f"{path}:{number}: {error}")
            if header is None:
                header = row
                if header != ["function", "instance", "pin", "net", "leaves"]:
                    raise TraceError(f"{path}:{number}: header is {','.join(row)}, not function,instance,pin,net,leaves")
                continue
            if len(row) != len(header):
                raise TraceError(f"{path}:{number}: {len(row)} fields, not {len(header)}")
            name = row[1].strip().lstrip("\\")
            if SPARE_FLOP.match(name):
                names.add(name)
    if header is None:
        raise TraceError(f"{path} holds no header")
    return names


# Flow's own list

def read_flow_list(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
            if not fields:
                continue
            if fields[0] != "chain" or len(fields) < 4:
                raise TraceError(f"cannot read line of {path}: {line[:60]}")
            names = [name.replace("\\", "") for name in fields[4:]]
            if int(fields[3]) != len(names):
                raise TraceError(f"{path}: chain {fields[1]} lists {len(names)} flops, not {fields[3]}")
            chains[int(fields[1])] = (fields[2], names)
    return chains


def compare_flow_list(chains, flow_chains):
    differences = []
    for index, chain in enumerate(chains):
        if index not in flow_chains:
            differences.append(f"chain {index} is not in the flow's list")
            continue
        clock, names = flow_chains[index]
        if clock != chain["clock"]:
            differences.append(f"chain {index}: the flow lists {clock}, the netlist gives {chain['clock']}")
        if names != chain["flops"]:
            differing = [position for position, pair in enumerate(zip(names, chain["flops"])) if pair[0] != pair[1]]
            first = differing[0] + 1 if differing else min(len(names), len(chain["flops"])) + 1
            differences.append(f"chain {index}: the flow lists {len(names)} flops, the netlist has "
                               f"{len(chain['flops'])}, first difference at position {first}")
    for index in flow_chains:
        if index >= len(chains):
            differences.append(f"chain {index} of the flow's list has no scan_in")
    return differences


# Simulation files

def write_cells(path, masters, modules, primitives):
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            handle.write(text + "\n")
        for master in sorted(masters):
            model = model_name(master, modules)
            text = modules[model]
            text = re.sub(rf"^(\s*module\s+){model}\b", rf"\g<1>{master}", text, count=1, flags=re.M)
            if "altos_dff" in text:
                text = re.sub(r"^(\s*buf\s*)\((QN?|Q)\s*,", rf"\1#({FLOP_OUTPUT_DELAY}) (\2,", text, flags=re.M)
            handle.write(text + "\n")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def write_expectation(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(f"1'b{chain['inverted']}" for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        handle.write(f"localparam string CLOCK [CHAINS] = '{{{clocks}}};\n")
        handle.write(f"localparam int FLOPS = {sum(len(chain['flops']) for chain in chains)};\n\n")
        handle.write("task automatic check_flops;\n")
        for index, chain in enumerate(chains):
            for position, (flop, parity) in enumerate(zip(chain["flops"], chain["parities"]), start=1):
                handle.write(f"  check_flop(dut.{escaped(flop)}.QN, {index}, {position}, 1'b{parity}, "
                             f"\"{flop}\");\n")
        handle.write("endtask\n")


def write_report(path, netlist_path, chains, differences, joined=None):
    with open(path, "w") as handle:
        handle.write(f"netlist {netlist_path}\n")
        for index, chain in enumerate(chains):
            handle.write(f"chain {index} {chain['clock']} {len(chain['flops'])} "
                         f"inverted={chain['inverted']} link_cells={len(chain['cells'])}\n")
        if joined is not None:
            handle.write(f"spare_flops_joined {len(joined)}\n")
            for index, chain in enumerate(chains):
                for position, flop in enumerate(chain["flops"], start=1):
                    if flop in joined:
                        handle.write(f"joined {flop} chain {index} position {position}\n")
        for line in differences:
            handle.write(f"difference {line}\n")
        for index, chain in enumerate(chains):
            handle.write(f"order {index} {' '.join(chain['flops'])}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-list")
    parser.add_argument("--patch", help="patch list of a metal-only change; the spare flops that it names"
                                        " must be in the chains like any scan flop")
    parser.add_argument("--memory-models", nargs="*", default=sorted(glob.glob("sim/models/*.v")))
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        log(f"FAIL no netlist at {args.netlist}")
        return 1
    if args.patch and not os.path.isfile(args.patch):
        log(f"FAIL no patch list at {args.patch}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    failures = []

    try:
        # Read the models and the netlist
        kit_files = sorted(glob.glob(f"{CELL_MODELS}/asap7sc7p5t_*.v")) + [f"{CELL_MODELS}/empty.v"]
        modules, primitives, directions = read_models(kit_files + args.memory_models)
        if not primitives or "SDFHx1_ASAP7_75t_R" not in modules:
            raise TraceError(f"no scan flop model in {CELL_MODELS}")
        joined = None
        if args.patch:
            joined = read_patch(args.patch)
            log(f"{args.patch} names {len(joined)} spare flops: {', '.join(sorted(joined)) or 'none'}")
        log(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist)
        graph = Graph(netlist, directions, modules, frozenset(joined or ()))
        scan_flops = [name for name in netlist.instances if graph.kind(name) == "scan flop"]
        spare_flops = [name for name in netlist.instances if graph.kind(name) == "spare flop"]
        if joined is None:
            log(f"{netlist.top}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
                f"{len(spare_flops)} spare flops")
        else:
            log(f"{netlist.top}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops "
                f"({len(joined)} of them spare flops that join the chains), {len(spare_flops)} spare flops left out")

        # Check that every spare flop of the patch is a spare flop of the netlist
        for name in sorted(joined or ()):
            master = netlist.instances.get(name, ("",))[0]
            if not base_name(master).startswith("SDFH"):
                failures.append(f"spare flop {name} of {args.patch} is {'not in the netlist' if not master else master}")

        # Hold every spare flop out of the chains, with SE and SI tied
        for name in spare_flops:
            for pin in ("SE", "SI"):
                net = graph.pin_net.get((name, pin))
                source = graph.driver.get(net) if net else None
                if source is None or source[0] == "port" or not TIE_CELL.match(base_name(graph.master(source[0]))):
                    failures.append(f"spare flop {name}: {pin} is not on a tie cell")
        if spare_flops:
            log(f"{len(spare_flops)} spare flops kept out of the chains, SE and SI on tie cells")

        # Trace every chain from its scan_in
        count = len([port for port in netlist.ports if port.startswith("scan_in[")])
        if count != len(STATED_CLOCKS):
            raise TraceError(f"{count} scan_in ports, not {len(STATED_CLOCKS)}")
        claimed = {}
        chains = []
        for index in range(count):
            try:
                flops, parities, inverted, cells = trace_chain(graph, index, claimed)
                clock, gated = chain_clock(graph, index, flops)
            except TraceError as error:
                failures.append(str(error))
                chains.append(None)
                continue
            if clock != STATED_CLOCKS[index]:
                failures.append(f"chain {index}: on {clock}, stated {STATED_CLOCKS[index]}")
            chains.append({"flops": flops, "parities": parities, "inverted": inverted,
                           "cells": cells, "clock": clock})
            inverters = sum(graph.kind(name) == "inverter" for name in cells)
            log(f"chain {index}: {len(flops)} flops on {clock} ({gated} behind a clock gate), "
                f"{len(cells)} link cells ({inverters} inverting), scan_out {'inverted' if inverted else 'true'}")

        # Check that no scan flop is left off and every enable is scan_en
        left = [name for name in scan_flops if name not in claimed]
        if left:
            failures.append(f"{len(left)} scan flops on no chain, such as {', '.join(left[:3])}")
        for name in sorted(set(joined or ()) & set(claimed)):
            chain = chains[claimed[name]]
            where = f", position {chain['flops'].index(name) + 1}" if chain else ""
            log(f"spare flop {name} is on chain {claimed[name]}{where}")
        if joined is not None:
            log(f"{len(set(joined) & set(claimed))} of {len(joined)} spare flops of the patch joined the chains")
        enables = check_enables(graph)
        if enables:
            failures.append(f"{len(enables)} scan enables not driven by {SCAN_ENABLE}, such as {enables[0]}")
        else:
            log(f"every scan flop and clock gate has {SCAN_ENABLE} on SE")
    except (TraceError, OSError) as error:
        failures.append(str(error))
    except (IndexError, KeyError, ValueError) as error:
        failures.append(f"cannot read {args.netlist} ({type(error).__name__}: {error})")

    if failures:
        for line in failures:
            log(f"FAIL {line}")
        return 1

    # Compare with the flow's own list
    differences = []
    if args.flow_list:
        if os.path.isfile(args.flow_list):
            try:
                differences = compare_flow_list(chains, read_flow_list(args.flow_list))
            except (TraceError, ValueError) as error:
                log(f"FAIL {error}")
                return 1
            for line in differences:
                log(f"differs from {args.flow_list}: {line}")
            if not differences:
                log(f"the netlist's chains match {args.flow_list}")
            elif args.patch:
                # The patch's own chain list is the hand-off's, so it must hold
                log(f"FAIL the chains differ from {args.flow_list}, the chain list of the patch")
                return 1
        elif args.patch:
            log(f"FAIL no chain list at {args.flow_list} for the patch")
            return 1
        else:
            log(f"no list at {args.flow_list}, nothing to compare")

    # Write the bench's expectation and the cell models
    memories = set(read_models(args.memory_models)[0])
    masters = {master for master, _ in netlist.instances.values()} - memories
    write_cells(os.path.join(args.out, "cells.v"), masters, modules, primitives)
    write_expectation(os.path.join(args.out, "scan_expect.svh"), chains)
    write_report(os.path.join(args.out, "chains.txt"), args.netlist, chains, differences, joined)
    log(f"wrote the expectation of {len(chains)} chains and models of {len(masters)} cells to {args.out}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
