#!/usr/bin/env python3
"""Power of active lines against drained blanking"""
import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GROUPS = {"Clock": "clock", "Sequential": "sequential", "Combinational": "combinational", "Macro": "macros",
          "Total": "total"}


def log(message):
    print(f"gating power: {message}", flush=True)


def parse(text, labels):
    """Split the timer's output by window and read its power rows in mW."""
    windows = {}
    current = None
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["window"] and len(fields) == 3:
            current = fields[1]
            windows[current] = {"annotated": None, "unannotated": None}
            continue
        if current is None:
            continue
        match = re.match(r"^\s*(vcd|unannotated)\s+(\d+)\s*$", line)
        if match:
            key = "annotated" if match.group(1) == "vcd" else "unannotated"
            windows[current][key] = int(match.group(2))
        if len(fields) == 6 and fields[0] in GROUPS:
            windows[current][GROUPS[fields[0]]] = float(fields[4]) * 1e3
    for label in labels:
        if label not in windows:
            raise SystemExit(f"gating power: FAIL no report for the {label} window")
        missing = [name for name in list(GROUPS.values()) + ["annotated", "unannotated"]
                   if windows[label].get(name) is None]
        if missing:
            raise SystemExit(f"gating power: FAIL the {label} report has no {', '.join(missing)} row")
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--active", required=True, help="activity of full-rate lines (VCD)")
    parser.add_argument("--blank", required=True, help="activity of drained vertical blanking (VCD)")
    parser.add_argument("--scope", default="margay_gating_tb/dut")
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    for path in (args.netlist, args.spef, args.active, args.blank):
        if not os.path.isfile(path):
            raise SystemExit(f"gating power: FAIL no file {path}")

    # Run the timer on both windows
    log(f"reading {args.netlist} with {args.spef} at TT, then each window")
    windows = ["active", args.active, "blank", args.blank]
    result = subprocess.run(["sta", "-no_splash", "-exit", os.path.join(HERE, "gating_power.tcl")],
                            env=dict(os.environ, NETLIST=args.netlist, SPEF=args.spef, SCOPE=args.scope,
                                     WINDOWS=" ".join(windows)),
                            capture_output=True, text=True, timeout=1200)
    report = os.path.join(args.out, "power_report.txt")
    with open(report, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        raise SystemExit(f"gating power: FAIL the timer exited with {result.returncode} ({report})")
    figures = parse(result.stdout, ["active", "blank"])

    # Demand that the dump reached every pin
    for label in ("active", "blank"):
        window = figures[label]
        pins = window["annotated"] + window["unannotated"]
        log(f"{label}: {window['annotated']} of {pins} pins annotated from the dump")
        if window["annotated"] == 0 or window["unannotated"] > 0.01 * pins:
            raise SystemExit(f"gating power: FAIL the {label} dump annotates too few pins")
        if window["total"] <= 0.0:
            raise SystemExit(f"gating power: FAIL the {label} window has no power")

    # Print the figures and the split
    print(f"{'window':8} {'clock tree':>11} {'sequential':>11} {'combinational':>14} {'macros':>9} {'total':>9}  (mW)")
    for label in ("active", "blank"):
        window = figures[label]
        print(f"{label:8} {window['clock']:11.3f} {window['sequential']:11.3f} {window['combinational']:14.3f} "
              f"{window['macros']:9.3f} {window['total']:9.3f}")
    for label in ("active", "blank"):
        print(f"FIGURE gating_power_{label}_mw {figures[label]['total']:.3f}")
        for group in ("clock", "sequential", "combinational", "macros"):
            print(f"FIGURE gating_power_{label}_{group}_mw {figures[label][group]:.3f}")
    share = 100.0 * figures["blank"]["total"] / figures["active"]["total"]
    print(f"FIGURE gating_power_blank_share_pct {share:.1f}")
    log(f"estimate only: the memories have typical-only views, whose clock pins carry power ({report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
