#!/usr/bin/env python3
"""Floorplan picture of the routed margay_pqe"""
import argparse
import csv
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0x080a0e
SIGNAL_LAYERS = (20, 30, 40, 50, 60, 70)
SITE_HEIGHT = 0.27

# Fill, frame and frame width of each layer, from the back. The signal wires
# are drawn transparent, which ORs their colour into the rows below, so the
# colours of the rows and the wires are picked as a set.
ROUTING = 0x1b222c
STYLES = {
    "row_n": (0x14121c, None, 0),
    "row_fs": (0x100810, None, 0),
    "routing": (ROUTING, None, 0),
    "macro": (0x163048, 0xdce6f0, 2),
    "changed": (0x8fe36a, 0x8fe36a, 1),
    "added": (0x3fdcff, 0x3fdcff, 1),
    "spare": (0xb08a2a, 0xb08a2a, 0),
    "used": (0xff3d7f, 0xff3d7f, 0),
    "used_ring": (None, 0xff3d7f, 2),
    "gate": (0xffd21f, 0xffd21f, 0),
    "gate_ring": (None, 0xffd21f, 2),
    "branch": (0x3fdcff, 0x3fdcff, 0),
    "branch_ring": (None, 0x3fdcff, 2),
    "pix_in": (0x4be38a, 0x4be38a, 0),
    "pix_out": (0xc58cff, 0xc58cff, 0),
    "map": (0xff9a3c, 0xff9a3c, 0),
    "axi": (0x3f8cff, 0x3f8cff, 0),
    "control": (0xf4f4f4, 0xf4f4f4, 0),
    "die": (None, 0x8090a0, 1),
    "backdrop": (BACKGROUND, None, 0),
}
KEYS = {"rows": (ROUTING | STYLES["row_n"][0], None, 0), "macro": STYLES["macro"], "spare": STYLES["spare"],
        "used": STYLES["used"], "added": STYLES["added"], "changed": STYLES["changed"], "gate": STYLES["gate"],
        "branch": STYLES["branch"]}
TEXT = db.TextGenerator.default_generator()

