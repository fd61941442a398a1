#!/usr/bin/env python3
"""Leakage of a netlist at the typical corner"""
import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--label", default="leakage")
    args = parser.parse_args()
    if not os.path.isfile(args.netlist):
        raise SystemExit(f"leakage: no netlist {args.netlist}")

    # Run the timer's power report on the netlist
    print(f"leakage: reading {args.netlist} at TT")
    result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "leakage.tcl")],
                            env=dict(os.environ, NETLIST=args.netlist),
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

    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    print(f"FIGURE {args.label}_cells_mw {cells:.4f}")
    print(f"FIGURE {args.label}_macros_mw {groups['Macro']:.4f}")
    print(f"FIGURE {args.label}_total_mw {groups['Total']:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
