#!/usr/bin/env python3
"""Vt mix of a placed or routed design"""
import argparse
import re
import sys

# Suffixes of the kit's threshold flavours
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.IGNORECASE)


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def read_def(path):
    masters = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("-"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"vt_mix: cannot parse component line: {line.strip()}")
                masters.append(fields[2])
    if not in_components:
        raise SystemExit(f"vt_mix: no COMPONENTS section in {path}")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--rvt-min", type=float, default=35.0)
    args = parser.parse_args()

    # Count logic cells by flavour, leaving out taps, fill, decap and macros
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    other = 0
    for master in read_def(args.def_file):
        if PHYSICAL.match(master):
            continue
        name = flavour(master)
        if name is None:
            if master.startswith("fakeram"):
                continue
            if "ASAP7" in master:
                other += 1
                continue
            raise SystemExit(f"vt_mix: unknown master {master}")
        counts[name] += 1
    total = sum(counts.values()) + other
    if total == 0:
        raise SystemExit("vt_mix: no logic cells found")

    shares = {name: 100.0 * count / total for name, count in counts.items()}
    for name in ("SLVT", "LVT", "RVT"):
        print(f"FIGURE vt_{name.lower()}_pct {shares[name]:.2f} ({counts[name]} of {total} cells)")
    if other:
        print(f"vt_mix: {other} cells of another flavour (SRAM cells) counted in the total")

    # Hold the mix to the targets
    ok = shares["SLVT"] <= args.slvt_max and shares["RVT"] >= args.rvt_min
    print(f"vt_mix: SLVT {shares['SLVT']:.2f}% (at most {args.slvt_max}), "
          f"RVT {shares['RVT']:.2f}% (at least {args.rvt_min}): {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
