#!/usr/bin/env python3
"""Port timing of the margay_pqe hand-off views against the flat layout."""

import argparse
import json
import os
import sys

RESETS = {"rst_n", "axi_rst_n"}


def read_table(path):
    table = {"worst": {}, "arrival": {}, "ports": {}, "references": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("worst", "arrival") and len(fields) == 3:
                table[fields[0]][fields[1]] = float(fields[2])
            elif fields[0] == "reference" and len(fields) == 4:
                table["references"].append((fields[1], fields[2], None if fields[3] == "-" else float(fields[3])))
            elif fields[0] == "port" and len(fields) == 7:
                slack_late, slack_early, late, early = [None if v == "-" else float(v) for v in fields[3:]]
                table["ports"][fields[1]] = {"direction": fields[2], "setup": slack_late, "hold": slack_early,
                                             "late": late, "early": early}
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    if not table["ports"] or len(table["worst"]) != 2:
        raise ValueError(f"{path}: no ports or no worst slacks")
    return table


def boundary(port):
    """Figures of a port that do not depend on how its budget is referenced:
    an input's latest and earliest arrival that the registers accept, and an
    output's latest and earliest arrival, all from the clock edge at the pin."""
    figures = {}
    if port["direction"] == "input":
        if port["setup"] is not None:
            figures["latest"] = port["late"] + port["setup"]
        if port["hold"] is not None:
            figures["earliest"] = port["early"] - port["hold"]
    else:
        for side in ("late", "early"):
            if port[side] is not None:
                figures[side] = port[side]
    return figures


# Sign of a difference (view minus flat) that makes the view pessimistic
PESSIMISTIC = {"latest": -1, "earliest": +1, "late": +1, "early": -1}


def group_of(name):
    return name.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--sdc-runs", default="func:SS func:FF shift:SS", help="mode:corner of each run on the hand-off constraints")
    parser.add_argument("--report", help="the sign-off run's report.json")
    parser.add_argument("--view", type=float, default=2.0, help="ps, view against the flat layout on the same parasitics")
    parser.add_argument("--margin", type=float, default=10.0, help="ps, a pessimistic view against the flat layout")
    parser.add_argument("--few", type=float, default=5.0, help="ps, view against the sign-off parasitics")
    parser.add_argument("--extraction", type=float, default=8.0, help="ps, worst slack on the two extractions")
    parser.add_argument("--sdc", type=float, default=2.0, help="ps, a reference pin's arrival against the mean")
    args = parser.parse_args()

    findings = []
    margins = []
    figures = {}
    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]

    for corner in args.corners.split():
        signoff = read_table(os.path.join(args.dir, f"flat_signoff_{corner}.tsv"))
        handoff = read_table(os.path.join(args.dir, f"flat_handoff_{corner}.tsv"))
        model = read_table(os.path.join(args.dir, f"model_{corner}.tsv"))
        print(f"== {corner}")

        # Worst slacks of the netlist on both extractions
        for side in ("setup", "hold"):
            line = (f"worst {side}: netlist with sign-off parasitics {signoff['worst'][side]:.2f} ps, "
                    f"with hand-off parasitics {handoff['worst'][side]:.2f} ps")
            key = f"{side}_slack_func_{corner}_ns"
            if key in figures:
                line += f", sign-off run {1000 * figures[key]:.2f} ps"
                if abs(1000 * figures[key] - signoff["worst"][side]) > 0.5:
                    findings.append(f"{corner} worst {side}: the flat run does not repeat the sign-off run")
            print(line)
            if abs(handoff["worst"][side] - signoff["worst"][side]) > args.extraction:
                findings.append(f"{corner} worst {side}: the two extractions differ by more than {args.extraction} ps")
        print(f"mean register arrival: clk {signoff['arrival']['clk']:.1f} ps, axi_clk {signoff['arrival']['axi_clk']:.1f} ps")

        # Compare each port's boundary figures, by bus
        if set(model["ports"]) != set(signoff["ports"]) or set(handoff["ports"]) != set(signoff["ports"]):
            findings.append(f"{corner}: the view and the layout time different ports")
            continue
        largest = {}
        beyond = 0
        for name in sorted(signoff["ports"]):
            if name in RESETS:
                continue
            flat = boundary(signoff["ports"][name])
            same = boundary(handoff["ports"][name])
            view = boundary(model["ports"][name])
            if set(flat) != set(view) or set(same) != set(view):
                findings.append(f"{corner} {name}: timed as {sorted(view)} in the view, {sorted(flat)} flat")
                continue
            for figure in view:
                against_signoff = view[figure] - flat[figure]
                against_handoff = view[figure] - same[figure]
                key = (group_of(name), figure)
                if key not in largest or abs(against_signoff) > abs(largest[key][0]):
                    largest[key] = (against_signoff, against_handoff, name)
                pessimistic = against_handoff * PESSIMISTIC[figure] > 0
                if abs(against_handoff) > (args.margin if pessimistic else args.view):
                    findings.append(f"{corner} {name} {figure}: view {view[figure]:.2f}, flat {same[figure]:.2f} ps "
                                    f"on the same parasitics")
                elif abs(against_handoff) > args.view:
                    margins.append(f"{corner} {name} {figure}: the view is {abs(against_handoff):.2f} ps pessimistic")
                if abs(against_signoff) > args.few:
                    beyond += 1
        print(f"{'bus':14} {'figure':9} {'view - sign-off':>16} {'view - hand-off':>16}  port")
        for (bus, figure), (gap, same_gap, name) in sorted(largest.items()):
            print(f"{bus:14} {figure:9} {gap:+16.2f} {same_gap:+16.2f}  {name}")
        print(f"{beyond} figures lie more than {args.few} ps from the sign-off parasitics' "
              f"and within {args.view} ps of the hand-off parasitics'")

        # Show the resets, whose bound ignores the clock latency inside the
        # block and so has no equal in the view
        for name in sorted(RESETS):
            print(f"{name}: setup slack {signoff['ports'][name]['setup']} ps flat against a 300 ps bound, "
                  f"{model['ports'][name]['setup']} ps in the view against the clock pin")

    # Reference pins of the hand-off constraints against the mean clock
    # arrival at the registers, at each corner
    for run in args.sdc_runs.split():
        mode, corner = run.split(":")
        resolved = read_table(os.path.join(args.dir, f"sdc_{mode}_{corner}.tsv"))
        mean = read_table(os.path.join(args.dir, f"flat_handoff_{corner}.tsv"))["arrival"]
        if not resolved["references"]:
            findings.append(f"{mode} at {corner}: no reference pin in the hand-off constraints")
        for clock, pin, arrival in resolved["references"]:
            if arrival is None:
                findings.append(f"{mode} at {corner}: no rising {clock} edge at the reference {pin}")
                continue
            gap = arrival - mean[clock]
            print(f"hand-off constraints of {mode} at {corner}: {clock} counts from {pin}, "
                  f"{arrival:.2f} ps against a mean of {mean[clock]:.2f} ps ({gap:+.2f})")
            if abs(gap) > args.sdc:
                findings.append(f"{mode} at {corner}: the {clock} reference lies {gap:+.2f} ps off the mean")
        print(f"hand-off constraints of {mode} at {corner}: worst setup {resolved['worst']['setup']:.2f} ps, "
              f"hold {resolved['worst']['hold']:.2f} ps")

    for text in margins:
        print(f"note: {text}")
    for text in findings:
        print(f"FAIL {text}")
    if findings:
        print(f"view compare: FAIL ({len(findings)} findings)")
        return 1
    print("view compare: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
