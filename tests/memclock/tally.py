#!/usr/bin/env python3
"""Memory clock counts of every bench run, their totals and the workload shares"""
import argparse
import os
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
FIELDS = ["cycles", "needed", "pulsed_at_needed", "pulsed_not_needed", "missed", "edges", "pixel_reads",
          "table_accesses"]
COUNT_LINE = re.compile(r"^memclock: (\S+) (\S+) " + " ".join(rf"{field} (\d+)" for field in FIELDS) + r"$")
RUN_LINE = re.compile(r"^memclock: run (\S+), (\d+) cycles, (\d+) judged from edge (\d+)$")
MAP_LINE = re.compile(r"^memclock: map pixel reads (\d+), bank words reused (\d+), beats written (\d+)$")
TABLE_LINE = re.compile(r"^memclock: map words read again after a table access (\d+)$")

# Verdict word of each testbench: the map word reuse run, and every run of the top-level testbench
REUSE_RUN = "reuse"


def read_run(path, name):
    """Counts of one run's log, or the reasons that it can't be counted."""
    problems = []
    verdict = "REUSE" if name == REUSE_RUN else "BENCH"
    if not os.path.isfile(path):
        return None, [f"{name}: no log {path}"]
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    # Demand a clean exit, the bench's pass and the run's own verdict
    exits = [line for line in lines if line.startswith("memclock: simulator exit ")]
    if exits != ["memclock: simulator exit 0"]:
        problems.append(f"{name}: {exits[-1][10:] if exits else 'no exit status'} ({path})")
    if f"{verdict} PASS" not in lines or any(line.startswith(f"{verdict} FAIL") for line in lines):
        problems.append(f"{name}: the testbench did not pass ({path})")
    verdicts = [line for line in lines if line.startswith("MEMCLOCK RUN ")]
    if verdicts != ["MEMCLOCK RUN PASS"]:
        problems.append(f"{name}: {verdicts[0][13:] if verdicts else 'no verdict of the run'} ({path})")

    runs = [RUN_LINE.match(line) for line in lines if RUN_LINE.match(line)]
    if len(runs) != 1 or runs[0].group(1) != name:
        problems.append(f"{name}: no run line ({path})")
        return None, problems
    maps = [MAP_LINE.match(line) for line in lines if MAP_LINE.match(line)]
    tables = [TABLE_LINE.match(line) for line in lines if TABLE_LINE.match(line)]
    if len(maps) != 1 or len(tables) != 1:
        problems.append(f"{name}: no map line ({path})")
        return None, problems
    after_table = int(tables[0].group(1))

    # The reuse run exists for the table access between two pixel reads of one word
    if name == REUSE_RUN and after_table == 0:
        problems.append(f"{name}: no map word was read again after a table access, so the run does not test that "
                        f"a table access ends a held word ({path})")
    counts = {}
    for line in lines:
        match = COUNT_LINE.match(line)
        if match:
            if match.group(1) in counts:
                problems.append(f"{name}: two count lines for {match.group(1)} ({path})")
            counts[match.group(1)] = {"cell": match.group(2),
                                      **{field: int(value) for field, value in zip(FIELDS, match.groups()[2:])}}
    complete = True
    for memory, cell in MEMORIES:
        if memory not in counts:
            problems.append(f"{name}: no count line for {memory} ({path})")
            complete = False
        elif counts[memory]["cell"] != cell:
            problems.append(f"{name}: {memory} is a {counts[memory]['cell']}, not a {cell} ({path})")
            complete = False
    if not complete:
        return None, problems

    # Hold the counts to the rule as well as the verdict
    judged = int(runs[0].group(3))
    if judged == 0:
        problems.append(f"{name}: no edge was judged")
    for memory, _ in MEMORIES:
        count = counts[memory]
        if count["cycles"] != int(runs[0].group(2)):
            problems.append(f"{name}: {memory} counts {count['cycles']} cycles of {runs[0].group(2)}")
        if count["missed"] != count["needed"] - count["pulsed_at_needed"] or count["missed"]:
            problems.append(f"{name}: {memory} missed {count['needed'] - count['pulsed_at_needed']} of "
                            f"{count['needed']} needed accesses")
        if count["pulsed_not_needed"]:
            problems.append(f"{name}: {memory} pulsed in {count['pulsed_not_needed']} cycles with no access needed")
    return {"counts": counts, "cycles": int(runs[0].group(2)),
            "map": [int(value) for value in maps[0].groups()] + [after_table]}, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder of the run logs")
    parser.add_argument("--runs", nargs="+", required=True, help="names of the runs, one log each")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--map-limit", type=float, default=5.0, help="largest map bank share, percent")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    problems = []
    results = {}
    for needed in (args.workload, REUSE_RUN):
        if needed not in args.runs:
            problems.append(f"the runs do not include {needed}")
    for name in args.runs:
        result, found = read_run(os.path.join(args.work, f"{name}.log"), name)
        problems.extend(found)
        if result:
            results[name] = result
            pixels, reused, beats, after_table = result["map"]
            print(f"memclock: {name}: {result['cycles']} cycles, {pixels} map pixel reads, {reused} bank words "
                  f"reused, {beats} beats written, {after_table} words read again after a table access, "
                  f"{'pass' if not found else 'FAIL'}")

    # Add up every run that was counted
    if results:
        print(f"memclock: totals of {len(results)} of {len(args.runs)} runs{' on ' + args.label if args.label else ''}")
        print(f"memclock: {'memory':30} {'cycles':>9} {'needed':>8} {'at needed':>9} {'not needed':>10} "
              f"{'missed':>6}")
        for memory, _ in MEMORIES:
            total = {field: sum(result["counts"][memory][field] for result in results.values())
                     for field in FIELDS}
            print(f"memclock: {memory:30} {total['cycles']:9d} {total['needed']:8d} "
                  f"{total['pulsed_at_needed']:9d} {total['pulsed_not_needed']:10d} {total['missed']:6d}")

    # Give each memory's clock edges as a share of the workload's cycles
    shares_path = os.path.join(args.work, "shares.tsv")
    if os.path.exists(shares_path):
        os.remove(shares_path)
    rows = []
    if args.workload in results:
        workload = results[args.workload]
        for memory, cell in MEMORIES:
            edges = workload["counts"][memory]["edges"]
            share = edges / workload["cycles"]
            rows.append(f"{memory}\t{cell}\t{edges}\t{workload['cycles']}\t{share:.6f}\n")
            print(f"memclock: workload share {memory} {100 * share:.2f}% ({edges} edges in "
                  f"{workload['cycles']} cycles)")
            if memory.startswith("u_map.") and 100 * share > args.map_limit:
                problems.append(f"{memory} clocks in {100 * share:.2f}% of the workload's cycles, above "
                                f"{args.map_limit:g}%")

    # Write the shares only for a check that passes
    if rows and not problems:
        with open(shares_path, "w") as handle:
            handle.write("memory\tcell\tedges\tcycles\tshare\n")
            handle.writelines(rows)
        print(f"memclock: shares written to {shares_path}")

    for problem in problems:
        print(f"memclock: {problem}")
    if problems:
        print(f"MEMCLOCK FAIL: {problems[0]}")
        return 1
    print("MEMCLOCK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
