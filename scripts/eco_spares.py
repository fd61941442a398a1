#!/usr/bin/env python3
"""Spare list of a metal-only patch, with the spares that it uses"""
import argparse
import csv
import re
import sys

PATCH_COLUMNS = ["function", "instance", "pin", "net", "leaves"]
SPARE = re.compile(r"^spare_g\d{3}_")


def log(message):
    print(f"eco spares: {message}", flush=True)


def read_patch(path):
    """Functions of each spare instance, in the order of the list."""
    functions = {}
    header = None
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            row = [field.strip() for field in next(csv.reader([line]))]
            if header is None:
                header = row
                if header != PATCH_COLUMNS:
                    raise ValueError(f"{path}:{number}: header is {','.join(row)}, not {','.join(PATCH_COLUMNS)}")
                continue
            if len(row) != len(PATCH_COLUMNS) or not all(row):
                raise ValueError(f"{path}:{number}: {len(row)} fields or an empty one")
            function, instance = row[0], row[1].replace("\\", "")
            if SPARE.match(instance) and function not in functions.setdefault(instance, []):
                functions[instance].append(function)
    if header is None:
        raise ValueError(f"{path} holds no header")
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", dest="list_path", required=True, help="spare list of the layout that the patch changes")
    parser.add_argument("--patch", required=True, help="gate-level patch list")
    parser.add_argument("--out", required=True, help="spare list to write, with the column 'used'")
    args = parser.parse_args()

    try:
        functions = read_patch(args.patch)
        with open(args.list_path, newline="") as handle:
            rows = list(csv.reader(handle))
    except (OSError, ValueError, csv.Error) as error:
        log(f"FAIL {error}")
        return 1
    if not rows or "instance" not in rows[0] or "used" in rows[0]:
        log(f"FAIL {args.list_path} has no header with 'instance', or already has 'used'")
        return 1
    header = rows[0]
    column = header.index("instance")
    widths = {len(row) for row in rows[1:]}
    if widths != {len(header)}:
        log(f"FAIL {args.list_path} has rows of {sorted(widths)} fields, not {len(header)}")
        return 1

    # Check that every spare of the patch is listed
    listed = {row[column] for row in rows[1:]}
    missing = sorted(set(functions) - listed)
    if missing:
        log(f"FAIL {args.patch} names spares that {args.list_path} lacks: {', '.join(missing)}")
        return 1

    # Write the list with the function of each used spare
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header + ["used"])
        for row in rows[1:]:
            writer.writerow(row + ["; ".join(functions.get(row[column], []))])
    groups = {row[header.index("group")] for row in rows[1:] if row[column] in functions} if "group" in header else set()
    log(f"{len(functions)} of {len(rows) - 1} spares used, in {len(groups)} groups; wrote {args.out}")
    for name in sorted(functions):
        log(f"{name}: {'; '.join(functions[name])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
