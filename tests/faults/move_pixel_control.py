#!/usr/bin/env python3
# Deliberate fault: pix_in_sof stands 20 um north of the other pixel-in controls
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/placed.def"
pin = "pix_in_sof"
text = open(path).read()

# Move the pin north along the west edge, keeping its track grid
pattern = re.compile(r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \) N ;)" % re.escape(pin), re.S)
match = pattern.search(text)
if not match:
    raise SystemExit(f"fault: no placement of {pin} in {path}")
y = int(match.group(2)) + 20160
moved = text[:match.start(2)] + str(y) + text[match.end(2):]
open(path, "w").write(moved)
print(f"fault: {pin} in {path} moved north to y {y / 1000:.3f} um")
