#!/usr/bin/env python3
"""Signal pin table of margay_pqe"""

import argparse
import hashlib
import re
import sys
from decimal import Decimal
from fractions import Fraction

EDGES = ["west", "north", "east", "south"]
EDGE_ORDER = {
    "west": "south to north",
    "north": "west to east",
    "east": "south to north",
    "south": "west to east",
}
TOLERANCE_UM = Fraction(1, 2)

# Pin shapes turn about the placement point as OpenDB turns them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def fail(message):
    sys.exit(f"pin table: {message}")


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def micrometres(value):
    return Decimal(value.numerator) / Decimal(value.denominator)


parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF", help="final DEF of the layout")
parser.add_argument("-o", "--output", required=True, help="reStructuredText file to write")
parser.add_argument("--expect", type=int, default=306, help="number of signal pins the DEF must hold")
args = parser.parse_args()

print(f"pin table: reading {args.def_file}", flush=True)
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error.strerror}")

# Units and outline
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
if not units:
    fail("no UNITS DISTANCE MICRONS statement")
dbu = int(units.group(1))

die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.MULTILINE)
if not die:
    fail("no DIEAREA statement")
corners = [(int(x), int(y)) for x, y in re.findall(POINT, die.group(1))]
if len(corners) != 2:
    fail(f"DIEAREA is not a rectangle of two points: {die.group(1).strip()}")
(left, bottom), (right, top) = corners

# PINS section
section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.MULTILINE | re.DOTALL)
if not section:
    fail("no PINS section (or it is not closed by END PINS)")
declared = int(section.group(1))
statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
if len(statements) != declared:
    fail(f"PINS declares {declared} pins but holds {len(statements)}")

pins = {edge: [] for edge in EDGES}
supplies = []
for statement in statements:
    head = re.match(r"-\s+(\S+)", statement)
    if not head:
        fail(f"cannot parse pin statement: {statement[:80]}")
    name = head.group(1)

    # DEF takes a pin without USE as a signal
    use = re.search(r"\+\s*USE\s+(\w+)", statement)
    if use and use.group(1) != "SIGNAL":
        supplies.append(name)
        continue

    if re.search(r"\+\s*(POLYGON|VIA)\b", statement):
        fail(f"{name} has a polygon or via shape, which this table does not read")
    shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*\s+"
                        + POINT + r"\s*" + POINT, statement)
    layers = len(re.findall(r"\+\s*LAYER\b", statement))
    if len(shapes) != 1 or layers != 1:
        fail(f"{name} has {layers} shapes, not exactly one")
    places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s+" + POINT + r"\s*(\w+)", statement)
    if not places:
        fail(f"{name} has no placement")
    if len(places) != 1:
        fail(f"{name} has {len(places)} placements, not exactly one")

    layer, x0, y0, x1, y1 = shapes[0]
    px, py, orientation = places[0]
    if orientation not in ORIENTATIONS:
        fail(f"{name} has an unknown orientation {orientation}")
    dx, dy = ORIENTATIONS[orientation](Fraction(int(x0) + int(x1), 2), Fraction(int(y0) + int(y1), 2))
    x = (int(px) + dx) / dbu
    y = (int(py) + dy) / dbu

    # Edge within tolerance, and inside the outline along it
    reach = {
        "west": abs(x - Fraction(left, dbu)),
        "east": abs(x - Fraction(right, dbu)),
        "south": abs(y - Fraction(bottom, dbu)),
        "north": abs(y - Fraction(top, dbu)),
    }
    near = [edge for edge in EDGES if reach[edge] <= TOLERANCE_UM]
    inside = (Fraction(left, dbu) - TOLERANCE_UM <= x <= Fraction(right, dbu) + TOLERANCE_UM
              and Fraction(bottom, dbu) - TOLERANCE_UM <= y <= Fraction(top, dbu) + TOLERANCE_UM)
    where = f"({float(x):.3f}, {float(y):.3f}) um"
    if not near or not inside:
        nearest = min(EDGES, key=lambda edge: reach[edge])
        fail(f"{name} at {where} is not on an edge of the DIEAREA: "
             f"{float(reach[nearest]):.3f} um from the {nearest} edge, tolerance {float(TOLERANCE_UM)} um")
    if len(near) > 1:
        fail(f"{name} at {where} sits in a corner, within {float(TOLERANCE_UM)} um of the {' and '.join(near)} edges")
    pins[near[0]].append((name, layer, x, y))

# Count against the expected number
total = sum(len(pins[edge]) for edge in EDGES)
counts = ", ".join(f"{edge} {len(pins[edge])}" for edge in EDGES)
print(f"pin table: {counts}; {total} signal pins, {len(supplies)} supply pins left out ({' '.join(supplies)})", flush=True)
if total != args.expect:
    fail(f"{total} signal pins, expected {args.expect}")

# Sort each edge along its direction
for edge in EDGES:
    along = 3 if edge in ("west", "east") else 2
    pins[edge].sort(key=lambda pin: (pin[along], pin[0]))

# Write the tables
lines = [
    f".. Generated by scripts/pin_table.py from {args.def_file} (SHA-256 {sha256_of(args.def_file)[:8]}), "
    "not edited by hand.",
    "",
]
for edge in EDGES:
    lines += [
        f".. list-table:: {edge.capitalize()} edge, {EDGE_ORDER[edge]} ({len(pins[edge])} pins)",
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Edge",
        "     - Layer",
        "     - x (um)",
        "     - y (um)",
    ]
    for name, layer, x, y in pins[edge]:
        lines += [
            f"   * - ``{name}``",
            f"     - {edge}",
            f"     - {layer}",
            f"     - {micrometres(x):.3f}",
            f"     - {micrometres(y):.3f}",
        ]
    lines.append("")
with open(args.output, "w") as stream:
    stream.write("\n".join(lines[:-1]) + "\n")
print(f"pin table: wrote {args.output}")
