#!/usr/bin/env python3
"""Congestion map of margay_pqe from the global route guides."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Routing pitch of each signal layer in um, from the kit's tracks
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
MACRO_LAYERS = {"M2", "M3", "M4"}
MACRO_SIZES = {"fakeram7_256x32": (8.36, 42.0), "fakeram_256x64": (16.72, 42.0), "fakeram_32x46": (6.08, 11.2)}
COLOURS = [0x1a3366, 0x2166ac, 0x4393c3, 0x92c5de, 0xfddbc7, 0xf4a582, 0xd6604d, 0xb2182b]
LIMITS = [0.2, 0.35, 0.5, 0.6, 0.7, 0.8, 0.9]


def read_guides(path):
    """Guide boxes in um, by layer."""
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5 and words[4] in PITCH:
                x0, y0, x1, y1 = (int(w) / 1000.0 for w in words[:4])
                boxes.append((x0, y0, x1, y1, words[4]))
    return boxes


def read_macros_and_die(path):
    macros = []
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) / 1000.0 for n in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = re.match(r"\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", line)
            if match:
                width, height = MACRO_SIZES[match.group(2)]
                x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
                macros.append((x, y, x + width, y + height))
    return die, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--tile", type=float, default=2.28, help="tile edge in um")
    parser.add_argument("--busy", help="file for the tiles above --busy-limit")
    parser.add_argument("--busy-limit", type=float, default=0.6)
    args = parser.parse_args()

    print(f"reading {args.guides}")
    boxes = read_guides(args.guides)
    if not boxes:
        print("no guides found")
        return 1
    die, macros = read_macros_and_die(args.def_path)
    if die is None:
        print("no DIEAREA in the DEF")
        return 1
    columns = int(die[0] / args.tile) + 1
    rows = int(die[1] / args.tile) + 1
    demand = [[0.0] * columns for _ in range(rows)]
    capacity = [[0.0] * columns for _ in range(rows)]

    # Count guide length per tile in track lengths
    for x0, y0, x1, y1, layer in boxes:
        horizontal = layer in ("M2", "M4", "M6")
        for row in range(int(y0 / args.tile), min(rows, int(y1 / args.tile) + 1)):
            for column in range(int(x0 / args.tile), min(columns, int(x1 / args.tile) + 1)):
                left = max(x0, column * args.tile)
                right = min(x1, (column + 1) * args.tile)
                bottom = max(y0, row * args.tile)
                top = min(y1, (row + 1) * args.tile)
                if right > left and top > bottom:
                    length = (right - left) if horizontal else (top - bottom)
                    demand[row][column] += length

    # Tracks per tile, less the memories' blocked layers over the part of
    # the tile that a memory covers
    for row in range(rows):
        for column in range(columns):
            x0, y0 = column * args.tile, row * args.tile
            covered = 0.0
            for m in macros:
                overlap_x = min(x0 + args.tile, m[2]) - max(x0, m[0])
                overlap_y = min(y0 + args.tile, m[3]) - max(y0, m[1])
                if overlap_x > 0 and overlap_y > 0:
                    covered += overlap_x * overlap_y
            free = max(0.0, 1.0 - covered / (args.tile * args.tile))
            for layer, pitch in PITCH.items():
                share = free if layer in MACRO_LAYERS else 1.0
                capacity[row][column] += (args.tile / pitch) * args.tile * share

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    outline = layout.layer(100, 0)
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            if capacity[row][column] == 0:
                continue
            ratio = demand[row][column] / capacity[row][column]
            worst = max(worst, ratio)
            bucket = sum(ratio > limit for limit in LIMITS)
            box = db.DBox(column * args.tile, row * args.tile, (column + 1) * args.tile, (row + 1) * args.tile)
            top.shapes(layers[bucket]).insert(box)
    for x0, y0, x1, y1 in macros:
        top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
    top.shapes(outline).insert(db.DBox(0, 0, die[0], die[1]))

    # List the busiest tiles, for the spare stage to keep off
    if args.busy:
        count = 0
        with open(args.busy, "w") as handle:
            handle.write(f"# tiles over {args.busy_limit:.2f} of their tracks: x0 y0 x1 y1 share (um)\n")
            for row in range(rows):
                for column in range(columns):
                    if capacity[row][column] == 0:
                        continue
                    ratio = demand[row][column] / capacity[row][column]
                    if ratio > args.busy_limit:
                        count += 1
                        handle.write(f"{column * args.tile:.3f} {row * args.tile:.3f} {(column + 1) * args.tile:.3f} "
                                     f"{(row + 1) * args.tile:.3f} {ratio:.3f}\n")
        print(f"{count} tiles over {100 * args.busy_limit:.0f}% of their tracks; wrote {args.busy}")

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for number, colour in enumerate(COLOURS):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"100/0@{index + 1}"
    node.frame_color = 0xffffff
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, 800, 420)
    print(f"worst tile uses {100 * worst:.0f}% of its tracks; wrote {args.png}")
    print("buckets: " + ", ".join(f"#{c:06x} up to {int(100 * l)}%" for c, l in zip(COLOURS, LIMITS + [9.99])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
