#!/usr/bin/env python3
# Deliberate fault: the die is one site wider
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/placed.def"
site_width = 54
lines = open(path).read().split("\n")

# Move the east edge of the DIEAREA out by one site, which keeps the 2:1
# shape within a thousandth and every pin and macro within the other checks'
# tolerance of its edge
for index, line in enumerate(lines):
    if line.startswith("DIEAREA"):
        numbers = [int(n) for n in re.findall(r"-?\d+", line)]
        if len(numbers) != 4:
            raise SystemExit(f"fault: DIEAREA of {path} is not a rectangle")
        x0, y0, x1, y1 = numbers
        lines[index] = f"DIEAREA ( {x0} {y0} ) ( {x1 + site_width} {y1} ) ;"
        open(path, "w").write("\n".join(lines))
        print(f"fault: east edge of the DIEAREA in {path} moved from {x1} to {x1 + site_width}")
        sys.exit(0)
raise SystemExit(f"fault: no DIEAREA in {path}")
