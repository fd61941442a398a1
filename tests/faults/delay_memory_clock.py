#!/usr/bin/env python3
# Deliberate fault: one memory's clock arrives late
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
memory = sys.argv[2] if len(sys.argv) > 2 else "u_pq_r.u_table.u_macro"
slow_cell = "HB1xp67_ASAP7_75t_R"
text = open(path).read()

# Split the netlist into statements
statements = list(re.finditer(r"[^;]*;", text))


def connection(body, pin):
    found = re.search(r"\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)" % pin, body)
    return found.group(1).strip() if found else None


# Find the memory's clock net
escaped = "\\" + memory + " "
owner = next((s for s in statements if re.match(r"\s*\w+\s+" + re.escape(escaped), s.group(0))), None)
if owner is None:
    raise SystemExit(f"fault: no instance {memory} in {path}")
net = connection(owner.group(0), "clk")
if net is None:
    raise SystemExit(f"fault: {memory} has no clk connection in {path}")

# Find the buffer that drives it, a cell with pins A and Y alone
for statement in statements:
    body = statement.group(0)
    cell = re.match(r"\s*(\w+)\s+(\S+)\s*\(", body)
    if not cell or connection(body, "Y") != net:
        continue
    if set(re.findall(r"\.(\w+)\(", body)) != {"A", "Y"}:
        raise SystemExit(f"fault: {cell.group(2)} ({cell.group(1)}) drives {memory}/clk and is no buffer")
    start = statement.start() + cell.start(1)
    text = text[:start] + slow_cell + text[start + len(cell.group(1)):]
    open(path, "w").write(text)
    print(f"fault: {cell.group(2)} on {memory}/clk turned from {cell.group(1)} into {slow_cell} in {path}")
    sys.exit(0)
raise SystemExit(f"fault: no buffer drives {net}, the clock of {memory}, in {path}")
