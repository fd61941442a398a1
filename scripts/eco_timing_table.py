#!/usr/bin/env python3
"""Table of the ECO timing reports: each release, mode and corner."""

import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
rows = []
for release in ("1.0", "1.1"):
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = folder / f"{release}_{mode}_{corner}.txt"
            if not path.exists():
                sys.exit(f"eco timing: no {path}")
            text = path.read_text()
            figures = {}
            design = re.search(r"worst slack max (-?[\d.]+)\s+worst slack min (-?[\d.]+)", text)
            if not design:
                sys.exit(f"eco timing: no design slack in {path}")
            figures["design"] = design.groups()
            for group in ("changed registers", "pixel outputs"):
                values = []
                for name in ("setup", "hold"):
                    section = text.split(f"== {group}, {name}\n", 1)
                    if len(section) < 2:
                        sys.exit(f"eco timing: no {group} {name} section in {path}")
                    slack = re.search(r"^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", section[1], re.M)
                    if not slack:
                        sys.exit(f"eco timing: no {group} {name} endpoint in {path}")
                    values.append(slack.group(1))
                figures[group] = values
            rows.append((release, mode, corner, figures))

print(f"{'release':8} {'mode':6} {'corner':6} {'design setup':>12} {'hold':>8} {'registers setup':>15} {'hold':>8} {'outputs setup':>13} {'hold':>8}")
for release, mode, corner, figures in rows:
    design = figures["design"]
    registers = figures["changed registers"]
    outputs = figures["pixel outputs"]
    print(f"{release:8} {mode:6} {corner:6} {design[0]:>12} {design[1]:>8} {registers[0]:>15} {registers[1]:>8} {outputs[0]:>13} {outputs[1]:>8}")
