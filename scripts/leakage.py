#!/usr/bin/env python3
"""Leakage of a netlist at the typical corner"""
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


SPARE_PATTERN = "spare_*"


def measure(netlist, spares=False):
    """Leakage groups of one netlist, in mW."""
    if not os.path.isfile(netlist):
        raise SystemExit(f"leakage: no netlist {netlist}")

    # Run the timer's power report on the netlist
    print(f"leakage: reading {netlist} at TT")
    environment = dict(os.environ, NETLIST=netlist)
    if spares:
        environment["SPARE_PATTERN"] = SPARE_PATTERN
    result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "leakage.tcl")],
                            env=environment,
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit("leakage: the timer failed")

    # Take the leakage column of each group
    groups = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
            groups[fields[0]] = float(fields[3]) * 1e3
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        raise SystemExit(f"leakage: no {', '.join(sorted(missing))} row in the power report")
    groups["cells"] = groups["Sequential"] + groups["Combinational"] + groups["Clock"]

    # Add up the spare cells' own leakage, one line per instance
    if spares:
        count = None
        total = 0.0
        listed = 0
        for line in result.stdout.splitlines():
            fields = line.split()
            if line.startswith("spare cells:"):
                count = int(fields[2])
            elif count is not None and len(fields) == 5 and fields[4].startswith(SPARE_PATTERN[:-1]):
                total += float(fields[2]) * 1e3
                listed += 1
        if count is None or listed != count:
            raise SystemExit(f"leakage: {listed} spare cells in the power report, not {count}")
        groups["spares"] = total
    return groups


def report(label, groups):
    print(f"FIGURE {label}_cells_mw {groups['cells']:.4f}")
    if "spares" in groups:
        print(f"FIGURE {label}_spares_mw {groups['spares']:.6f}")
        print(f"FIGURE {label}_function_cells_mw {groups['cells'] - groups['spares']:.4f}")
    print(f"FIGURE {label}_macros_mw {groups['Macro']:.4f}")
    print(f"FIGURE {label}_total_mw {groups['Total']:.4f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--label", default="leakage")
    parser.add_argument("--before", help="netlist before the Vt recovery, which must leak more")
    parser.add_argument("--before-label", default="leakage_before")
    parser.add_argument("--spares", action="store_true", help="also give the spare cells' own leakage")
    parser.add_argument("--ceiling-uw", type=float,
                        help="highest cell leakage after the recovery, in uW")
    args = parser.parse_args()

    after = measure(args.netlist, args.spares)
    if args.before is None:
        report(args.label, after)
        return 0

    before = measure(args.before)
    report(args.before_label, before)
    report(args.label, after)

    # Demand a saving from the recovery
    if after["cells"] <= 0.0 or before["cells"] <= 0.0:
        print("leakage: FAIL a netlist shows no cell leakage")
        return 1
    if after["cells"] >= before["cells"]:
        print(f"leakage: FAIL the recovery did not lower the cell leakage "
              f"({1e3 * before['cells']:.1f} uW before, {1e3 * after['cells']:.1f} uW after)")
        return 1
    if args.ceiling_uw is not None and 1e3 * after["cells"] > args.ceiling_uw:
        print(f"leakage: FAIL the cells leak {1e3 * after['cells']:.1f} uW after the recovery, "
              f"above the ceiling of {args.ceiling_uw:.1f} uW")
        return 1
    ceiling = "" if args.ceiling_uw is None else f" (ceiling {args.ceiling_uw:.1f} uW)"
    print(f"leakage: cell leakage {1e3 * before['cells']:.1f} uW before the recovery, "
          f"{1e3 * after['cells']:.1f} uW after{ceiling}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
