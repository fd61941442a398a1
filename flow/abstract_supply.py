#!/usr/bin/env python3
"""Supply pins of the hand-off abstract on the grid's top layer."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract, rewritten in place")
    parser.add_argument("--layer", required=True, help="the grid's top layer")
    parser.add_argument("--nets", default="VDD VSS")
    args = parser.parse_args()
    nets = args.nets.split()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # Collect the obstructions, which must hold every shape that is dropped
    obstructions = {}
    layer = None
    inside = False
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words[:1] == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append([float(value) for value in words[1:5]])

    # Keep the supply pins' shapes on the top layer only. The router of the
    # level above would otherwise take the rail ends on M1, M2 and the strap
    # ends on M6 and M8 at the outline as places to join the grid.
    kept = []
    pin = None
    layer = None
    dropped = {}
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1] if words[1] in nets else None
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
            if layer != args.layer:
                continue
        elif pin and words[:1] == ["RECT"] and layer != args.layer:
            box = [float(value) for value in words[1:5]]
            held = any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3]
                       for o in obstructions.get(layer, []))
            if not held:
                print(f"abstract: {pin} shape {box} on {layer} lies outside the obstructions")
                return 1
            dropped[layer] = dropped.get(layer, 0) + 1
            continue
        kept.append(line)

    if not dropped:
        print(f"abstract: no supply shape off {args.layer}; nothing changed")
    with open(args.lef, "w") as handle:
        handle.write("\n".join(kept))
    summary = ", ".join(f"{count} on {name}" for name, count in sorted(dropped.items()))
    print(f"abstract: supply pins kept on {args.layer}; shapes dropped under the obstructions: {summary or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
