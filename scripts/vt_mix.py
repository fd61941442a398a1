#!/usr/bin/env python3
"""Vt mix of a placed or routed design"""
import argparse
import re
import sys

# Suffixes of the kit's threshold flavours
FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
SPARE_PREFIX = "spare_"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)", re.IGNORECASE)


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def read_def(path):
    cells = []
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
                cells.append((fields[1], fields[2]))
    if not in_components:
        raise SystemExit(f"vt_mix: no COMPONENTS section in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--rvt-min", type=float, default=35.0)
    args = parser.parse_args()

    # Count logic cells by flavour, leaving out taps, fill, decap and macros,
    # once for the function's cells and once with the spare cells
    cells = read_def(args.def_file)
    spares = sum(1 for name, master in cells if name.startswith(SPARE_PREFIX) and not PHYSICAL.match(master))
    shares = None
    for label, keep_spares in (("", False), ("_with_spares", True)):
        counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
        other = 0
        for name, master in cells:
            if PHYSICAL.match(master) or (name.startswith(SPARE_PREFIX) and not keep_spares):
                continue
            flavour_name = flavour(master)
            if flavour_name is None:
                if master.startswith("fakeram"):
                    continue
                if "ASAP7" in master:
                    other += 1
                    continue
                raise SystemExit(f"vt_mix: unknown master {master}")
            counts[flavour_name] += 1
        total = sum(counts.values()) + other
        if total == 0:
            raise SystemExit("vt_mix: no logic cells found")
        label_shares = {name: 100.0 * count / total for name, count in counts.items()}
        for name in ("SLVT", "LVT", "RVT"):
            print(f"FIGURE vt_{name.lower()}{label}_pct {label_shares[name]:.2f} ({counts[name]} of {total} cells)")
        if other:
            print(f"vt_mix: {other} cells of another flavour (SRAM cells) counted in the total")
        if shares is None:
            shares = label_shares
    print(f"vt_mix: {spares} spare cells left out of the mix that is judged")

    # Hold the mix to the targets
    ok = shares["SLVT"] <= args.slvt_max and shares["RVT"] >= args.rvt_min
    print(f"vt_mix: SLVT {shares['SLVT']:.2f}% (at most {args.slvt_max}), "
          f"RVT {shares['RVT']:.2f}% (at least {args.rvt_min}): {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
