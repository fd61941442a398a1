#!/usr/bin/env python3
"""GDS of the routed margay_pqe, with the kit's cell layouts merged in."""

import argparse
import glob
import os
import sys

import klayout.db as db

# Kit location, from the Makefile
PLATFORM = os.environ.get("PLATFORM_DIR", "")
if not PLATFORM:
    sys.exit("gds merge: PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder.")

MEMORIES = ("fakeram7_256x32", "fakeram_256x64", "fakeram_32x46")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map and LEF views
    technology = db.Technology()
    technology.load(f"{PLATFORM}/KLayout/asap7.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"] + \
        [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] + \
        [f"{PLATFORM}/lef/{name}.lef" for name in MEMORIES]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"reading {args.def_path}")
    layout.read(args.def_path, options)
    top = layout.top_cell()
    design = top.name

    # Replace each cell's LEF view with the kit's layout
    used = {layout.cell(index).name for index in top.called_cells()}
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for path in sorted(glob.glob(f"{PLATFORM}/gds/asap7sc7p5t_28_*_220121a.gds")):
        if "_SRAM_" in path:
            continue
        cells = db.Layout()
        cells.read(path)
        names = {cell.name for cell in cells.each_cell()} & used
        if names:
            print(f"merging {len(names)} cells from {path}")
            layout.read(path, merge)
            found |= names

    # The memories have no layout in the kit and stay empty cells
    missing = sorted(name for name in used - found if name not in MEMORIES and not name.startswith("VIA"))
    missing = [name for name in missing if layout.cell(name) is not None and not layout.cell(name).is_empty()
               and name.endswith(("_L", "_SL", "_R"))]
    if missing:
        print(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
        return 1
    print(f"memories kept as empty cells: {', '.join(MEMORIES)}")

    # Drop the kit's cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    layout.write(args.gds)
    print(f"wrote {args.gds} with top cell {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
