#!/usr/bin/env python3
# Deliberate fault: one spare gate off its listed place
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
sites = 4
lines = open(path).read().split("\n")

# Read the site width and the die
step = None
die = None
for line in lines:
    if step is None and line.startswith("ROW "):
        match = re.search(r" STEP (\d+) \d+ ;", line)
        step = int(match.group(1)) if match else None
    elif line.startswith("DIEAREA"):
        die = [int(n) for n in re.findall(r"-?\d+", line)]
    elif line.startswith("COMPONENTS"):
        break
if step is None or die is None or len(die) != 4:
    raise SystemExit(f"fault: no ROW step or rectangular DIEAREA in {path}")

# Pick the first inverter of the lowest group
groups = sorted({int(group) for group in re.findall(r"^\s*- spare_g(\d{3})_\S+ ", "\n".join(lines), flags=re.M)})
if not groups:
    raise SystemExit(f"fault: no spare cells in {path}")
spare = f"spare_g{groups[0]:03d}_inv_0"

# Move it along its row towards the middle of the die, keeping it FIXED
place = re.compile(rf"^(\s*- {spare} \S+ .*\+ FIXED \( )(-?\d+) (-?\d+)( \) \w+ .*)$")
start = next((i for i, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line)), len(lines))
end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), len(lines))
for index in range(start + 1, end):
    match = place.match(lines[index])
    if match:
        x, y = int(match.group(2)), int(match.group(3))
        moved = x + sites * step if x < (die[0] + die[2]) / 2 else x - sites * step
        lines[index] = f"{match.group(1)}{moved} {y}{match.group(4)}"
        open(path, "w").write("\n".join(lines))
        print(f"fault: {spare} moved by {sites} sites from ({x} {y}) to ({moved} {y}) in {path}, still FIXED")
        sys.exit(0)
raise SystemExit(f"fault: no FIXED placement of {spare} on one COMPONENTS line of {path}")
