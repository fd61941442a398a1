#!/usr/bin/env python3
# Deliberate fault: a function input is moved onto an unused spare's output
import re
import sys

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final.def"
netlist_path = sys.argv[2] if len(sys.argv) > 2 else "build/eco/final.v"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "CLK"}
text = open(netlist_path).read()

# Pick the first NAND2 of the lowest group whose gates all sit on their ties
chosen = None
for group in sorted(set(re.findall(r"^ \S+ spare_g(\d{3})_", text, flags=re.M))):
    cells = re.findall(rf"^ \S+ spare_g{group}_([a-z0-9]+)(?:_\d+)? \((.*?)\);\n", text, flags=re.M | re.S)
    gates = [body for kind, body in cells if kind not in ("tiehi", "tielo", "flop")]
    ties = (f"spare_g{group}_hi", f"spare_g{group}_lo")
    nets = [net.strip() for body in gates for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)]
    if gates and all(net in ties for net in nets):
        chosen = group
        break
if chosen is None:
    raise SystemExit(f"fault: no unused spare group in {netlist_path}")
spare = f"spare_g{chosen}_nand2_0"
new_net = f"{spare}_load"

# Find the first plain function net with a driver and two loads
lines = open(def_path).read().split("\n")
start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
if start is None:
    raise SystemExit(f"fault: no NETS section in {def_path}")
target = None
for index in range(start + 1, len(lines)):
    if lines[index].startswith("END NETS"):
        end = index
        break
    words = lines[index].split()
    if target or words[:1] != ["-"] or not re.fullmatch(r"[A-Za-z_]\w*", words[1]) or \
            words[1].startswith(("clknet", "spare_")) or not lines[index].rstrip().endswith("+ USE SIGNAL"):
        continue
    terms = re.findall(r"\( (\S+) (\S+) \)", lines[index].split("+", 1)[0])
    loads = [(name, pin) for name, pin in terms if pin not in OUTPUT_PINS and re.fullmatch(r"[A-Za-z_]\w*", name)]
    if len(terms) >= 3 and "PIN" not in (name for name, _ in terms) and \
            not any(name.startswith("spare_") for name, _ in terms) and loads:
        target = (index, words[1], loads[-1])
else:
    raise SystemExit(f"fault: no END NETS in {def_path}")
if target is None:
    raise SystemExit(f"fault: no function net with loads in {def_path}")
index, net, (load, pin) = target

# Move the load onto a new net that the spare drives
lines[index] = lines[index].replace(f"( {load} {pin} ) ", "", 1).replace(f" ( {load} {pin} )", "", 1)
lines.insert(end, f"    - {new_net} ( {spare} Y ) ( {load} {pin} ) + USE SIGNAL ;")
lines[start] = f"NETS {int(lines[start].split()[1]) + 1} ;"
open(def_path, "w").write("\n".join(lines))
print(f"fault: {load} {pin} moved from net {net} to {spare} Y (net {new_net}) in {def_path}")

# Same in the netlist
match = re.search(rf"^ \S+ {load} \(.*?\);\n", text, flags=re.M | re.S)
if match is None or not re.search(rf"\.{pin}\({net}\)", match.group(0)):
    raise SystemExit(f"fault: no instance {load} with {pin} on {net} in {netlist_path}")
statement = re.sub(rf"\.{pin}\({net}\)", f".{pin}({new_net})", match.group(0), count=1)
text = text[:match.start()] + statement + text[match.end():]
match = re.search(rf"^ \S+ {spare} \(.*?\)\);\n", text, flags=re.M | re.S)
if match is None or ".Y(" in match.group(0):
    raise SystemExit(f"fault: no instance {spare} with an open output in {netlist_path}")
statement = match.group(0)[:-4] + f"),\n    .Y({new_net}));\n"
text = text[:match.start()] + statement + text[match.end():]
text = re.sub(r"^( wire \S+;\n)", rf"\1 wire {new_net};\n", text, count=1, flags=re.M)
open(netlist_path, "w").write(text)
print(f"fault: {load} {pin} moved from net {net} to {spare} Y (net {new_net}) in {netlist_path}")
