#!/usr/bin/env python3
"""Workload power with each memory counted once, from a sign-off run"""
import argparse
import csv
import json
import re
import sys

MEMORIES = [
    ("u_map.u_map_ee.u_macro", "fakeram7_256x32"),
    ("u_map.u_map_eo.u_macro", "fakeram7_256x32"),
    ("u_map.u_map_oe.u_macro", "fakeram7_256x32"),
    ("u_map.u_map_oo.u_macro", "fakeram7_256x32"),
    ("u_curve.u_curve_even.u_macro", "fakeram_256x64"),
    ("u_curve.u_curve_odd.u_macro", "fakeram_256x64"),
    ("u_pq_r.u_table.u_macro", "fakeram_32x46"),
    ("u_pq_g.u_table.u_macro", "fakeram_32x46"),
    ("u_pq_b.u_table.u_macro", "fakeram_32x46"),
]
GROUPS = [("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
          ("logic", "combinational_power_mw"), ("pads", "pad_power_mw")]


class PowerError(Exception):
    pass


def read_figures(run):
    path = f"{run}/report.json"
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, KeyError, ValueError) as error:
        raise PowerError(f"no figures in {path} ({error})")
    needed = ["power_mw", "macro_power_mw"] + [key for _, key in GROUPS]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise PowerError(f"{path} has no {', '.join(missing)}")
    return figures


def read_stated(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PowerError(f"cannot read {path} ({error})")
    match = re.search(r"^macro_mw\s*=\s*\{([^}]*)\}", text, re.M)
    if not match:
        raise PowerError(f"no [power] macro_mw in {path}")
    return {name: float(value) for name, value in re.findall(r"(\w+)\s*=\s*([0-9.]+)", match.group(1))}


def read_instances(run, cells):
    """Kit view power of each memory instance, in mW."""
    path = f"{run}/power/instances.tsv"
    views = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row.get("cell") in cells:
                    views[row["instance"]] = {
                        "cell": row["cell"],
                        "dynamic": 1e3 * (float(row["internal_w"]) + float(row["switching_w"])),
                        "leakage": 1e3 * float(row["leakage_w"]),
                        "total": 1e3 * float(row["total_w"]),
                    }
    except (OSError, KeyError, ValueError) as error:
        raise PowerError(f"cannot read the memory instances of {path} ({error})")
    return views


def read_shares(path):
    shares = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                shares[row["memory"]] = (row["cell"], float(row["share"]), int(row["edges"]), int(row["cycles"]))
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise PowerError(f"cannot read the memory clock shares in {path} ({error})")
    return shares


def report(args):
    figures = read_figures(args.run)
    stated = read_stated(args.limits)
    cells_of = {cell for _, cell in MEMORIES}
    for cell in sorted(cells_of - set(stated)):
        raise PowerError(f"no stated figure for {cell} in {args.limits}")
    views = read_instances(args.run, cells_of)
    shares = read_shares(args.shares)

    # Demand each memory once in the run and in the shares, and no other
    for memory, cell in MEMORIES:
        if memory not in views:
            raise PowerError(f"no instance {memory} in {args.run}/power/instances.tsv")
        if views[memory]["cell"] != cell:
            raise PowerError(f"{memory} is a {views[memory]['cell']} in the run, not a {cell}")
        if memory not in shares:
            raise PowerError(f"no clock share for {memory} in {args.shares}")
        if shares[memory][0] != cell:
            raise PowerError(f"{memory} is a {shares[memory][0]} in {args.shares}, not a {cell}")
        if not 0.0 <= shares[memory][1] <= 1.0:
            raise PowerError(f"the clock share of {memory} is {shares[memory][1]}")
    known = {memory for memory, _ in MEMORIES}
    for name in sorted(set(views) - known):
        raise PowerError(f"the run has a memory instance {name} that is not one of the nine")
    for name in sorted(set(shares) - known):
        raise PowerError(f"{args.shares} gives a share for {name}, which is not one of the nine")

    # The run counts each memory twice: its kit view and its stated figure
    total = figures["power_mw"]
    memories = figures["macro_power_mw"]
    view_total = sum(view["total"] for view in views.values())
    view_dynamic = sum(view["dynamic"] for view in views.values())
    view_leakage = sum(view["leakage"] for view in views.values())
    stated_total = sum(stated[cell] for _, cell in MEMORIES)
    if abs(view_total + stated_total - memories) > 0.01:
        raise PowerError(f"the run's memories, {memories:.2f} mW, are not the views' {view_total:.2f} mW and "
                         f"the stated {stated_total:.2f} mW")
    groups = {name: figures[key] for name, key in GROUPS}
    if abs(sum(groups.values()) + memories - total) > 0.01:
        raise PowerError(f"the run's groups add up to {sum(groups.values()) + memories:.2f} mW, not its total "
                         f"{total:.2f} mW")
    cells = total - memories

    # Print each memory in both forms
    print(f"memory power: run {args.run}, clock shares {args.shares}")
    print(f"memory power: {'instance':30} {'cell':16} {'view dyn':>8} {'leakage':>7} {'stated':>6} "
          f"{'share':>7} {'(a) mW':>7} {'(b) mW':>7}")
    scaled_total = 0.0
    for memory, cell in MEMORIES:
        view = views[memory]
        share = shares[memory][1]
        scaled = stated[cell] * share
        scaled_total += scaled
        print(f"memory power: {memory:30} {cell:16} {view['dynamic']:8.3f} {view['leakage']:7.3f} "
              f"{stated[cell]:6.2f} {100 * share:6.2f}% {view['total']:7.3f} {view['leakage'] + scaled:7.3f}")

    # Give the totals and their split
    split = ", ".join(f"{name} {value:.2f}" for name, value in groups.items() if name != "pads" or value)
    print(f"memory power: run total {total:.2f} mW: memories {memories:.2f} (kit views {view_total:.2f}, stated "
          f"{stated_total:.2f}), cells {cells:.2f} ({split})")
    once_views = total - stated_total
    print(f"memory power: (a) kit views, stated figures removed: {once_views:.2f} mW: memories {view_total:.2f} "
          f"(dynamic {view_dynamic:.2f}, leakage {view_leakage:.2f}), {split}")
    once_scaled = cells + view_leakage + scaled_total
    print(f"memory power: (b) stated figures scaled by clock share: {once_scaled:.2f} mW: memories "
          f"{view_leakage + scaled_total:.2f} (stated scaled {scaled_total:.2f}, view leakage {view_leakage:.2f}), "
          f"{split}")
    print(f"FIGURE power_cells_mw {cells:.2f}")
    print(f"FIGURE power_memories_views_mw {view_total:.2f}")
    print(f"FIGURE power_memories_stated_mw {stated_total:.2f}")
    print(f"FIGURE power_once_views_mw {once_views:.2f}")
    print(f"FIGURE power_once_scaled_mw {once_scaled:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", default="build/signoff/margay_pqe", help="folder of a whole sign-off run")
    parser.add_argument("--limits", default="signoff/margay_pqe.limits.toml")
    parser.add_argument("--shares", required=True, help="workload clock shares written by the memory clock check")
    args = parser.parse_args()
    try:
        report(args)
    except PowerError as error:
        print(f"memory power: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
