#!/usr/bin/env python3
"""Abstract check of the margay_pqe hand-off LEF."""

import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PIN_SIDES, read_def, read_settings  # noqa: E402

import re  # noqa: E402

EDGE_TOLERANCE = 0.001


def read_abstract(path):
    macro = {"size": None, "pins": {}, "obs": {}}
    block = None
    pin = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro.get("name"):
                    raise ValueError(f"{path}:{number}: a second MACRO")
                macro["name"] = words[1]
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                block = "pin"
            elif keyword == "OBS":
                block = "obs"
            elif keyword == "DIRECTION" and block == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and block == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if len(box) != 4:
                    raise ValueError(f"{path}:{number}: unreadable RECT")
                if block == "pin":
                    pin["shapes"].append((layer, box))
                elif block == "obs":
                    macro["obs"].setdefault(layer, []).append(box)
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "END" and len(words) > 1 and block == "pin" and words[1] in macro["pins"]:
                block = None
            elif keyword == "END" and len(words) == 1 and block == "obs":
                block = None
    if not macro.get("name") or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO or SIZE")
    return macro


def covers(boxes, width, height):
    """True when the union of boxes holds the whole outline."""
    xs = sorted({0.0, width} | {min(max(v, 0.0), width) for box in boxes for v in (box[0], box[2])})
    ys = sorted({0.0, height} | {min(max(v, 0.0), height) for box in boxes for v in (box[1], box[3])})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < 1e-9 or y1 - y0 < 1e-9:
                continue
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
                return False
    return True


def side_of(box, width, height):
    touching = []
    if box[0] <= EDGE_TOLERANCE:
        touching.append("west")
    if box[2] >= width - EDGE_TOLERANCE:
        touching.append("east")
    if box[1] <= EDGE_TOLERANCE:
        touching.append("south")
    if box[3] >= height - EDGE_TOLERANCE:
        touching.append("north")
    return touching


def planned_side(name):
    for pattern, side in PIN_SIDES:
        if re.match(pattern, name):
            return side
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_path", required=True, help="the final layout")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/margay_pqe.limits.toml")
    args = parser.parse_args()

    failures = []

    def check(ok, text):
        if not ok:
            failures.append(text)
            print(f"FAIL {text}")

    print(f"lef check: reading {args.lef}")
    macro = read_abstract(args.lef)
    design = read_def(args.def_path)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as handle:
        routing = tomllib.load(handle)["routing"]
    signal_top = int(routing["top_layer"].lstrip("M"))
    supply_layer = routing["top_supply_layer"]

    # Size against the outline
    scale = design["units"]
    x0, y0, x1, y1 = [value / scale for value in design["die"]]
    width, height = x1 - x0, y1 - y0
    size = macro["size"]
    print(f"size {size[0]:.3f} x {size[1]:.3f} um, outline {width:.3f} x {height:.3f} um")
    check(abs(size[0] - width) < EDGE_TOLERANCE and abs(size[1] - height) < EDGE_TOLERANCE,
          f"size {size[0]} x {size[1]} is not the outline {width} x {height}")

    # Signal pins against the plan and the layout
    layer_of_side = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                     "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    layout_pins = {name.replace("\\", ""): pin for name, pin in design["pins"].items() if not pin["special"]}
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check(set(signal_pins) == set(layout_pins),
          f"pins differ from the layout: {sorted(set(signal_pins) ^ set(layout_pins))[:8]}")
    counts = {}
    for name, pin in sorted(signal_pins.items()):
        side = planned_side(name)
        if not side:
            check(False, f"{name} has no planned side")
            continue
        check(len(pin["shapes"]) == 1, f"{name} has {len(pin['shapes'])} shapes, not one")
        for layer, box in pin["shapes"]:
            check(side in side_of(box, width, height), f"{name} lies on {side_of(box, width, height)}, not the {side} edge")
            check(layer == layer_of_side[side], f"{name} is on {layer}, not {layer_of_side[side]}")
        placed = layout_pins.get(name, {}).get("place")
        if placed and pin["shapes"]:
            _, box = pin["shapes"][0]
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            check(abs(centre[0] - placed[0]) < EDGE_TOLERANCE and abs(centre[1] - placed[1]) < EDGE_TOLERANCE,
                  f"{name} at {centre} is not at the layout's {placed}")
        counts[side] = counts.get(side, 0) + 1
    print("signal pins by edge: " + ", ".join(f"{side} {counts[side]}" for side in sorted(counts)))

    # Supply pins on the grid's top layer
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if not pin:
            check(False, f"no {name} pin")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        check(pin["use"] == use, f"{name} is USE {pin['use']}, not {use}")
        check(layers == {supply_layer}, f"{name} is on {sorted(layers)}, not {supply_layer} alone")
        print(f"{name}: {len(pin['shapes'])} shapes on {', '.join(sorted(layers))}")

    # Obstructions over the whole block on every signal layer
    for index in range(1, signal_top + 1):
        layer = f"M{index}"
        check(covers(macro["obs"].get(layer, []), width, height), f"obstructions on {layer} leave part of the block open")
    overhang = 0.0
    for boxes in macro["obs"].values():
        for box in boxes:
            overhang = max(overhang, -box[0], -box[1], box[2] - width, box[3] - height)
    print(f"obstructions: {', '.join(sorted(macro['obs'], key=lambda n: (len(n), n)))}; "
          f"largest reach past the outline {overhang * 1000:.0f} nm")

    if failures:
        print(f"lef check: FAIL ({len(failures)} findings)")
        return 1
    print("lef check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
