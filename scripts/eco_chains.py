#!/usr/bin/env python3
"""Scan chain list of a metal-only patch"""
import argparse
import csv
import re
import sys

PATCH_COLUMNS = ["function", "instance", "pin", "net", "leaves"]
SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")
TCL_BARE = re.compile(r"^[A-Za-z0-9_.:/-]+$")


class ListError(Exception):
    pass


def log(message):
    print(f"eco chains: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def tcl_word(name):
    """A flop name as the stitch stage writes it into a Tcl list."""
    if TCL_BARE.match(name):
        return name
    return "{" + re.sub(r"([\[\]])", r"\\\1", name) + "}"


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if len(words) < 4 or words[0] != "chain" or not words[1].isdigit() or not words[3].isdigit():
                raise ListError(f"{path}:{number}: cannot read '{line[:60].rstrip()}'")
            names = [plain(word[1:-1] if word.startswith("{") else word) for word in words[4:]]
            if int(words[3]) != len(names):
                raise ListError(f"{path}:{number}: chain {words[1]} lists {len(names)} flops, not {words[3]}")
            if int(words[1]) != len(chains):
                raise ListError(f"{path}:{number}: chain {words[1]} out of order")
            chains.append({"clock": words[2], "names": names, "words": words[4:], "line": line.rstrip("\n")})
    if not chains:
        raise ListError(f"{path} lists no chain")
    return chains


def read_patch(path):
    rows = []
    header = None
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            try:
                row = [field.strip() for field in next(csv.reader([line]))]
            except csv.Error as error:
                raise ListError(f"{path}:{number}: {error}")
            if header is None:
                header = row
                if header != PATCH_COLUMNS:
                    raise ListError(f"{path}:{number}: header is {','.join(row)}, not {','.join(PATCH_COLUMNS)}")
                continue
            if len(row) != len(PATCH_COLUMNS):
                raise ListError(f"{path}:{number}: {len(row)} fields, not {len(PATCH_COLUMNS)}")
            entry = dict(zip(PATCH_COLUMNS, row))
            entry["instance"] = plain(entry["instance"])
            entry["line"] = number
            rows.append(entry)
    if header is None:
        raise ListError(f"{path} holds no header")
    return rows


def insertions(rows):
    """Spare flops to stitch in front of each function flop, in chain order."""
    flop_output = {row["net"]: row["instance"] for row in rows
                   if SPARE_FLOP.match(row["instance"]) and row["pin"] == "QN"}
    flop_input = {row["instance"]: row for row in rows
                  if SPARE_FLOP.match(row["instance"]) and row["pin"] == "SI"}
    found = {}
    for row in rows:
        if row["pin"] != "SI" or SPARE_FLOP.match(row["instance"]) or row["leaves"] == "open":
            continue
        spare = flop_output.get(row["net"])
        if spare is None:
            raise ListError(f"line {row['line']}: SI of {row['instance']} joins {row['net']}, which no spare flop's QN drives")

        # Walk back through spares stitched one after another
        sequence = []
        while spare is not None:
            if spare in sequence:
                raise ListError(f"spare flops {', '.join(sequence)} form a loop")
            sequence.insert(0, spare)
            link = flop_input.get(spare)
            if link is None:
                raise ListError(f"{spare} is stitched in front of {row['instance']}, but the patch list gives it no SI")
            spare = flop_output.get(link["net"])
        first = flop_input[sequence[0]]
        if first["net"] != row["leaves"]:
            raise ListError(f"line {first['line']}: SI of {sequence[0]} joins {first['net']}, not {row['leaves']},"
                            f" which {row['instance']} leaves")
        found[row["instance"]] = sequence
    return found, {row["instance"] for row in rows if SPARE_FLOP.match(row["instance"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list of the layout that the patch changes")
    parser.add_argument("--patch", required=True, help="gate-level patch list")
    parser.add_argument("--out", required=True, help="chain list to write")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        rows = read_patch(args.patch)
        log(f"{args.chains}: {len(chains)} chains, {sum(len(chain['names']) for chain in chains)} flops")
        found, spares = insertions(rows)
        log(f"{args.patch}: {len(rows)} rows, {len(spares)} spare flops, {len(found)} stitched in front of a function flop")

        # Place each sequence in front of its function flop
        where = {name: index for index, chain in enumerate(chains) for name in chain["names"]}
        stitched = set()
        before = [len(chain["names"]) for chain in chains]
        for flop, sequence in sorted(found.items()):
            if flop not in where:
                raise ListError(f"{flop} is in no chain of {args.chains}")
            clashes = [name for name in sequence if name in where or name in stitched]
            if clashes:
                raise ListError(f"{', '.join(clashes)} would be on a chain twice")
            chain = chains[where[flop]]
            position = chain["names"].index(flop)
            chain["names"][position:position] = sequence
            chain["words"][position:position] = [tcl_word(name) for name in sequence]
            chain["changed"] = True
            stitched.update(sequence)
            log(f"chain {where[flop]}: {', '.join(sequence)} in front of {flop} at position {position + 1}")
        missing = sorted(spares - stitched)
        if missing:
            raise ListError(f"spare flops {', '.join(missing)} are stitched in front of no flop")
    except (ListError, OSError) as error:
        log(f"FAIL {error}")
        return 1

    # Write the list, unchanged chains as they were
    with open(args.out, "w") as handle:
        for index, chain in enumerate(chains):
            if chain.get("changed"):
                handle.write(f"chain {index} {chain['clock']} {len(chain['names'])} {' '.join(chain['words'])}\n")
            else:
                handle.write(chain["line"] + "\n")
    for index, chain in enumerate(chains):
        if chain.get("changed"):
            log(f"chain {index} on {chain['clock']}: {before[index]} flops before, {len(chain['names'])} after")
    log(f"{sum(before)} flops before, {sum(len(chain['names']) for chain in chains)} after; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
