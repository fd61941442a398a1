#!/usr/bin/env python3
"""Picture of an ECO: the cells that it added and removed, and the changed registers."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"cells": 0x505050, "removed": 0x3399ff, "added": 0xff3333, "registers": 0xffcc00, "outline": 0xffffff}
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(platform):
    sizes = {}
    paths = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(f"{platform}/lef/fakeram*.lef")
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    cells = {}
    die = None
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(n) / 1000.0 for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match:
            name, master, x, y, _ = match.groups()
            cells[name.replace("\\", "")] = (master, int(x) / 1000.0, int(y) / 1000.0)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--registers", required=True, help="file of changed register name patterns")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR", "")
    if not platform:
        sys.exit("eco picture: PLATFORM_DIR is not set. Run through make.")

    sizes = read_sizes(platform)
    _, start = read_components(args.start)
    die, final = read_components(args.final)
    if die is None or not final:
        sys.exit(f"eco picture: no die or no components in {args.final}")
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    expressions = [re.compile(re.escape(p).replace(r"\*", ".*") + r"\$") for p in patterns if p]

    # Sort the cells into the picture's layers
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(COLOURS)}
    counts = dict.fromkeys(COLOURS, 0)

    def draw(kind, master, x, y):
        width, height = sizes.get(master, (0.0, 0.0))
        if width == 0.0:
            sys.exit(f"eco picture: no size for {master}")
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        counts[kind] += 1

    for name, (master, x, y) in final.items():
        if FILL.match(master):
            continue
        if master.startswith("fakeram"):
            width, height = sizes[master]
            top.shapes(layers["outline"]).insert(db.DBox(x, y, x + width, y + height))
        elif any(expression.match(name) for expression in expressions):
            draw("registers", master, x, y)
        elif name not in start:
            draw("added", master, x, y)
        else:
            draw("cells", master, x, y)
    for name, (master, x, y) in start.items():
        if name not in final and not FILL.match(master):
            draw("removed", master, x, y)
    top.shapes(layers["outline"]).insert(db.DBox(0, 0, die[0], die[1]))

    # Render the layers on black
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for number, (name, colour) in enumerate(COLOURS.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1 if name == "outline" else 0
        node.width = 2 if name in ("added", "removed", "registers") else 1
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 900, 470)
    print("eco picture: " + ", ".join(f"{kind} {count}" for kind, count in counts.items() if kind != "outline")
          + f"; wrote {args.png}")
    if counts["added"] == 0 or counts["registers"] == 0:
        sys.exit("eco picture: no added cell or no changed register found")


if __name__ == "__main__":
    main()
