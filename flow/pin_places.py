#!/usr/bin/env python3
"""Pin places of margay_pqe for a new outline"""

import argparse
import glob
import hashlib
import math
import os
import re
import sys

# Pins stay this far from a memory's side along the edge, and from the
# die's corners
MEMORY_CLEARANCE = 2.0
CORNER_CLEARANCE = 0.5

# Closest spacing of two pins along an edge, in tracks
PIN_SPACING_TRACKS = 2

# Supply shapes that a pin must keep clear of: straps on the pin's own
# layer that reach the edge, and via stacks near the edge, whose landing
# pads on M3 and M4 leave no room for the pin's access
STRAP_REACH = 0.5
STRAP_CLEARANCE = 0.1
VIA_REACH = 1.0
VIA_CLEARANCE = 0.08

# The pixel-in controls keep their order just north of pix_in_data
CONTROLS = ("pix_in_valid", "pix_in_eol", "pix_in_sof")
CONTROL_BUS = "pix_in_data"
CONTROL_OFFSET_TRACKS = 4


def fail(text):
    sys.exit(f"pin places: {text}")


def read_def(path, with_pins=True):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if with_pins and not section:
        fail(f"no PINS section in {path}")
    pins = []
    for entry in section.group(1).split(";\n") if with_pins else []:
        entry = entry.strip()
        if not entry.startswith("- ") or "+ USE SIGNAL" not in entry:
            continue
        name = entry.split()[1]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(4) != "N":
            fail(f"{name} in {path} has {len(shapes)} shapes or no placement in N")
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
        pins.append({"name": name, "layer": layer, "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                     "width": (x1 - x0) / units, "height": (y1 - y0) / units})
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    macros = []
    for entry in components.group(1).split(";\n"):
        match = re.match(r"\s*- (\S+) (fakeram\S+)\s.*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            macros.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units))
    supply = []
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    for net in (special.group(1).split(";\n") if special else []):
        for layer, width, x0, y0, rest in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \)([^\n]*)", net):
            end = re.match(r" \( (\S+) (\S+) \)", rest)
            x1 = x0 if not end or end.group(1) == "*" else end.group(1)
            y1 = y0 if not end or end.group(2) == "*" else end.group(2)
            half = int(width) / 2
            xs, ys = sorted((int(x0), int(x1))), sorted((int(y0), int(y1)))
            vertical = xs[0] == xs[1] and ys[0] != ys[1]
            supply.append({"layer": layer, "via": int(width) == 0,
                           "x0": (xs[0] - (half if vertical else 0)) / units, "x1": (xs[1] + (half if vertical else 0)) / units,
                           "y0": (ys[0] - (0 if vertical else half)) / units, "y1": (ys[1] + (0 if vertical else half)) / units})
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((layer, axis), (int(start) / units, int(step) / units))
    return {"die": die, "pins": pins, "macros": macros, "tracks": tracks, "units": units, "supply": supply}


def macro_sizes(masters):
    platform = os.environ.get("PLATFORM_DIR", "")
    if not platform:
        fail("PLATFORM_DIR is not set")
    sizes = {}
    for master in masters:
        path = f"{platform}/lef/{master}.lef"
        if not os.path.exists(path):
            fail(f"no LEF for {master} in {platform}/lef")
        text = open(path).read()
        match = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
        if not match:
            fail(f"no SIZE for {master} in {path}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def edge_of(pin, width, height):
    x, y = pin["x"], pin["y"]
    if abs(y - height) < 0.5:
        return "north", x
    if abs(y) < 0.5:
        return "south", x
    if abs(x) < 0.5:
        return "west", y
    if abs(x - width) < 0.5:
        return "east", y
    fail(f"{pin['name']} at ({x:.3f}, {y:.3f}) is on no edge")


def north_gaps(design, sizes):
    """Free stretches of the north edge between the memories that meet it"""
    width, height = design["die"][2], design["die"][3]
    blocks = []
    for name, master, x, y in design["macros"]:
        w, h = sizes[master]
        if abs(y + h - height) < 0.5:
            blocks.append([x, x + w])
    blocks.sort()
    merged = []
    for block in blocks:
        if merged and block[0] <= merged[-1][1] + 0.5:
            merged[-1][1] = max(merged[-1][1], block[1])
        else:
            merged.append(block)
    gaps, start = [], 0.0
    for lo, hi in merged:
        gaps.append((start, lo))
        start = hi
    gaps.append((start, width))
    return gaps, merged


def blocked_spans(design, edge, layer):
    """Stretches of an edge where the supply leaves no room for a pin"""
    width, height = design["die"][2], design["die"][3]
    spans = []
    for shape in design["supply"]:
        if edge in ("north", "south"):
            distance = shape["y0"] if edge == "south" else height - shape["y1"]
            low, high = shape["x0"], shape["x1"]
        else:
            distance = shape["x0"] if edge == "west" else width - shape["x1"]
            low, high = shape["y0"], shape["y1"]
        if shape["via"] and distance <= VIA_REACH:
            spans.append((low - VIA_CLEARANCE, high + VIA_CLEARANCE))
        elif not shape["via"] and shape["layer"] == layer and distance <= STRAP_REACH:
            spans.append((low - STRAP_CLEARANCE, high + STRAP_CLEARANCE))
    return sorted(spans)


def free(position, spans):
    return not any(low < position < high for low, high in spans)


def spread(positions, low, high, spacing, step, spans, label):
    """Keep the order, push pins apart to the spacing, step over the supply
    and hold them inside"""
    if not positions:
        return []
    placed = []
    for wanted in positions:
        place = max(wanted, low, placed[-1] + spacing if placed else low)
        while not free(place, spans):
            place += step
        placed.append(place)
    if placed[-1] > high + 1e-9:
        placed[-1] = high
        for index in range(len(placed) - 1, -1, -1):
            place = min(placed[index], high if index == len(placed) - 1 else placed[index + 1] - spacing)
            while not free(place, spans):
                place -= step
            placed[index] = place
        if placed[0] < low - 1e-9:
            fail(f"{len(positions)} pins do not fit into {label} ({low:.3f} to {high:.3f} um) beside the supply")
    return placed


def snap(value, track, rounding=round):
    start, step = track
    return start + rounding((value - start) / step - 1e-9 if rounding is math.ceil else (value - start) / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="final DEF whose pin edges and order are kept")
    parser.add_argument("--source", required=True, help="what the reference is, for the file's head")
    parser.add_argument("--floorplan", required=True, help="DEF of the new floorplan with its power grid and macros")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"pin places: reading {args.reference} and {args.floorplan}")
    old = read_def(args.reference)
    new = read_def(args.floorplan, with_pins=False)
    sizes = macro_sizes({m[1] for m in old["macros"] + new["macros"]})
    old_width, old_height = old["die"][2], old["die"][3]
    width, height = new["die"][2], new["die"][3]
    old_gaps, old_blocks = north_gaps(old, sizes)
    new_gaps, new_blocks = north_gaps(new, sizes)
    if len(old_gaps) != len(new_gaps):
        fail(f"the north edge has {len(old_gaps)} free stretches in the reference and {len(new_gaps)} in the floorplan")
    print("pin places: north edge memories " + ", ".join(f"{lo:.2f}-{hi:.2f}" for lo, hi in new_blocks))

    # Sort the reference's pins by edge, in order along it
    edges = {"north": [], "south": [], "west": [], "east": []}
    for pin in old["pins"]:
        edge, position = edge_of(pin, old_width, old_height)
        edges[edge].append((position, pin))
    for edge in edges:
        edges[edge].sort(key=lambda item: item[0])

    result = {}

    # North: each pin into the stretch that it lies in, or the next one east
    # where it lies over a memory, at the same share of the stretch
    groups = [[] for _ in new_gaps]
    for position, pin in edges["north"]:
        index = next((i for i, (lo, hi) in enumerate(old_gaps) if lo - 1e-6 <= position <= hi + 1e-6), None)
        if index is None:
            index = next(i for i, (lo, hi) in enumerate(old_gaps) if lo > position)
            share = 0.0
            print(f"pin places: {pin['name']} at x {position:.3f} stood over a memory, moved to the stretch {index}")
        else:
            lo, hi = old_gaps[index]
            share = (position - lo) / (hi - lo)
        groups[index].append((share, pin))
    for index, group in enumerate(groups):
        lo, hi = new_gaps[index]
        low = lo + (CORNER_CLEARANCE if lo < 1e-6 else MEMORY_CLEARANCE)
        high = hi - (CORNER_CLEARANCE if hi > width - 1e-6 else MEMORY_CLEARANCE)
        track = new["tracks"][(group[0][1]["layer"], "X")] if group else None
        if not group:
            continue
        spacing = PIN_SPACING_TRACKS * track[1]
        wanted = [snap(lo + share * (hi - lo), track) for share, _ in group]
        spans = blocked_spans(new, "north", group[0][1]["layer"])
        places = spread(wanted, snap(low, track, math.ceil), snap(high, track, math.floor), spacing, track[1], spans,
                        f"the north stretch {index}")
        for (share, pin), x in zip(group, places):
            result[pin["name"]] = (pin, x, height - pin["height"] / 2)
        print(f"pin places: north stretch {index} ({lo:.2f} to {hi:.2f} um) holds {len(group)} pins")

    # South, west and east: scaled along the edge
    for edge in ("south", "west", "east"):
        items = edges[edge]
        if not items:
            continue
        layer = items[0][1]["layer"]
        axis = "X" if edge == "south" else "Y"
        track = new["tracks"][(layer, axis)]
        scale = width / old_width if edge == "south" else height / old_height
        length = width if edge == "south" else height
        names = [pin["name"] for _, pin in items]
        wanted = [snap(position * scale, track) for position, _ in items]

        # Put the pixel-in controls just north of the data bus
        if edge == "west":
            data = [i for i, name in enumerate(names) if name.startswith(CONTROL_BUS + "[")]
            controls = [i for i, name in enumerate(names) if name in CONTROLS]
            if len(controls) != len(CONTROLS) or not data or min(controls) != max(data) + 1:
                fail("the pixel-in controls do not follow pix_in_data along the west edge of the reference")
            for rank, index in enumerate(controls):
                wanted[index] = wanted[max(data)] + (rank + 1) * CONTROL_OFFSET_TRACKS * track[1]
        spans = blocked_spans(new, edge, layer)
        places = spread(wanted, snap(CORNER_CLEARANCE, track, math.ceil), snap(length - CORNER_CLEARANCE, track, math.floor),
                        PIN_SPACING_TRACKS * track[1], track[1], spans, f"the {edge} edge")
        for (position, pin), place in zip(items, places):
            if edge == "south":
                result[pin["name"]] = (pin, place, pin["height"] / 2)
            elif edge == "west":
                result[pin["name"]] = (pin, pin["width"] / 2, place)
            else:
                result[pin["name"]] = (pin, width - pin["width"] / 2, place)
        print(f"pin places: {edge} edge holds {len(items)} pins")

    # Check the order and the memories once more on the snapped places
    for edge, items in edges.items():
        along = [result[pin["name"]][1 if edge in ("north", "south") else 2] for _, pin in items]
        if any(b <= a for a, b in zip(along, along[1:])):
            fail(f"the {edge} edge lost its order or two pins share a track")
    for edge, items in edges.items():
        spans = blocked_spans(new, edge, items[0][1]["layer"]) if items else []
        for _, pin in items:
            along = result[pin["name"]][1 if edge in ("north", "south") else 2]
            if not free(along, spans):
                fail(f"{pin['name']} at {along:.3f} um on the {edge} edge stands on the supply")
    for name, (pin, x, y) in result.items():
        if abs(y - (height - pin["height"] / 2)) < 1e-6:
            for lo, hi in new_blocks:
                if lo - MEMORY_CLEARANCE + 1e-6 < x < hi + MEMORY_CLEARANCE - 1e-6:
                    fail(f"{name} at x {x:.3f} stands where a memory meets the north edge")

    digest = hashlib.sha256(open(args.reference, "rb").read()).hexdigest()
    with open(args.output, "w") as out:
        out.write("# Signal pins of margay_pqe\n")
        out.write(f"# Generated by flow/pin_places.py from {args.source} (SHA-256 {digest[:8]}) and the floorplan"
                  f" of {width:.2f} x {height:.2f} um. Do not edit.\n\n")
        for name in sorted(result):
            pin, x, y = result[name]
            out.write(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} -location {{{x:.3f} {y:.3f}}} "
                      f"-pin_size {{{pin['width']:.3f} {pin['height']:.3f}}}\n")
    print(f"pin places: {len(result)} signal pins written to {args.output}")
    if len(result) != len(old["pins"]):
        fail(f"{len(result)} pins written of the reference's {len(old['pins'])}")


if __name__ == "__main__":
    main()
