#!/usr/bin/env python3
"""Vectors for the adaptation map unit testbench, from the reference model.

Every file is hexadecimal, one value per line, with no header. The testbench
reads them from the folder given as its +vectors argument.
"""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import margay_model as model  # noqa: E402

# Frames streamed through the pixel path (name, width, height)
FRAMES = (("frame_a", 400, 400), ("frame_b", 1100, 150))

# Maps written and read back (name, width, height)
FULL_MAPS = (("full_a", 3840, 4320), ("full_b", 7680, 2160))

# Small geometry for the ordering and error runs
TINY = (100, 100)
TINY_MAPS = 8


def write_hex(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")


def random_map(rng, width, height):
    cols, rows = model.map_grid(width, height)
    return [[rng.randrange(65536) for _ in range(cols)] for _ in range(rows)]


def stream(rng, corners, width, height):
    beats = model.map_stream(corners, width, height,
                             padding=lambda row, col: rng.randrange(65536))
    return [(int(last) << 64) | data for last, data in beats]


def store_of(beats, width, height):
    store = model.MapStore()
    for beat in beats:
        store.write_beat(bool(beat >> 64), beat & ((1 << 64) - 1), width, height)
    return store


def la_table(store, width, height):
    return [model.interpolate(store, x, y, width, height)
            for y in range(height) for x in range(width)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # Write frames with their maps, bank images and expected La
    for name, width, height in FRAMES:
        beats = stream(rng, random_map(rng, width, height), width, height)
        store = store_of(beats, width, height)
        write_hex(os.path.join(args.out, f"{name}_map.hex"), beats, 17)
        write_hex(os.path.join(args.out, f"{name}_la.hex"), la_table(store, width, height), 4)
        write_hex(os.path.join(args.out, f"{name}_banks.hex"),
                  [word for bank in store.banks for word in bank], 8)
        print(f"- {name}: {width} x {height}, {len(beats)} beats")

    # Write full-size maps with their bank images
    for name, width, height in FULL_MAPS:
        beats = stream(rng, random_map(rng, width, height), width, height)
        store = store_of(beats, width, height)
        words = [word for bank in store.banks for word in bank]
        write_hex(os.path.join(args.out, f"{name}_map.hex"), beats, 17)
        write_hex(os.path.join(args.out, f"{name}_banks.hex"), words, 8)
        print(f"- {name}: {width} x {height}, {len(beats)} beats, "
              f"{model.words_per_bank(width, height)} words per bank")

    # Write the small maps, each alone and each joined to the next one's first row
    width, height = TINY
    maps = [stream(rng, random_map(rng, width, height), width, height)
            for _ in range(TINY_MAPS)]
    for index, beats in enumerate(maps):
        write_hex(os.path.join(args.out, f"tiny{index}_map.hex"), beats, 17)
        write_hex(os.path.join(args.out, f"tiny{index}_la.hex"),
                  la_table(store_of(beats, width, height), width, height), 4)
    for index in range(TINY_MAPS - 1):
        store = store_of(maps[index], width, height)
        store.write_beat(False, maps[index + 1][0] & ((1 << 64) - 1), width, height)
        write_hex(os.path.join(args.out, f"tiny{index}_mix_la.hex"),
                  la_table(store, width, height), 4)
    print(f"- tiny: {width} x {height}, {TINY_MAPS} maps")


if __name__ == "__main__":
    main()
