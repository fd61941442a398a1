#!/usr/bin/env python3
"""Endpoint table of margay_pqe: worst slack and counts by clock pair and unit."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("endpoints", help="file of 'group pin slack' lines from flow/endpoints.tcl")
parser.add_argument("--margin", type=float, default=40.0, help="also count endpoints below this slack (ps)")
args = parser.parse_args()

rows = collections.defaultdict(lambda: [None, 0, 0, 0])
registers = collections.defaultdict(lambda: None)
count = 0
for line in open(args.endpoints):
    group, pin, slack = line.split()
    slack = float(slack)
    count += 1
    # Unit is the first level of the instance path, register the base name
    name = pin.rsplit("/", 1)[0]
    parts = name.split(".")
    unit = parts[0] if len(parts) > 1 else "top"
    register = re.sub(r"(\[\d+\])+(\$_\w+)?$", "", name)
    register = re.sub(r"\$_\w+$", "", register)
    row = rows[(group, unit)]
    row[0] = slack if row[0] is None else min(row[0], slack)
    row[1] += 1
    row[2] += slack < 0
    row[3] += slack < args.margin
    if registers[(group, register)] is None or slack < registers[(group, register)]:
        registers[(group, register)] = slack
if count == 0:
    sys.exit("endpoint table: no endpoints read")

print(f"{'clock pair':<20} {'unit':<14} {'WNS ps':>8} {'ends':>6} {'< 0':>5} {'< ' + str(int(args.margin)):>5}")
for (group, unit), (worst, ends, failing, near) in sorted(rows.items(), key=lambda item: item[1][0]):
    print(f"{group:<20} {unit:<14} {worst:8.1f} {ends:6d} {failing:5d} {near:5d}")
print()
print("Registers below the margin, worst first")
for (group, register), slack in sorted(registers.items(), key=lambda item: item[1]):
    if slack < args.margin:
        print(f"{group:<20} {register:<50} {slack:8.1f}")
print(f"endpoint table: {count} endpoints read")