# Signal pins by interface, with the legend text of each
INTERFACES = (
    ("pix_in", "pixel in pins", re.compile(r"pix_in_\w+")),
    ("pix_out", "pixel out pins", re.compile(r"pix_out_\w+")),
    ("map", "map stream pins", re.compile(r"map_\w+")),
    ("axi", "AXI4-Lite pins", re.compile(r"s_axi_\w+|axi_clk|axi_rst_n")),
    ("control", "clock, reset and scan pins", re.compile(r"clk|rst_n|scan_\w+")),
)
KEYS.update((name, STYLES[name]) for name, _, _ in INTERFACES)
PIN_MARK = 0.5
PIN_DEPTH = 1.6


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            for match in re.finditer(r"^MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", handle.read(), re.S | re.M):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_def(path, wanted):
    """Die, rows, memories and the wiring of the wanted nets"""
    design = {"die": None, "rows": [], "macros": [], "header": [], "nets": {}}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if section is None and line.startswith(("COMPONENTS", "PINS", "SPECIALNETS")):
                section = "body"
            if section is None:
                design["header"].append(line)
            if line.startswith("DIEAREA"):
                numbers = [int(n) / 1000.0 for n in re.findall(r"-?\d+", line)]
                design["die"] = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("ROW "):
                fields = line.split()
                design["rows"].append((fields[5], int(fields[3]) / 1000.0, int(fields[4]) / 1000.0,
                                       int(fields[7]), int(fields[11]) / 1000.0))
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END NETS"):
                section = "body"
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1].replace("\\", "")
                    net = name if name in wanted else None
                    if net:
                        design["nets"][net] = []
                elif net and (design["nets"][net] or text.startswith("+ ROUTED")):
                    design["nets"][net].append(line)
            else:
                match = re.match(r"\s*- (\S+) (fakeram\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["macros"].append((match.group(1), match.group(2),
                                             int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
    return design


def memory_gates(path):
    """Clock gates of the memories: every clock gate cell but the datapath groups'"""
    gates = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(ICG\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and not match.group(1).startswith("u_clock_gate_g"):
                gates.append((match.group(1), match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
    return gates


def memory_branch(path):
    """Buffers of the memories' clock branch and each memory's own clock buffer"""
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(BUF\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and ("memory_clk" in match.group(1) or re.search(r"_u_macro_clk\d*$", match.group(1))):
                cells.append((match.group(1), match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0))
    return cells


def signal_pins(path):
    """Place of every signal pin, from the PINS section"""
    pins = []
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS"):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement.split())
                statement = ""
                if not re.search(r"\+ USE SIGNAL\b", text):
                    continue
                name = text.split()[1].replace("\\", "")
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", text)
                if not match:
                    raise ValueError(f"signal pin {name} has no place in {path}")
                pins.append((name, int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0))
    if not section:
        raise ValueError(f"no PINS section in {path}")
    return pins


def pin_mark(die, x, y):
    """Edge of the pin and a bar outside the die at its place"""
    sides = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(sides, key=sides.get)
    if not 0 <= sides[edge] <= 0.5:
        return None, None
    half = PIN_MARK / 2
    if edge == "west":
        return edge, db.DBox(die.left - PIN_DEPTH, y - half, die.left, y + half)
    if edge == "east":
        return edge, db.DBox(die.right, y - half, die.right + PIN_DEPTH, y + half)
    if edge == "south":
        return edge, db.DBox(x - half, die.bottom - PIN_DEPTH, x + half, die.bottom)
    return edge, db.DBox(x - half, die.top, x + half, die.top + PIN_DEPTH)


def routed_region(design, nets, options, scratch):
    """Wires and vias of the given nets, read back through the DEF reader"""
    path = os.path.join(scratch, "nets.def")
    with open(path, "w") as handle:
        handle.writelines(design["header"])
        handle.write(f"NETS {len(nets)} ;\n")
        for name in nets:
            handle.write(f"- {name}\n")
            handle.writelines(design["nets"][name])
        handle.write("END NETS\nEND DESIGN\n")
    wires = db.Layout()
    wires.read(path, options)
    region = db.Region()
    for index in wires.layer_indexes():
        if re.fullmatch(r"[MV]\d", wires.get_info(index).name):
            region.insert(wires.top_cell().begin_shapes_rec(index))
    return region, wires.dbu


def label(cell, layer, dbu, text, box, height, centred=True):
    """Text in a box, centred and turned upright when the box is tall"""
    shapes = db.Region()
    for number, line in enumerate(text.split("\n")):
        shapes += TEXT.text(line, dbu, height / TEXT.dheight()).moved(0, -round(number * 1.5 * height / dbu))
    if centred and box.height() > 2 * box.width():
        shapes.transform(db.ICplxTrans(1, 90, False, 0, 0))
    bounds = shapes.bbox()
    if centred:
        dx = round(box.center().x / dbu) - bounds.center().x
        dy = round(box.center().y / dbu) - bounds.center().y
    else:
        dx = round(box.left / dbu) - bounds.left
        dy = round(box.bottom / dbu) - bounds.bottom
    cell.shapes(layer).insert(shapes.moved(dx, dy))
    return bounds.width() * dbu


def legend(cell, keys, backdrop, dbu, window, entries, title):
    """Swatches and names in a strip below the window, wrapped to its width"""
    cell.clear()
    size = min(window.width() / 75, window.height() / 30)
    x = window.left + size
    y = window.bottom - 2.2 * size
    if title:
        x += label(cell, keys["text"], dbu, title, db.DBox(x, y, x, y), size, False) + 2.5 * size
    start = x
    for name, text in entries:
        width = 2.1 * size + len(text) * 0.75 * size
        if x + width > window.right:
            x = start
            y -= 2 * size
        cell.shapes(keys[name]).insert(db.DBox(x, y - 0.1 * size, x + 1.6 * size, y + 1.1 * size))
        x += 2.1 * size
        x += label(cell, keys["text"], dbu, text, db.DBox(x, y, x, y), size, False) + 2 * size
    strip = db.DBox(window.left, y - 1.2 * size, window.right, window.bottom)
    cell.shapes(backdrop).insert(strip)
    return strip + window


def layer_node(view, index, info, style, transparent=False):
    fill, frame, width = style
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = fill if fill is not None else 0
    node.frame_color = frame if frame is not None else fill
    node.dither_pattern = 0 if fill is not None else 1
    node.width = width
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)


def save(view, path, box, width):
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(path, width, height, 0, 2, 800 / width, box, False)
    print(f"layout picture: wrote {path} ({width}x{height}, {os.path.getsize(path) // 1024} kB)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the spare stage")
    parser.add_argument("--patch", help="gate-level patch of a metal change, whose spares and nets are marked")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    parser.add_argument("--memory-gates", action="store_true", help="mark the memories' clock gates and clock branch")
    parser.add_argument("--pins", action="store_true", help="mark the signal pins, coloured by interface")
    parser.add_argument("--close-up", help="second picture of the region of the used spares")
    parser.add_argument("--close-up-width", type=int, default=1200)
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        print("layout picture: PLATFORM_DIR is not set")
        return 1
    if args.close_up and not args.patch:
        print("layout picture: --close-up needs --patch")
        return 1

    # Read the patch: its cells, the nets on spare outputs, which were open
    # and so are new, and the old nets that it joins pins to
    used = set()
    added = set()
    changed = set()
    if args.patch:
        with open(args.patch) as handle:
            for row in csv.DictReader(line for line in handle if not line.startswith("#")):
                used.add(row["instance"])
                (added if row["leaves"] == "open" else changed).add(row["net"])
        changed -= added
        print(f"layout picture: patch uses {len(used)} cells, adds {len(added)} nets and changes {len(changed)}")

    # Read the floorplan and the patched wiring from the DEF
    design = read_def(args.def_path, added | changed)
    if design["die"] is None or not design["rows"] or not design["macros"]:
        print(f"layout picture: no DIEAREA, ROW or memory in {args.def_path}")
        return 1
    unrouted = sorted((added | changed) - {name for name, lines in design["nets"].items() if lines})
    if unrouted:
        print(f"layout picture: {len(unrouted)} patch nets not routed in {args.def_path}: {', '.join(unrouted[:5])}")
        return 1
    die = design["die"]

    # Load the GDS and put the marks on layers of their own
    view = lay.LayoutView()
    index = view.load_layout(args.gds, 0)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    layers = {name: layout.layer(1000 + number, 0) for number, name in enumerate(STYLES)}
    keys = {name: layout.layer(1100 + number, 0) for number, name in enumerate(KEYS)}
    keys["text"] = layers["text"] = layout.layer(1200, 0)
    dbu = layout.dbu
    for orient, x, y, count, step in design["rows"]:
        box = db.DBox(x, y, x + count * step, y + SITE_HEIGHT)
        top.shapes(layers["row_n" if orient == "N" else "row_fs"]).insert(box)
    top.shapes(layers["die"]).insert(die)

    # Outline and name the memories
    memories = lef_sizes(f"{platform}/lef/{master}.lef" for master in sorted({m[1] for m in design["macros"]}))
    for name, master, x, y in design["macros"]:
        width, height = memories[master]
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(layers["macro"]).insert(box)
        parts = [part[2:] for part in name.split(".") if part not in ("u_macro", "u_table")]
        if len(parts) > 1 and parts[1].startswith(parts[0]):
            parts = parts[1:]
        short = ".".join(parts)
        kind = master.split("_")[-1]
        if box.height() > 2 * box.width():
            text = f"{short} {kind}"
            height = min(2.0, box.width() / 4, box.height() / len(text))
        else:
            # Give a small memory its name alone where a second line with the
            # kind would be too small to read
            text = f"{short}\n{kind}" if box.width() / max(len(short), len(kind)) > 1.4 else short
            height = min(2.0, box.width() / max(len(line) for line in text.split("\n")))
        label(top, layers["text"], dbu, text, box, height)

    # Mark the spares, the used ones ringed
    sizes = lef_sizes(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL"))
    count = 0
    found = set()
    with open(args.spares) as handle:
        for row in csv.DictReader(handle):
            width, height = sizes[row["master"]]
            x, y = float(row["x"]), float(row["y"])
            box = db.DBox(x, y, x + width, y + height)
            if row["instance"] in used:
                top.shapes(layers["used"]).insert(box.enlarged(0.2, 0.2))
                top.shapes(layers["used_ring"]).insert(box.enlarged(1.2, 1.2))
                found.add(row["instance"])
            else:
                top.shapes(layers["spare"]).insert(box.enlarged(0.2, 0.2))
            count += 1
    if count == 0:
        print(f"layout picture: no spare in {args.spares}")
        return 1
    missing = sorted(name for name in used - found if name.startswith("spare_"))
    if missing:
        print(f"layout picture: patch cells not in {args.spares}: {', '.join(missing)}")
        return 1
    print(f"layout picture: {count} spare cells marked" + (f", {len(found)} used by the patch" if args.patch else ""))

    # Mark the memories' clock gates, ringed
    if args.memory_gates:
        gates = memory_gates(args.def_path)
        if len(gates) != len(design["macros"]):
            print(f"layout picture: {len(gates)} memory clock gates in {args.def_path} for {len(design['macros'])} memories")
            return 1
        for name, master, x, y in gates:
            width, height = sizes[master]
            box = db.DBox(x, y, x + width, y + height)
            top.shapes(layers["gate"]).insert(box.enlarged(0.3, 0.3))
            top.shapes(layers["gate_ring"]).insert(box.enlarged(1.6, 1.6))
        print(f"layout picture: {len(gates)} memory clock gates marked")
        branch = memory_branch(args.def_path)
        if not branch:
            print(f"layout picture: no buffer of the memory clock branch in {args.def_path}")
            return 1
        for name, master, x, y in branch:
            width, height = sizes[master]
            box = db.DBox(x, y, x + width, y + height)
            top.shapes(layers["branch"]).insert(box.enlarged(0.3, 0.3))
            top.shapes(layers["branch_ring"]).insert(box.enlarged(1.6, 1.6))
        print(f"layout picture: {len(branch)} buffers of the memory clock branch marked")

    # Mark the signal pins by interface. The bars stand outside the die edge
    # because the memories reach the north edge, where a bar inside would
    # cover their outline.
    if args.pins:
        try:
            pins = signal_pins(args.def_path)
        except ValueError as error:
            print(f"layout picture: {error}")
            return 1
        if not pins:
            print(f"layout picture: no signal pin in {args.def_path}")
            return 1
        marked = {name: [] for name, _, _ in INTERFACES}
        unknown = []
        for name, x, y in pins:
            base = re.sub(r"\[\d+\]$", "", name)
            interface = next((key for key, _, pattern in INTERFACES if pattern.fullmatch(base)), None)
            if interface is None:
                unknown.append(name)
                continue
            edge, box = pin_mark(die, x, y)
            if box is None:
                print(f"layout picture: signal pin {name} at ({x:.3f}, {y:.3f}) is not on the die edge")
                return 1
            top.shapes(layers[interface]).insert(box)
            marked[interface].append(edge)
        if unknown:
            print(f"layout picture: {len(unknown)} of {len(pins)} signal pins in {args.def_path} match no interface: "
                  f"{', '.join(unknown[:5])}")
            return 1
        for key, text, _ in INTERFACES:
            if not marked[key]:
                print(f"layout picture: no {text} in {args.def_path}")
                return 1
            edges = ", ".join(sorted(set(marked[key])))
            print(f"layout picture: {len(marked[key])} {text} marked ({edges})")

    # Draw the patched nets from their routed wiring
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    config.read_lef_with_def = False
    options.lefdef_config = config
    with tempfile.TemporaryDirectory() as scratch:
        for name, nets in (("added", added), ("changed", changed)):
            if nets:
                region, wire_dbu = routed_region(design, sorted(nets), options, scratch)
                top.shapes(layers[name]).insert(region, db.ICplxTrans(wire_dbu / dbu))

    # Stack the layers: rows, dimmed signal wires, memories, the marks, then
    # the legend
    view.clear_layers()
    for name, style in STYLES.items():
        if name == "routing":
            for number in SIGNAL_LAYERS:
                layer_node(view, index, db.LayerInfo(number, 0), style, True)
        else:
            layer_node(view, index, layout.get_info(layers[name]), style)
    for name, style in KEYS.items():
        layer_node(view, index, layout.get_info(keys[name]), style)
    layer_node(view, index, layout.get_info(layers["text"]), (0xe4eaf0, None, 0))
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.max_hier()

    # Write the whole block with its legend, then the close-up
    entries = [("rows", "cell rows"), ("macro", "memories"), ("spare", "spare cells")]
    if args.memory_gates:
        entries += [("gate", "memory clock gates"), ("branch", "memory clock branch")]
    if args.pins:
        entries += [(key, text) for key, text, _ in INTERFACES]
    if args.patch:
        entries += [("used", "used spares"), ("added", "added nets"), ("changed", "changed nets")]
    key = layout.create_cell("legend")
    top.insert(db.CellInstArray(key.cell_index(), db.Trans()))
    margin = 1 + (PIN_DEPTH if args.pins else 0)
    window = die.enlarged(margin, margin)
    save(view, args.png, legend(key, keys, layers["backdrop"], dbu, window, entries, args.title), args.width)
    if args.close_up:
        spots = db.DBox()
        for shape in top.shapes(layers["used_ring"]).each():
            spots += shape.dbox
        window = (spots.enlarged(4, 4) & die).enlarged(1, 1)
        save(view, args.close_up, legend(key, keys, layers["backdrop"], dbu, window, entries, args.title),
             args.close_up_width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
