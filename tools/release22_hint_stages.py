#!/usr/bin/env python3
"""Hint stages for release 2.2's incremental reference"""

# Every stage netlist of release 2.1's synthesis gets the cones that the
# synthesis of the patched RTL gives the registers of eco/registers.txt, so
# that the stages lead from the patched RTL to the reference in steps as
# small as release 2.1's own. The checker believes none of the hints: a
# wrong splice only leaves the proof undecided.

import argparse
import gzip
import os
import re
import shutil
import sys

NAME = r"(?:\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)"
REGISTER_CELLS = ("\\$dff", "\\$dffe", "\\$sdff", "\\$sdffe", "\\$sdffce", "\\$adff", "\\$adffe", "\\$dffsr")
CHANGED = "u_core_ctrl.core_rdata[13]"


def fail(message):
    sys.exit(f"hint stages: {message}")


def register_bit(cell):
    base = cell.split("$")[0]
    match = re.fullmatch(r"(.*)\[(\d+)\]", base)
    return (match.group(1), int(match.group(2))) if match else (base, None)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def liberty_functions(files, masters):
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for master in masters - set(functions):
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            found = re.search(r'pin \(Y\)\s*\{.*?function\s*:\s*"([^"]+)"', text[start:end if end > 0 else None], re.S)
            if not found:
                fail(f"no function of Y for {master}")
            functions[master] = found.group(1)
    if masters - set(functions):
        fail(f"no library cell for {sorted(masters - set(functions))}")
    return functions


def as_verilog(function, pins):
    def pin(match):
        if match.group(0) not in pins:
            fail(f"pin {match.group(0)} of a function has no net")
        return f"({pins[match.group(0)]})"
    return re.sub(r"[A-Za-z_][A-Za-z0-9_]*", pin, function).replace("!", "~").replace("*", "&").replace("+", "|")


def connection(line, pin):
    start = line.find(f".{pin}(")
    if start < 0:
        return None
    depth = 0
    for position in range(start + len(pin) + 1, len(line)):
        depth += line[position] == "("
        depth -= line[position] == ")"
        if depth == 0:
            return line[start + len(pin) + 2:position]
    return None


def replace_connection(line, pin, text):
    old = connection(line, pin)
    start = line.find(f".{pin}(")
    return line[:start] + f".{pin}({text})" + line[start + len(pin) + 3 + len(old):]


