#!/usr/bin/env python3
# Deliberate fault: one scan flop becomes its falling-edge twin
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
text = open(path).read()

# Retype the first rising-edge scan flop
match = re.search(r"\bSDFH(x\d+_ASAP7_75t_\w+)(\s+)(\S+)", text)
if match is None:
    raise SystemExit(f"fault: no SDFH scan flop in {path}")
text = text[:match.start()] + "SDFL" + match.group(1) + match.group(2) + match.group(3) + text[match.end():]
open(path, "w").write(text)
print(f"fault: {match.group(3)} in {path} turned into SDFL{match.group(1)}")
