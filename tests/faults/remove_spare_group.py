#!/usr/bin/env python3
# Deliberate fault: the first spare group is taken out of the layout
import re
import sys

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
netlist_path = sys.argv[2] if len(sys.argv) > 2 else "build/flow/final.v"


def statements(lines, start, end):
    """Line ranges of the '-' statements between two lines of a DEF section."""
    found = []
    begin = None
    for index in range(start + 1, end):
        if lines[index].lstrip().startswith("- "):
            begin = index
        if begin is not None and lines[index].rstrip().endswith(";"):
            found.append((begin, index + 1))
            begin = None
    return found


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        raise SystemExit(f"fault: no {name} section in {def_path}")
    return start, end


lines = open(def_path).read().split("\n")

# Pick the lowest group in the DEF
groups = sorted({int(group) for group in re.findall(r"^\s*- spare_g(\d{3})_\S+ ", "\n".join(lines), flags=re.M)})
if not groups:
    raise SystemExit(f"fault: no spare cells in {def_path}")
prefix = f"spare_g{groups[0]:03d}_"
term = re.compile(rf"\( {prefix}\S+ \S+ \) ?")

# Drop its components
start, end = section(lines, "COMPONENTS")
dropped = [(a, b) for a, b in statements(lines, start, end) if lines[a].split()[1].startswith(prefix)]
cells = [lines[a].split()[1] for a, _ in dropped]
for a, b in reversed(dropped):
    del lines[a:b]
count = int(lines[start].split()[1]) - len(dropped)
lines[start] = f"COMPONENTS {count} ;"

# Take its pins off every net, and drop the nets left with none
start, end = section(lines, "NETS")
emptied = []
for a, b in reversed(statements(lines, start, end)):
    block = "\n".join(lines[a:b])
    header = block.split("+", 1)[0].rstrip(";")
    if not term.search(header):
        continue
    remaining = term.sub("", header)
    if not re.search(r"\( \S+ \S+ \)", remaining):
        emptied.append(lines[a].split()[1])
        del lines[a:b]
    else:
        lines[a:b] = (remaining + block[len(header):]).split("\n")
count = int(lines[start].split()[1]) - len(emptied)
lines[start] = f"NETS {count} ;"
open(def_path, "w").write("\n".join(lines))
print(f"fault: {len(cells)} cells of {prefix[:-1]} and {len(emptied)} nets ({', '.join(sorted(emptied))}) taken out of {def_path}")

# Drop the same instances from the netlist, with the wires that only they used
text = open(netlist_path).read()
removed = []
for name in cells:
    match = re.search(rf"^ \S+ \\?{re.escape(name)} \(.*?\);\n", text, flags=re.M | re.S)
    if match is None:
        raise SystemExit(f"fault: no instance {name} in {netlist_path}")
    removed.append(match.group(0))
    text = text[:match.start()] + text[match.end():]
used = set(re.findall(r"\.\w+\(([^(){},\s]+)\)", "".join(removed)))
body = re.sub(r"^ wire .*;\n", "", text, flags=re.M)
wires = [net for net in sorted(used) if not re.search(rf"[({{,\s]{re.escape(net)}[)}},\s]", body)]
for net in wires:
    text = text.replace(f" wire {net};\n", "")
open(netlist_path, "w").write(text)
print(f"fault: {len(removed)} instances and {len(wires)} wires ({', '.join(wires)}) taken out of {netlist_path}")
