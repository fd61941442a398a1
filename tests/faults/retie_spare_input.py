#!/usr/bin/env python3
# Deliberate fault: an input of a used spare gate goes back on its tie
import re
import sys

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/eco/final.def"
netlist_path = sys.argv[2] if len(sys.argv) > 2 else "build/eco/final.v"
text = open(netlist_path).read()

# Find the ties of every group
ties = {}
for kind, group, net in re.findall(r"^ TIE(HI|LO)x1\S* spare_g(\d{3})_tie(?:hi|lo) \(\.[HL]\((\S+?)\)\);",
                                   text, flags=re.M):
    ties[(group, kind.lower())] = net
if not ties:
    raise SystemExit(f"fault: no spare ties in {netlist_path}")
tie_nets = set(ties.values())

# Pick the lowest-named spare gate with an input off its ties
statements = re.finditer(r"^ (\S+) (spare_g(\d{3})_([a-z0-9]+)_\d+) \((.*?)\);\n", text, flags=re.M | re.S)
chosen = None
for match in sorted(statements, key=lambda found: found.group(2)):
    _, name, group, kind, body = match.groups()
    if kind == "flop":
        continue
    pins = re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)
    inputs = [(pin, net.strip()) for pin, net in pins if pin != "Y"]
    moved = [(pin, net) for pin, net in inputs if net not in tie_nets]
    if moved:
        chosen = (match, name, group, kind, moved[0])
        break
if chosen is None:
    raise SystemExit(f"fault: no used spare gate in {netlist_path}")
match, name, group, kind, (pin, old_net) = chosen

# Take the tie that the same kind's unused spares sit on
same_kind = re.search(rf"^ \S+ spare_g(\d{{3}})_{kind}_\d+ \([^;]*?\.{pin}\((spare_g\d{{3}}_(?:hi|lo))\)", text,
                      flags=re.M | re.S)
side = "lo"
if same_kind and ties.get((same_kind.group(1), "hi")) == same_kind.group(2):
    side = "hi"
tie_net = ties.get((group, side))
if tie_net is None:
    raise SystemExit(f"fault: group {group} has no tie{side} in {netlist_path}")

# Rewire the netlist
statement = match.group(0)
changed = re.sub(rf"\.{pin}\(\s*{re.escape(old_net)}\s*\)", f".{pin}({tie_net})", statement, count=1)
text = text[:match.start()] + changed + text[match.end():]
open(netlist_path, "w").write(text)
print(f"fault: {name} {pin} moved from {old_net} to {tie_net} in {netlist_path}")

# Same in the DEF
lines = open(def_path).read().split("\n")
start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
if start is None:
    raise SystemExit(f"fault: no NETS section in {def_path}")
term = re.compile(rf"\( {re.escape(name)} {pin} \) ?")
plain = old_net.lstrip("\\").rstrip()
taken = joined = False
for index in range(start + 1, len(lines)):
    if lines[index].startswith("END NETS"):
        break
    if term.search(lines[index]):
        lines[index] = term.sub("", lines[index])
        taken = True
    words = lines[index].split()
    if words[:2] == ["-", tie_net]:
        lines[index] = lines[index].replace(f"- {tie_net} ", f"- {tie_net} ( {name} {pin} ) ", 1)
        joined = True
if not (taken and joined):
    raise SystemExit(f"fault: cannot find {name} {pin} on {plain} or the net {tie_net} in {def_path}")
open(def_path, "w").write("\n".join(lines))
print(f"fault: {name} {pin} moved from {plain} to {tie_net} in {def_path}")
