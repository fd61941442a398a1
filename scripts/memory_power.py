#!/usr/bin/env python3
"""Workload power with each memory counted once, from a sign-off run"""
import argparse
import csv
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/margay_pqe", help="folder of a whole sign-off run")
    parser.add_argument("--limits", default="signoff/margay_pqe.limits.toml")
    args = parser.parse_args()

    # Read the run's total and memory power
    try:
        with open(f"{args.run}/report.json") as handle:
            figures = json.load(handle)["figures"]
        total = figures["power_mw"]
        memories = figures["macro_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        print(f"memory power: FAIL no power figures in {args.run}/report.json ({error})")
        return 1

    # Read the stated figure of each memory
    with open(args.limits) as handle:
        match = re.search(r"^macro_mw\s*=\s*\{([^}]*)\}", handle.read(), re.M)
    if not match:
        print(f"memory power: FAIL no macro_mw in {args.limits}")
        return 1
    stated = {name: float(value) for name, value in re.findall(r"(\w+)\s*=\s*([0-9.]+)", match.group(1))}

    # Add up the kit views' own power of each memory instance
    views = 0.0
    count = {}
    with open(f"{args.run}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in stated:
                views += 1e3 * float(row["total_w"])
                count[row["cell"]] = count.get(row["cell"], 0) + 1
    if not count:
        print("memory power: FAIL no memory in the instance list")
        return 1
    stated_total = sum(stated[cell] * number for cell, number in count.items())

    # The run counts each memory twice: its kit view and its stated figure
    if abs(views + stated_total - memories) > 0.01:
        print(f"memory power: FAIL memories {memories:.2f} mW are not the views' {views:.2f} mW "
              f"and the stated {stated_total:.2f} mW")
        return 1
    for cell, number in sorted(count.items()):
        print(f"memory power: {number} x {cell} at {stated[cell]:.2f} mW stated")
    print(f"memory power: run total {total:.2f} mW, of which memories {memories:.2f} mW "
          f"(kit views {views:.2f} mW, stated figures {stated_total:.2f} mW)")
    print(f"FIGURE power_cells_mw {total - memories:.2f}")
    print(f"FIGURE power_memories_stated_mw {stated_total:.2f}")
    print(f"FIGURE power_memories_once_mw {total - views:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
