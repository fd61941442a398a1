#!/usr/bin/env python3
# Deliberate fault: a whole spare group off its committed place
import re
import sys

def_path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
list_path = sys.argv[2] if len(sys.argv) > 2 else "build/flow/spares.csv"
lines = open(def_path).read().split("\n")

# Read the units, the site and row steps and the die
units = None
rows = []
die = None
for line in lines:
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("ROW "):
        match = re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", line)
        if match:
            rows.append((int(match.group(1)), int(match.group(2))))
    elif line.startswith("DIEAREA"):
        die = [int(n) for n in re.findall(r"-?\d+", line)]
    elif line.startswith("COMPONENTS"):
        break
heights = sorted({y for y, _ in rows})
if units is None or len(heights) < 2 or die is None or len(die) != 4:
    raise SystemExit(f"fault: no UNITS, rows or rectangular DIEAREA in {def_path}")
site = rows[0][1]
row = heights[1] - heights[0]

# Pick the lowest group and its cells
groups = sorted({int(group) for group in re.findall(r"^\s*- spare_g(\d{3})_\S+ ", "\n".join(lines), flags=re.M)})
if not groups:
    raise SystemExit(f"fault: no spare cells in {def_path}")
group = groups[0]
prefix = f"spare_g{group:03d}_"
place = re.compile(rf"^(\s*- ({prefix}\S+) \S+ .*\+ FIXED \( )(-?\d+) (-?\d+)( \) \w+ .*)$")
start = next((i for i, line in enumerate(lines) if re.match(r"^COMPONENTS \d+ ;", line)), len(lines))
end = next((i for i, line in enumerate(lines) if line.startswith("END COMPONENTS")), len(lines))
found = [(index, place.match(lines[index])) for index in range(start + 1, end) if place.match(lines[index])]
if not found:
    raise SystemExit(f"fault: no FIXED cell of group {group} on one COMPONENTS line of {def_path}")
xs = [int(match.group(3)) for _, match in found]
ys = [int(match.group(4)) for _, match in found]

# Choose a move of about 5 um, in whole sites along x or in an even number
# of rows along y so that each cell keeps the orientation of its row. The
# group goes towards the nearest edge of the die on which it stays, because
# a move inwards can take the function cells at the edge past the distance
# bound, and the distance item would then fail as well.
step_x = round(5.0 * units / site) * site
step_y = round(5.0 * units / (2 * row)) * 2 * row
margin = 5 * units
moves = [(min(xs) - die[0], -step_x, 0), (die[2] - max(xs), step_x, 0),
         (min(ys) - die[1], 0, -step_y), (die[3] - max(ys), 0, step_y)]
dx = dy = None
for room, move_x, move_y in sorted(moves):
    if min(xs) + move_x >= die[0] and max(xs) + move_x + margin <= die[2] and \
            min(ys) + move_y >= die[1] and max(ys) + move_y + margin <= die[3]:
        dx, dy = move_x, move_y
        break
if dx is None:
    raise SystemExit(f"fault: group {group} cannot move by 5 um and stay on the die")

# Move every cell of the group in the DEF, keeping it FIXED
for index, match in found:
    lines[index] = f"{match.group(1)}{int(match.group(3)) + dx} {int(match.group(4)) + dy}{match.group(5)}"
open(def_path, "w").write("\n".join(lines))
print(f"fault: {len(found)} cells of group {group} moved by ({dx / units:+.3f}, {dy / units:+.3f}) um"
      f" in {def_path}, still FIXED")

# Move the same cells in the spare list, so that list and layout agree
moved = {match.group(2) for _, match in found}
text = open(list_path).read().split("\n")
header = text[0].split(",")
if not {"instance", "x", "y"} <= set(header):
    raise SystemExit(f"fault: {list_path} has no instance, x or y column")
name_at, x_at, y_at = header.index("instance"), header.index("x"), header.index("y")
changed = 0
for index, line in enumerate(text[1:], 1):
    fields = line.split(",")
    if len(fields) == len(header) and fields[name_at] in moved:
        fields[x_at] = f"{float(fields[x_at]) + dx / units:.3f}"
        fields[y_at] = f"{float(fields[y_at]) + dy / units:.3f}"
        text[index] = ",".join(fields)
        changed += 1
if changed != len(moved):
    raise SystemExit(f"fault: {list_path} lists {changed} of the {len(moved)} cells of group {group}")
open(list_path, "w").write("\n".join(text))
print(f"fault: {changed} rows of group {group} moved by ({dx / units:+.3f}, {dy / units:+.3f}) um in {list_path}")
