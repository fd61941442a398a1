#!/usr/bin/env python3
# Deliberate fault: a spare NAND2 output drives a function net
import re
import sys

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
netlist_path = sys.argv[2] if len(sys.argv) > 2 else "build/flow/final.v"
lines = open(def_path).read().split("\n")

# Pick the first NAND2 of the lowest group
groups = sorted({int(group) for group in re.findall(r"^\s*- spare_g(\d{3})_\S+ ", "\n".join(lines), flags=re.M)})
if not groups:
    raise SystemExit(f"fault: no spare cells in {def_path}")
spare = f"spare_g{groups[0]:03d}_nand2_0"
if not any(re.match(rf"\s*- {spare} ", line) for line in lines):
    raise SystemExit(f"fault: no {spare} in {def_path}")

# Find the first plain function net with a driver and loads
start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
if start is None:
    raise SystemExit(f"fault: no NETS section in {def_path}")
target = None
for index in range(start + 1, len(lines)):
    if lines[index].startswith("END NETS"):
        break
    words = lines[index].split()
    if words[:1] != ["-"] or not re.fullmatch(r"[A-Za-z_]\w*", words[1]) or words[1].startswith(("clknet", "spare_")):
        continue
    header = lines[index].split("+", 1)[0]
    terms = re.findall(r"\( (\S+) \S+ \)", header)
    if len(terms) >= 2 and "PIN" not in terms and not any(term.startswith("spare_") for term in terms):
        target = (index, words[1])
        break
if target is None:
    raise SystemExit(f"fault: no function net with loads in {def_path}")
index, net = target

# Take the output off any net of its own, then join it to the target
own = re.compile(rf"\( {spare} Y \) ?")
for other in range(start + 1, len(lines)):
    if lines[other].startswith("END NETS"):
        break
    if own.search(lines[other]):
        lines[other] = own.sub("", lines[other])
lines[index] = lines[index].replace(f"- {net} ", f"- {net} ( {spare} Y ) ", 1)
open(def_path, "w").write("\n".join(lines))
print(f"fault: {spare} Y joined to net {net} in {def_path}")

# Same in the netlist
text = open(netlist_path).read()
match = re.search(rf"^ \S+ {spare} \((.*?)\);\n", text, flags=re.M | re.S)
if match is None:
    raise SystemExit(f"fault: no instance {spare} in {netlist_path}")
pins = re.sub(r"^\s*,\s*", "", re.sub(r",?\s*\.Y\([^)]*\)", "", match.group(1)))
statement = match.group(0)[:match.start(1) - match.start()] + pins + f",\n    .Y({net})" + ");\n"
text = text[:match.start()] + statement + text[match.end():]
open(netlist_path, "w").write(text)
print(f"fault: {spare} Y joined to net {net} in {netlist_path}")
