#!/usr/bin/env python3
# Deliberate fault: a map pin stands on the north edge over the second map bank
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/placed.def"
pin = "map_data[0]"
macro = "u_map.u_map_eo.u_macro"
text = open(path).read()

# Find the bank's x and move the pin to a track 3 um east of it
place = re.search(r"- %s \S+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)" % re.escape(macro), text.replace("\\", ""))
if not place:
    raise SystemExit(f"fault: no placement of {macro} in {path}")
x = int(place.group(1)) + 3000
x = 12 + (x - 12) // 48 * 48
pattern = re.compile(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) N ;)" % re.escape(pin), re.S)
moved, count = pattern.subn(lambda m: f"{m.group(1)}{x}{m.group(3)}", text, count=1)
if count != 1:
    raise SystemExit(f"fault: no placement of {pin} in {path}")
open(path, "w").write(moved)
print(f"fault: {pin} in {path} moved to x {x / 1000:.3f} um, over {macro}")
