#!/usr/bin/env python3
# Deliberate fault: the odd curve bank is placed upside down
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/placed.def"
macro = "u_curve.u_curve_odd.u_macro"
lines = open(path).read().split("\n")

# Find the component and turn its orientation to S (R180)
for index, line in enumerate(lines):
    if line.lstrip().startswith("-") and macro in line.replace("\\", ""):
        for offset in range(index, min(index + 4, len(lines))):
            turned = re.sub(r"(\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)", r"\1S", lines[offset])
            if turned != lines[offset]:
                lines[offset] = turned
                open(path, "w").write("\n".join(lines))
                print(f"fault: {macro} in {path} turned to S")
                sys.exit(0)
raise SystemExit(f"fault: no placement of {macro} in {path}")