def split_concatenation(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Stage:
    """A stage netlist: declared widths and the bits that flops drive"""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.widths = {}
        for line in self.lines:
            match = re.match(rf"^\s*(?:wire|input|output|inout)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?({NAME})\s*;", line)
            if match:
                msb, lsb, name = match.groups()
                self.widths[name.strip()] = (int(msb), int(lsb)) if msb is not None else None
        self.registers = []
        self.register_bits = {}
        for index, line in enumerate(self.lines):
            if not line.strip().startswith(REGISTER_CELLS):
                continue
            q_text = connection(line, "Q")
            if q_text is None:
                fail(f"{path}:{index + 1}: flop without Q")
            bits = self.bits(q_text)
            self.registers.append((index, bits))
            for bit in bits:
                self.register_bits[bit] = len(self.registers) - 1

    def bits(self, expression):
        """Bits of an expression, least significant first"""
        expression = expression.strip()
        if expression.startswith("\\") and " " not in expression:
            expression += " "
        if expression.startswith("{"):
            return [bit for part in reversed(split_concatenation(expression[1:-1])) for bit in self.bits(part)]
        match = re.fullmatch(rf"({NAME})\s*(?:\[(\d+)(?::(\d+))?\])?", expression)
        if not match or match.group(1).strip() not in self.widths:
            fail(f"{self.path}: cannot read {expression}")
        name, high, low = match.group(1).strip(), match.group(2), match.group(3)
        span = self.widths[name]
        if high is None:
            return [(name, None)] if span is None else [(name, bit) for bit in range(span[1], span[0] + 1)]
        return [(name, bit) for bit in range(int(low if low is not None else high), int(high) + 1)]

    def text(self, bit):
        name, index = bit
        name = name + " " if name.startswith("\\") else name
        return name if index is None else f"{name}[{index}]"

    def flop_output(self, register, index, hashes):
        """The net bit that a flop of the RTL drives in this stage"""
        for name in (hashes.get(register), escaped(register)):
            if name not in self.widths:
                continue
            span = self.widths[name]
            bit = (name, None) if span is None else (name, index if index is not None else span[1])
            if bit in self.register_bits:
                return bit
        fail(f"{self.path}: no flop drives {register}[{index}]")

    def memory_output(self, instance, index):
        for line in self.lines:
            if re.match(r"^\s*fakeram\w*\s+" + re.escape(escaped(instance) + " ") + r"\s*\(", line):
                return self.bits(connection(line, "rd_out"))[index]
        fail(f"{self.path}: no memory {instance}")

    def widen(self, spans):
        """Give words one more bit, and their old uses their old bits"""
        aliases = re.compile(rf"\s*assign\s+({NAME})\s*=\s*({NAME})\s*;\s*")
        for name, (old_span, new_span) in spans.items():
            token = re.escape(self.text((name, None)))
            declaration = re.compile(rf"^(\s*wire\s+)\[{old_span[0]}:{old_span[1]}\](\s*){token}\s*;")
            whole = re.compile(rf"{token}(?!\s*\[)(?![A-Za-z0-9_$])")
            suffix = f"[{old_span[0]}:{old_span[1]}]"
            for index, line in enumerate(self.lines):
                alias = aliases.fullmatch(line)
                if declaration.match(line):
                    self.lines[index] = declaration.sub(lambda m: f"{m.group(1)}[{new_span[0]}:{new_span[1]}]{m.group(2)}{self.text((name, None))};", line)
                elif not (alias and alias.group(1).strip() in spans and alias.group(2).strip() in spans):
                    self.lines[index] = whole.sub(lambda m: m.group(0).rstrip() + (" " if name.startswith("\\") else "") + suffix, line)
        for name, (_, new_span) in spans.items():
            self.widths[name] = new_span


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="checkout of release 2.2 with its build")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base_stages = os.path.join(args.release, "build/flow/synth/stages")
    patched_stages = os.path.join(args.release, "build/eco/synth/stages")
    sys.path.insert(0, os.path.join(args.release, "scripts"))
    import eco_reference as eco

    # Cones of the patched synthesis, back to flops, memories and clk
    _, _, _, _, cells = eco.parse(os.path.join(args.release, "build/eco/synth/margay_pqe.v"))
    names = [line.split("#")[0].strip() for line in open(os.path.join(args.release, "eco/registers.txt"))]
    targets = {}
    for name in filter(None, names):
        found = [cell for cell, (master, _) in cells.items() if master.startswith(eco.SEQUENTIAL) and cell.split("$")[0] == name]
        if len(found) != 1:
            fail(f"{len(found)} flops of the patched netlist are named {name}")
        targets[name] = found[0]
    driver = {eco.bare(net): (cell, pin) for cell, (master, pins) in cells.items() for pin, net in pins.items() if eco.is_output(master, pin)}
    cone, leaves, seen = [], {}, set()
    stack = [eco.bare(cells[cell][1]["D"]) for cell in targets.values()]
    while stack:
        net = stack.pop()
        if net in seen or net == "clk":
            continue
        seen.add(net)
        if net not in driver:
            fail(f"net {net} of a cone has no driver")
        cell, pin = driver[net]
        master, pins = cells[cell]
        if master.startswith(eco.SEQUENTIAL):
            leaves[net] = (cell, pin)
            continue
        cone.append(cell)
        stack += [eco.bare(other) for other_pin, other in pins.items() if not eco.is_output(master, other_pin)]
    print(f"hint stages: {len(cone)} cone cells, {len(leaves)} leaves, registers {', '.join(targets)}")

    # Every leaf flop holds the complement of its register
    kept = {}
    for line in open(os.path.join(patched_stages, "ladder.txt")):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] == "kept":
            kept[fields[2]] = (fields[3], fields[4])
    for cell, pin in leaves.values():
        if not cells[cell][0].startswith("fakeram") and (pin, kept.get(cell)) != ("QN", ("QN", "inverted")):
            fail(f"leaf {cell}/{pin} is not an inverted QN")
    functions = liberty_functions(args.liberty, {cells[cell][0] for cell in cone})

    # Hashed names of the flop outputs
    hashes = {}
    for folder in (base_stages, patched_stages):
        for match in re.finditer(rf"^\s*assign\s+({NAME})\s*=\s*(q\$[0-9a-f]+)\s*;", open(os.path.join(folder, "read.v")).read(), re.M):
            hashes.setdefault(match.group(1).strip().lstrip("\\"), match.group(2))

    os.makedirs(args.out, exist_ok=True)
    stage_files = [line.split("\t")[2] for line in open(os.path.join(base_stages, "ladder.txt")) if line.startswith("stage\t")]
    for stage_file in stage_files:
        stage = Stage(os.path.join(base_stages, stage_file))
        patched = Stage(os.path.join(patched_stages, stage_file))
        declarations, statements = [], []

        def net_name(net):
            return "hint_" + re.sub(r"[^A-Za-z0-9_]", "_", net)

        # Outputs of the three flops, as the patched stage names them
        flop_q = {name: patched.flop_output(*register_bit(name + "$"), hashes) for name in targets}

        # Widen the words that gain a bit
        spans = {}
        for name in targets:
            word = flop_q[name][0]
            if name == CHANGED or word not in stage.widths:
                continue
            register = next((key for key, value in hashes.items() if value == word), word.lstrip("\\"))
            for alias in {word, hashes.get(register, word), escaped(register)}:
                if alias in stage.widths and stage.widths[alias] != patched.widths.get(alias):
                    spans[alias] = (stage.widths[alias], patched.widths[alias])
        stage.widen(spans)

        # Declare the outputs that the stage lacks
        for name in targets:
            word = flop_q[name][0]
            if word in stage.widths:
                continue
            span = patched.widths[word]
            declarations.append(f"  wire {f'[{span[0]}:{span[1]}] ' if span else ''}{stage.text((word, None))};")
            stage.widths[word] = span
            for alias, value in hashes.items():
                if value == word and escaped(alias) in patched.widths and escaped(alias) not in stage.widths:
                    declarations.append(f"  wire {stage.text((escaped(alias), None))};")
                    statements.append(f"  assign {stage.text((escaped(alias), None))} = {stage.text((word, None))};")
                    stage.widths[escaped(alias)] = patched.widths[escaped(alias)]

        # Leaves
        expression = {}
        for net, (cell, pin) in leaves.items():
            if cells[cell][0].startswith("fakeram"):
                expression[net] = stage.text(stage.memory_output(cell, int(pin[7:-1])))
            elif cell.split("$")[0] in flop_q:
                expression[net] = "~" + stage.text(flop_q[cell.split("$")[0]])
            else:
                expression[net] = "~" + stage.text(stage.flop_output(*register_bit(cell), hashes))

        # Cone cells as assignments
        for cell in cone:
            master, pins = cells[cell]
            if [pin for pin in pins if eco.is_output(master, pin)] != ["Y"]:
                fail(f"cone cell {cell} is not a gate with output Y")
            inputs = {pin: expression.get(eco.bare(net), net_name(eco.bare(net))) for pin, net in pins.items() if pin != "Y"}
            declarations.append(f"  wire {net_name(eco.bare(pins['Y']))};")
            statements.append(f"  assign {net_name(eco.bare(pins['Y']))} = {as_verilog(functions[master], inputs)};")

        # Detach the changed bit from its old flop
        changed = flop_q[CHANGED]
        if changed not in stage.register_bits:
            fail(f"{stage_file}: no flop drives {stage.text(changed)}")
        line_index, bits = stage.registers[stage.register_bits[changed]]
        old = net_name("old_" + stage.text(bits[0]).split("[")[0].strip())
        declarations.append(f"  wire [{len(bits) - 1}:0] {old};")
        stage.lines[line_index] = replace_connection(stage.lines[line_index], "Q", old)
        statements += [f"  assign {stage.text(bit)} = {old}[{position}];" for position, bit in enumerate(bits) if bit != changed]

        # The three flops
        for name, cell in targets.items():
            data = eco.bare(cells[cell][1]["D"])
            statements.append(f"  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) {net_name(cell)} "
                              f"(.CLK(clk),.D({expression.get(data, net_name(data))}),.Q({stage.text(flop_q[name])}));")

        # Write the stage
        header = next(i for i, line in enumerate(stage.lines) if line.startswith("module ") and line.rstrip().endswith(");"))
        end = max(i for i, line in enumerate(stage.lines) if line.strip() == "endmodule")
        text = stage.lines[:header + 1] + declarations + stage.lines[header + 1:end] + statements + stage.lines[end:]
        with open(os.path.join(args.out, stage_file), "w") as out:
            out.write("\n".join(text))
        print(f"hint stages: {stage_file}: {len(statements)} statements, flops on "
              f"{', '.join(stage.text(bit) for bit in flop_q.values())}")

    # The patched synthesis's record, which names the new flops
    shutil.copy(os.path.join(patched_stages, "ladder.txt"), os.path.join(args.out, "ladder.txt"))
    shutil.copy(os.path.join(base_stages, "hints.lec"), os.path.join(args.out, "hints.lec"))


if __name__ == "__main__":
    main()
