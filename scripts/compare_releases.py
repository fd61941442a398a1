#!/usr/bin/env python3
"""Port timing of one release's hand-off views against another's.

Both folders are hand-off check folders (scripts/check_handoff.sh), whose
model_CORNER.tsv tables time each release's views in the same wrapper. For
every port and corner the boundary figures (an input's latest and earliest
accepted arrival, an output's late and early arrival) are compared, and a
difference above the tolerance fails, unless a file of explained
differences names the port and figure with a bound in ps and a reason, and
the difference stays within that bound.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_views import boundary, group_of, read_table  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="hand-off check folder of the new release")
    parser.add_argument("--old", required=True, help="hand-off check folder of the release it replaces")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--explained", help="file of lines: port figure bound_ps reason")
    args = parser.parse_args()

    explained = {}
    if args.explained:
        try:
            for number, line in enumerate(open(args.explained), 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                fields = line.split(None, 3)
                if len(fields) != 4:
                    raise ValueError(f"{args.explained}:{number}: not 'port figure bound_ps reason'")
                explained[(fields[0], fields[1])] = (float(fields[2]), fields[3])
        except (OSError, ValueError) as error:
            print(f"release views: FAIL {error}")
            return 1
    used = set()

    failed = False
    for corner in args.corners.split():
        try:
            new = read_table(os.path.join(args.new, f"model_{corner}.tsv"))
            old = read_table(os.path.join(args.old, f"model_{corner}.tsv"))
        except (OSError, ValueError) as error:
            print(f"release views: FAIL {error}")
            return 1
        if set(new["ports"]) != set(old["ports"]):
            print(f"release views: FAIL {corner}: the two views time different ports")
            return 1
        worst = (0.0, "", "")
        over = {}
        compared = 0
        for port in sorted(new["ports"]):
            figures_new = boundary(new["ports"][port])
            figures_old = boundary(old["ports"][port])
            if set(figures_new) != set(figures_old):
                print(f"release views: FAIL {corner}: {port} has figures {sorted(figures_new)} against {sorted(figures_old)}")
                return 1
            for figure in figures_new:
                compared += 1
                difference = figures_new[figure] - figures_old[figure]
                if abs(difference) > abs(worst[0]):
                    worst = (difference, port, figure)
                if abs(difference) > args.tolerance + 1e-9:
                    bound, reason = explained.get((port, figure), (None, None))
                    if bound is not None and abs(difference) <= bound + 1e-9:
                        used.add((port, figure))
                        print(f"release views: {corner}: {port} {figure} {difference:+.2f} ps, explained: {reason}")
                        continue
                    over.setdefault(group_of(port), []).append((port, figure, difference))
        print(f"release views: {corner}: {compared} port figures, largest difference {worst[0]:+.2f} ps "
              f"({worst[1]} {worst[2]})")
        for group, items in sorted(over.items()):
            largest = max(items, key=lambda item: abs(item[2]))
            print(f"release views: {corner}: {len(items)} figures of {group} differ by more than "
                  f"{args.tolerance} ps, up to {largest[2]:+.2f} ps ({largest[0]} {largest[1]})")
            failed = True
    for key in sorted(set(explained) - used):
        print(f"release views: the explained difference of {key[0]} {key[1]} was not seen at any corner")
    if failed:
        print("release views: FAIL")
        return 1
    print(f"release views: pass, every port within {args.tolerance} ps"
          + (f" but {len(used)} explained figures" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
