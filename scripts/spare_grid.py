#!/usr/bin/env python3
"""Spare group places of margay_pqe for an outline"""

import argparse
import math
import os
import re
import sys

# Grid pitch at most this in both directions. The reach rule is 17 um from
# any function cell to a spare of each kind. A group spans about 3 um, and
# a cell midway between four groups lies pitch / sqrt(2) from the nearest.
MAX_PITCH = 12.0

# A place keeps this clear of a memory's halo, so that the group and its
# flop pack into rows beside it
CLEARANCE = 2.0

# Bound on the distance from any free point of the core to the nearest
# group middle, which leaves 3 um of the reach for the group's own spread
COVER = 14.0

# Flops counted around a place to choose its clock
NEIGHBOURS = 12


def fail(text):
    sys.exit(f"spare grid: {text}")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*- (\S+)", entry)
            if match:
                nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)

    # Follow each clock port through the clock gates to its flops
    clocks = {}
    gates = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin == "GCLK":
                gates[name] = inst
    for domain in ("clk", "axi_clk"):
        pending = [domain]
        while pending:
            net = pending.pop()
            for inst, pin in nets.get(net, []):
                if pin == "CLK":
                    clocks[inst] = domain
                    pending += [out for out, gate in gates.items() if gate == inst]
    return die, components, clocks


def macro_size(master):
    platform = os.environ.get("PLATFORM_DIR", "")
    if not platform:
        fail("PLATFORM_DIR is not set")
    text = open(f"{platform}/lef/{master}.lef").read()
    match = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not match:
        fail(f"no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placement", required=True, help="DEF after global placement, with the memories and the flops")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"spare grid: reading {args.placement}")
    die, components, clocks = read_def(args.placement)
    width, height = die[2], die[3]
    keepouts = []
    for name, (master, x, y) in components.items():
        if master.startswith("fakeram"):
            w, h = macro_size(master)
            keepouts.append((x - args.halo, y - args.halo, x + w + args.halo, y + h + args.halo))
    if len(keepouts) != 9:
        fail(f"{len(keepouts)} memories in the placement, not 9")

    def blocked(x, y, margin):
        return any(x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin for x0, y0, x1, y1 in keepouts)

    # Grid of the outline
    columns = math.ceil(width / MAX_PITCH)
    rows = math.ceil(height / MAX_PITCH)
    pitch_x, pitch_y = width / columns, height / rows
    print(f"spare grid: {columns} columns of {pitch_x:.3f} um and {rows} rows of {pitch_y:.3f} um")
    places = []
    for row in range(rows):
        for column in range(columns):
            x, y = (column + 0.5) * pitch_x, (row + 0.5) * pitch_y
            if not blocked(x, y, CLEARANCE):
                places.append((x, y))

    # Add a column down each channel between memories that the grid misses,
    # on the grid's rows
    spans = sorted((x0, x1) for x0, y0, x1, y1 in keepouts if y1 > height - 0.5)
    merged = []
    for x0, x1 in spans:
        if merged and x0 <= merged[-1][1] + 0.5:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    bottom = min(y0 for x0, y0, x1, y1 in keepouts)
    edges = [0.0] + [v for span in merged for v in span] + [width]
    for lo, hi in zip(edges[0::2], edges[1::2]):
        inside = [x for x, y in places if y > bottom and lo + CLEARANCE <= x <= hi - CLEARANCE]
        if inside or hi - lo < 2 * CLEARANCE:
            continue
        middle = (lo + hi) / 2
        for row in range(rows):
            y = (row + 0.5) * pitch_y
            if y > bottom and not blocked(middle, y, CLEARANCE):
                places.append((middle, y))
        print(f"spare grid: a column at x {middle:.3f} um in the channel from {lo:.2f} to {hi:.2f} um")
    places.sort(key=lambda p: (round(p[1], 3), p[0]))

    # Demand that every free point of the core lies within reach
    worst, where = 0.0, None
    step = 0.5
    for i in range(int(width / step) + 1):
        for j in range(int(height / step) + 1):
            x, y = min(i * step, width), min(j * step, height)
            if blocked(x, y, 0.0):
                continue
            nearest = min(math.hypot(x - px, y - py) for px, py in places)
            if nearest > worst:
                worst, where = nearest, (x, y)
    print(f"spare grid: {len(places)} groups, every free point within {worst:.2f} um of one"
          f" (the farthest at ({where[0]:.1f}, {where[1]:.1f})), at most {COVER:.1f}")
    if worst > COVER:
        fail(f"a free point at ({where[0]:.1f}, {where[1]:.1f}) lies {worst:.2f} um from the nearest group, over {COVER:.1f}")

    # Clock of each group. The AXI domain gets groups in proportion to its
    # flops, at least one: those with the largest share of AXI flops among
    # their nearest, then the nearest to the AXI flops' middle.
    flops = [(components[inst][1], components[inst][2], domain) for inst, domain in clocks.items()
             if inst in components and not components[inst][0].startswith("ICG")]
    for domain in ("clk", "axi_clk"):
        if not any(f[2] == domain for f in flops):
            fail(f"the placement has no flops on {domain}")
    axi = [f for f in flops if f[2] == "axi_clk"]
    middle = (sum(f[0] for f in axi) / len(axi), sum(f[1] for f in axi) / len(axi))
    wanted = max(1, round(len(places) * len(axi) / len(flops)))
    ranks = []
    for group, (x, y) in enumerate(places):
        nearest = sorted(flops, key=lambda f: math.hypot(f[0] - x, f[1] - y))[:NEIGHBOURS]
        share = sum(1 for f in nearest if f[2] == "axi_clk") / len(nearest)
        ranks.append((-share, math.hypot(x - middle[0], y - middle[1]), group))
    chosen = {group for _, _, group in sorted(ranks)[:wanted]}
    print(f"spare grid: {len(axi)} of {len(flops)} flops on axi_clk, so {wanted} groups on axi_clk")
    counts = {"clk": 0, "axi_clk": 0}
    with open(args.output, "w") as out:
        out.write(f"# Generated by scripts/spare_grid.py from the global placement of the {width:.2f} x {height:.2f} um"
                  f" outline, not edited by hand\n")
        out.write("# group x_um y_um domain: the middle of the group's gates and tie cells, and its clock\n")
        for group, (x, y) in enumerate(places):
            domain = "axi_clk" if group in chosen else "clk"
            counts[domain] += 1
            out.write(f"{group} {x:.3f} {y:.3f} {domain}\n")
    print(f"spare grid: {counts['clk']} groups on clk and {counts['axi_clk']} on axi_clk written to {args.output}")


if __name__ == "__main__":
    main()
