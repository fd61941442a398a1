#!/usr/bin/env python3
"""Reference netlist of a functional ECO, built incrementally.

The reference is the base release's synthesized netlist in which the
registers that the patch adds or changes take the fan-in cones that the
synthesis of the patched RTL gives them. Every other register keeps the
base synthesis's cone, so the reference differs from the base netlist only
where the RTL does. A full synthesis of the patched RTL maps unchanged
arithmetic anew, which an equivalence proof against the routed base layout
cannot always decide.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "fakeram")
PREFIX = "eco_n"
CELL_PREFIX = "eco_c"


def fail(message):
    sys.exit(f"eco reference: {message}")


def parse(path):
    text = open(path).read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail(f"no module in {path}")
    end = text.rfind("endmodule")
    body = text[header.end():end]
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which this script does not follow")
    cells = {}
    order = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                # A bus, most significant bit first
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net
        key = name.lstrip("\\")
        cells[key] = (master, pins)
        order.append(key)
    return text, header, end, ports, cells


def is_output(master, pin):
    return pin.split("[")[0] in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out"))


def kind(master):
    """A cell's function, without its drive strength and threshold"""
    return re.sub(r"x\d+(p\d+)?$", "", master.split("_")[0])


def bare(net):
    return net.lstrip("\\")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def as_written(raw):
    """A net as the netlist writes it: ports bits plain, other names escaped."""
    return f"{raw} " if raw.startswith("\\") else raw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base release")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="file of the register names that the patch adds or changes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--without-port", nargs=2, metavar=("PORT", "COPY"),
                        help="also write a copy without this output port, whose bits tie cells drive")
    args = parser.parse_args()

    base_text, base_header, base_end, base_ports, base_cells = parse(args.base)
    _, _, _, patched_ports, patched_cells = parse(args.patched)
    if base_ports != patched_ports:
        fail("the two netlists have different ports")

    # Registers that the patch adds or changes, by their RTL names
    names = [line.split("#")[0].strip() for line in open(args.registers)]
    names = [name for name in names if name]
    if not names:
        fail(f"{args.registers} names no register")
    registers = []
    for name in names:
        found = [cell for cell, (master, _) in patched_cells.items()
                 if master.startswith(SEQUENTIAL) and cell.split("$")[0] == name]
        if len(found) != 1:
            fail(f"{len(found)} registers of the patched netlist are named {name}, not one")
        registers.append(found[0])

    driver = {}
    for cell, (master, pins) in patched_cells.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                driver[bare(net)] = (cell, pin)
    base_pin_net = {(cell, pin): net for cell, (_, pins) in base_cells.items() for pin, net in pins.items()}

    # Walk back from the D pins to registers, memories and ports
    new_registers = [cell for cell in registers if cell not in base_cells]
    cone = []
    seen = set()
    net_map = {}
    stack = [bare(patched_cells[cell][1]["D"]) for cell in registers]
    for cell in new_registers:
        master, pins = patched_cells[cell]
        for pin, net in pins.items():
            if pin != "D" and not is_output(master, pin):
                stack.append(bare(net))
    while stack:
        net = stack.pop()
        if net in net_map:
            continue
        if net not in driver:
            if net.split("[")[0] not in patched_ports and net not in ("1'b0", "1'b1"):
                fail(f"net {net} of the patched netlist has no driver")
            net_map[net] = ("text", net)
            continue
        cell, pin = driver[net]
        master, pins = patched_cells[cell]
        if master.startswith(SEQUENTIAL) and cell not in new_registers:
            if (cell, pin) not in base_pin_net:
                fail(f"{cell}/{pin} of the patched netlist is not in the base netlist")
            if kind(base_cells[cell][0]) != kind(master):
                fail(f"{cell} is {base_cells[cell][0]} in the base netlist and {master} in the patched one")
            net_map[net] = ("text", as_written(base_pin_net[(cell, pin)]))
            continue
        net_map[net] = ("new", PREFIX + net)
        if cell in seen:
            continue
        seen.add(cell)
        if cell not in new_registers:
            cone.append(cell)
        for other_pin, other_net in pins.items():
            if not is_output(master, other_pin):
                stack.append(bare(other_net))

    # Write the base netlist with the new cells, the new registers and the
    # changed registers' D pins on their new cones
    lines = []
    def written(net):
        kind, value = net_map.get(net, ("new", PREFIX + net))
        return value if kind == "text" else escaped(value)

    wires = sorted({value for kind, value in net_map.values() if kind == "new"})
    for wire in wires:
        lines.append(f" wire {escaped(wire)};")
    for cell in sorted(cone) + sorted(new_registers):
        master, pins = patched_cells[cell]
        connections = ", ".join(f".{pin}({written(bare(net))})" for pin, net in sorted(pins.items()))
        lines.append(f" {master} {escaped(CELL_PREFIX + cell if cell not in new_registers else cell)} ({connections});")
    # Outputs of cone cells that nothing in the cone reads need a wire too
    unread = set()
    for cell in sorted(cone) + sorted(new_registers):
        master, pins = patched_cells[cell]
        for pin, net in pins.items():
            if is_output(master, pin) and bare(net) not in net_map:
                unread.add(PREFIX + bare(net))
    for wire in sorted(unread - set(wires)):
        lines.insert(0, f" wire {escaped(wire)};")

    text = base_text[:base_end]
    changed = 0
    for cell in registers:
        if cell in new_registers:
            continue
        master, pins = base_cells[cell]
        old = bare(pins["D"])
        new = written(bare(patched_cells[cell][1]["D"]))
        pattern = re.compile(r"(" + re.escape(escaped(cell).strip()) + r"\s*\((?:[^;]*?))\.D\(\s*" +
                             re.escape(escaped(old).strip()) + r"\s*\)", re.S)
        text, count = pattern.subn(lambda match: f"{match.group(1)}.D({new})", text, count=1)
        if count != 1:
            fail(f"cannot find the D pin of {cell} in the base netlist")
        changed += 1
    # Declare the new nets before the first use, which the D pins above make
    declarations = [line for line in lines if line.startswith(" wire ")]
    instances = [line for line in lines if not line.startswith(" wire ")]
    head = base_header.end()
    text = text[:head] + "\n // Nets of the cones that the patch adds or changes\n" + "\n".join(declarations) + "\n" + text[head:]
    text += "\n // Cones of the registers that the patch adds or changes\n" + "\n".join(instances) + "\n" + base_text[base_end:]
    with open(args.out, "w") as out:
        out.write(f"// Generated by scripts/eco_reference.py from {args.base} and {args.patched}\n")
        out.write(text)
    if args.without_port:
        port, copy = args.without_port
        if base_ports.get(port) != "output":
            fail(f"{port} is not an output")
        text, count = re.subn(rf",\s*{port}\s*\);", ");", text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{port};", rf"\1wire\2 {port}_tied;", text, count=1, flags=re.M)
        text, tied = re.subn(rf"\.(H|L)\(\s*{port}(\[\d+\])\s*\)", rf".\1({port}_tied\2)", text)
        if count != 1 or declared != 1 or tied == 0 or re.search(rf"\b{port}\[", text):
            fail(f"cannot take {port} out: it is not an output that only tie cells drive")
        with open(copy, "w") as out:
            out.write(f"// Generated by scripts/eco_reference.py: {args.out} without the port {port}\n")
            out.write(text)
    print(f"eco reference: {len(registers)} registers ({len(new_registers)} new, {changed} with a new cone), "
          f"{len(cone)} cells taken from the patched netlist, {len(wires)} nets")


if __name__ == "__main__":
    main()
