#!/usr/bin/env python3
"""Picture of the routed margay_pqe with its spare cells"""
import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Signal layers of the kit's GDS, drawn from the lowest
WIRES = [(20, 0x2a3f5f), (30, 0x35506e), (40, 0x3f6b8a), (50, 0x4c7fa3), (60, 0x5a8fb0), (70, 0x6a9fbd)]
MACRO_SIZES = {"fakeram7_256x32": (8.36, 42.0), "fakeram_256x64": (16.72, 42.0), "fakeram_32x46": (6.08, 11.2)}
SPARE_LAYER = (999, 0)
MACRO_LAYER = (998, 0)


def cell_sizes(lef_dir):
    sizes = {}
    for vt in ("L", "R", "SL"):
        with open(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef") as handle:
            for match in re.finditer(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.S):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the spare stage")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        print("layout picture: PLATFORM_DIR is not set")
        return 1

    # Read the layout and mark the memories and the spare cells on layers
    # of their own
    view = lay.LayoutView()
    index = view.load_layout(args.gds, 0)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    macros = layout.layer(*MACRO_LAYER)
    die = None
    with open(args.def_path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) / 1000.0 for n in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = re.match(r"\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
            if match:
                width, height = MACRO_SIZES[match.group(2)]
                x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
                top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
    if die is None:
        print(f"layout picture: no DIEAREA in {args.def_path}")
        return 1
    top.shapes(macros).insert(db.DBox(0, 0, die[0], die[1]))
    sizes = cell_sizes(f"{platform}/lef")
    spares = layout.layer(*SPARE_LAYER)
    count = 0
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            width, height = sizes[row["master"]]
            x, y = float(row["x"]), float(row["y"])
            top.shapes(spares).insert(db.DBox(x - 0.2, y - 0.2, x + width + 0.2, y + height + 0.2))
            count += 1
    if count == 0:
        print(f"layout picture: no spare in {args.spares}")
        return 1

    # Draw the signal wires dimmed, the memories outlined and the spares
    # bright
    view.clear_layers()
    for number, colour in WIRES:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for (number, datatype), colour, fill in ((MACRO_LAYER, 0xd0d0d0, False), (SPARE_LAYER, 0xffd200, True)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@{index + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(-1, -1, die[0] + 1, die[1] + 1))
    view.save_image(args.png, args.width, round(args.width * (die[1] + 2) / (die[0] + 2)))
    print(f"layout picture: {count} spare cells marked; wrote {args.png} ({os.path.getsize(args.png) // 1024} kB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
