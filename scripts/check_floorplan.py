#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed margay_pqe DEF."""

import argparse
import csv
import glob
import os
import re
import subprocess
import sys

# Kit location, from the Makefile
PLATFORM = os.environ.get("PLATFORM_DIR", "")
if not PLATFORM:
    sys.exit("floorplan check: PLATFORM_DIR is not set. Run through make or point it at the ASAP7 platform folder.")

ORIENT_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = [
    (r"pix_in_", "west"),
    (r"pix_out_", "east"),
    (r"map_", "north"),
    (r"s_axi_", "north"),
    (r"axi_clk$", "north"),
    (r"axi_rst_n$", "north"),
    (r"clk$", "south"),
    (r"rst_n$", "south"),
    (r"scan_", "south"),
]
SIGNAL_LAYERS = {f"M{i}" for i in range(1, 8)}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SPARE_CELL = re.compile(r"^spare_g\d+_")
SPARE_FLOP = re.compile(r"^spare_g\d+_flop_\d+$")
PATCH_COLUMNS = ["function", "instance", "pin", "net", "leaves"]

# The specification's outline is 2:1 with the long axis east-west. Release
# 4.0's is the largest such outline on whole rows and sites under the
# 11,910 um2 goal: 285 rows of 2,850 sites.
OUTLINE_RATIO = 2.0
OUTLINE_UM = (153.900, 76.950)

# The chosen floorplan's trial (run 048) starts at 64.9% and places at
# 66.6%, with no global route overflow. The bounds leave 0.6 points for a
# netlist that gains a few dozen cells.
START_LIMIT = 0.655
PLACED_LIMIT = 0.672

# The chosen floorplan's routed layout (run 049) fills 69.7% with its spares
# and routes with no violation; the bound leaves it the same 0.6 points
ROUTABLE_LIMIT = 0.703

# The three pixel-in controls follow the data bus north along the west edge
PIXEL_CONTROLS = ["pix_in_valid", "pix_in_eol", "pix_in_sof"]
PIXEL_CONTROL_REACH = 2.0


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        if not ok:
            self.items.append(text)
            print(f"FAIL {text}")
        return ok


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set (\w+) (.+)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_fill_cells(path):
    """Fill masters as the flow builds them, by sourcing its settings."""
    script = f"source {{{path}}}\nputs $fill_cells\n"

    # The settings need FLOW_DIR set, though they write nothing there
    environment = dict(os.environ, FLOW_DIR=os.environ.get("FLOW_DIR", "build/flow"))
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ValueError(f"cannot source {path} for fill_cells: {error}")
    if result.returncode != 0:
        raise ValueError(f"sourcing {path} for fill_cells failed: {result.stderr.strip()}")
    masters = result.stdout.split()
    if not masters:
        raise ValueError(f"{path} sets no fill_cells")
    return set(masters)


def read_patch(path):
    """Spare flops that a metal-only patch list puts to use."""
    flops = set()
    header = None
    with open(path, newline="") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            try:
                row = [field.strip() for field in next(csv.reader([line]))]
            except csv.Error as error:
                raise ValueError(f"{path}:{number}: {error}")
            if header is None:
                header = row
                if header != PATCH_COLUMNS:
                    raise ValueError(f"{path}:{number}: header is {','.join(row)}, not {','.join(PATCH_COLUMNS)}")
                continue
            if len(row) != len(PATCH_COLUMNS):
                raise ValueError(f"{path}:{number}: {len(row)} fields, not {len(PATCH_COLUMNS)}")
            name = unescape(row[1])
            if SPARE_FLOP.match(name):
                flops.add(name)
    if header is None:
        raise ValueError(f"{path} holds no header")
    return flops


def read_lefs(paths):
    """Size and pin directions of every master."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def statements(lines):
    """Split a DEF section into statements that start with '-'."""
    current = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and current:
            yield current
            current = []
        current.extend(words)
    if current:
        yield current


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    sections = {}
    section = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers
            elif stripped.startswith("ROW ") and not section:
                words = stripped.split()
                design["rows"].append({"x": int(words[3]), "y": int(words[4]), "columns": int(words[7]),
                                       "lines": int(words[9]), "step": int(words[11])})
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(stripped.split()[3])
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
                section = stripped.split()[0]
                sections[section] = []
            elif section and stripped == f"END {section}":
                section = None
            elif section:
                sections[section].append(stripped)
    if "die" not in design or "units" not in design:
        raise ValueError(f"{path}: no DIEAREA or UNITS")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path}: no {name} section")
    scale = design["units"]

    for words in statements(sections["COMPONENTS"]):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5], status)
        design["components"][name] = {"master": master, "place": place}

    for words in statements(sections["PINS"]):
        name = words[1]
        pin = {"layers": [], "place": None, "special": "SPECIAL" in words}
        for at, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[at + 1])
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        design["pins"][name] = pin

    for words in statements(sections["NETS"]):
        name = words[1]
        terms = []
        layers = set()
        at = 2
        while at < len(words) and words[at] == "(":
            terms.append((words[at + 1], words[at + 2]))
            at += 4
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW") and position + 1 < len(words):
                layers.add(words[position + 1])
        design["nets"][name] = {"terms": terms, "layers": layers}
    return design


def unescape(name):
    return name.replace("\\", "")


def check_outline(design, settings, failures):
    scale = design["units"]
    die = design["die"]
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    print(f"settings outline {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    failures.check((width, height) == OUTLINE_UM,
                   f"die_width x die_height {width:.3f} x {height:.3f} um is not {OUTLINE_UM[0]:.3f} x {OUTLINE_UM[1]:.3f} um")
    failures.check(abs(width - OUTLINE_RATIO * height) < 1e-6,
                   f"die_width x die_height {width:.3f} x {height:.3f} um is not {OUTLINE_RATIO:.0f}:1 east-west")

    # Compare in database units, since the outline must match exactly
    if not failures.check(len(die) == 4, f"DIEAREA has {len(die) // 2} points, not a rectangle"):
        return None
    x0, y0, x1, y1 = die
    print(f"die ({x0 / scale:.3f}, {y0 / scale:.3f}) to ({x1 / scale:.3f}, {y1 / scale:.3f}) um")
    failures.check([x0, y0, x1, y1] == [0, 0, round(width * scale), round(height * scale)],
                   f"outline {(x1 - x0) / scale:.3f} x {(y1 - y0) / scale:.3f} um"
                   f" at ({x0 / scale:.3f}, {y0 / scale:.3f})"
                   f" differs from die_width x die_height {width:.3f} x {height:.3f} um at the origin")

    # Check that the rows fill the die, which makes the core the die
    rows = design["rows"]
    if not failures.check(bool(rows), "the DEF has no rows"):
        return None
    row_height = round(float(settings["row_height"]) * scale)
    core = [min(row["x"] for row in rows), min(row["y"] for row in rows),
            max(row["x"] + row["columns"] * row["step"] for row in rows),
            max(row["y"] + row["lines"] * row_height for row in rows)]
    print(f"{len(rows)} rows over ({core[0] / scale:.3f}, {core[1] / scale:.3f})"
          f" to ({core[2] / scale:.3f}, {core[3] / scale:.3f}) um")
    failures.check(core == [x0, y0, x1, y1], "the rows do not fill the die, so the core is not the die")
    return (x1 - x0) / scale, (y1 - y0) / scale


def measure_area(data, settings, masters, label, failures, fill=None):
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for name, comp in data["components"].items():
        size = masters.get(comp["master"])
        if not failures.check(size is not None, f"{label}: no LEF for {comp['master']}"):
            continue
        if comp["master"] in settings["macro_masters"].split():
            kind = "macros"
        elif comp["master"] == settings["tap_master"]:
            kind = "taps"
        elif fill is not None and comp["master"] in fill:
            kind = "fill"
        elif fill is not None and SPARE_CELL.match(unescape(name)):
            kind = "spares"
        else:
            kind = "cells"
        area = size["size"][0] * size["size"][1]
        areas[kind] = areas.get(kind, 0.0) + area
        if kind in ("fill", "spares"):
            areas[f"{kind} count"] = areas.get(f"{kind} count", 0) + 1
            by_master = areas.setdefault(f"{kind} masters", {})
            by_master[comp["master"]] = by_master.get(comp["master"], 0) + 1
    return areas


def check_routed_utilization(design, settings, masters, width, height, fill, failures):
    """Utilization of a routed DEF, without its fill and with and without its spares."""
    routed = sum(bool(net["layers"]) for net in design["nets"].values())
    failures.check(routed > 0, "--routed is given, but the DEF has no routed signal net")
    areas = measure_area(design, settings, masters, "routed", failures, fill)
    fill_count = areas.get("fill count", 0)
    if fill_count:
        counts = ", ".join(f"{master} {count}" for master, count in sorted(areas["fill masters"].items()))
        print(f"left out {fill_count} fill cells of {len(areas['fill masters'])} masters"
              f" ({areas['fill']:.1f} um2): {counts}")
    else:
        print("left out no fill cells: the DEF has none of the flow's fill_cells")
    spares = areas.get("spares", 0.0)
    used = areas["cells"] + areas["taps"] + areas["macros"]
    with_spares = (used + spares) / (width * height)
    without_spares = used / (width * height)
    print(f"routed utilization {100 * with_spares:.1f}% with spares, {100 * without_spares:.1f}% without"
          f" (cells {areas['cells']:.1f}, spares {spares:.1f} in {areas.get('spares count', 0)} cells,"
          f" taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2), at most {100 * ROUTABLE_LIMIT:.1f}%")

    # Judge the figure with spares against the final layout's bound. The
    # placed bound leaves room for the clock tree and repair buffers, which a
    # routed layout already holds, and spares fill base layers like any cell.
    failures.check(with_spares <= ROUTABLE_LIMIT + 1e-9,
                   f"routed utilization {100 * with_spares:.1f}% with spares is over {100 * ROUTABLE_LIMIT:.1f}%")


def check_utilization(design, start, settings, masters, width, height, failures, fill=None):
    target = float(settings["target_utilization"])
    for label, data, limit in (("start", start, START_LIMIT), ("placed", design, PLACED_LIMIT)):
        if label == "placed" and fill is not None:
            check_routed_utilization(design, settings, masters, width, height, fill, failures)
            continue
        areas = measure_area(data, settings, masters, label, failures)
        utilization = sum(areas.values()) / (width * height)
        print(f"{label} utilization {100 * utilization:.1f}% (cells {areas['cells']:.1f}, taps {areas['taps']:.1f},"
              f" macros {areas['macros']:.1f} um2), at most {100 * limit:.1f}%")
        if label == "start":
            print(f"start utilization against the {100 * target:.0f}% target: {100 * (utilization - target):+.1f} points"
                  + (", missed by the smaller outline" if utilization > target else ", met"))
        failures.check(utilization <= limit + 1e-9,
                       f"{label} utilization {100 * utilization:.1f}% is over {100 * limit:.1f}%")


def check_macros(design, settings, masters, width, height, failures):
    halo = float(settings["macro_halo"])
    channel = float(settings["channel_rows"]) + 2 * halo
    map_channel = float(settings["map_channel_rows"]) + 2 * halo
    map_master = settings["macro_masters"].split()[0]
    macros = []
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if not master or comp["master"] not in settings["macro_masters"].split():
            continue
        if not failures.check(comp["place"] is not None, f"macro {unescape(name)} is not placed"):
            continue
        x, y, orient, status = comp["place"]
        w, h = master["size"]
        macros.append((unescape(name), x, y, x + w, y + h, comp["master"]))
        failures.check(ORIENT_NAMES.get(orient) in ("R0", "MY"),
                       f"macro {unescape(name)} is in {ORIENT_NAMES.get(orient, orient)}, not R0 or MY")
        failures.check(status == "FIXED", f"macro {unescape(name)} is {status}, not fixed")
        failures.check(x >= -1e-6 and x + w <= width + 1e-6 and y >= -1e-6 and y + h <= height + 1e-6,
                       f"macro {unescape(name)} leaves the core")
        edge_channel = channel - halo
        for gap, edge in ((x, "west"), (width - x - w, "east")):
            failures.check(gap < 0.05 or gap >= edge_channel - 0.01,
                           f"macro {unescape(name)} leaves {gap:.2f} um to the {edge} edge, under {edge_channel:.0f} um")
    print(f"{len(macros)} macros")
    failures.check(len(macros) == 9, f"{len(macros)} macros placed, not 9")
    failures.check(all(m[5] == map_master for m in macros if "u_map" in m[0]),
                   f"the map banks are not {map_master}, the first of macro_masters")

    # Flush with the north or south edge, or stacked on one that is
    stack = float(settings["macro_stack_gap"]) + 0.05
    anchored = {m[0] for m in macros if abs(m[2]) < 0.05 or abs(m[4] - height) < 0.05}
    for _ in macros:
        for a in macros:
            for b in macros:
                if b[0] in anchored and a[1] < b[3] and b[1] < a[3] and \
                   (abs(a[4] - b[2]) < stack or abs(b[4] - a[2]) < stack):
                    anchored.add(a[0])
    for macro in macros:
        failures.check(macro[0] in anchored, f"macro {macro[0]} is not flush with the north or south edge")

    north = [m for m in macros if m[2] + m[4] > height]
    south = [m for m in macros if m[2] + m[4] <= height]
    for a in north:
        for b in south:
            failures.check(a[3] <= b[1] or b[3] <= a[1], f"{a[0]} and {b[0]} share an x range at both edges")
    for a in macros:
        for b in macros:
            if a[0] >= b[0]:
                continue
            overlap_y = a[2] < b[4] and b[2] < a[4]
            overlap_x = a[1] < b[3] and b[1] < a[3]
            failures.check(not (overlap_x and overlap_y), f"{a[0]} overlaps {b[0]}")
            if overlap_y and not overlap_x:
                gap = max(b[1] - a[3], a[1] - b[3])
                least = map_channel if a[5] == map_master and b[5] == map_master else channel
                failures.check(gap < 0.05 or gap >= least - 0.01,
                               f"{a[0]} and {b[0]} leave a {gap:.2f} um channel, under {least:.2f} um")

    # Keep-outs: no cell inside a macro's halo
    intruders = 0
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if not master or comp["master"] in settings["macro_masters"].split() or comp["place"] is None:
            continue
        x, y = comp["place"][0], comp["place"][1]
        w, h = master["size"]
        for macro in macros:
            if x < macro[3] + halo - 1e-3 and x + w > macro[1] - halo + 1e-3 and \
               y < macro[4] + halo - 1e-3 and y + h > macro[2] - halo + 1e-3:
                intruders += 1
                if intruders <= 5:
                    print(f"  {unescape(name)} lies in the halo of {macro[0]}")
    failures.check(intruders == 0, f"{intruders} cells inside macro halos")
    return macros


def check_pins(design, width, height, macros, halo, failures):
    placed = 0
    west = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        plain = unescape(name)
        if not failures.check(pin["place"] is not None, f"pin {plain} is not placed"):
            continue
        placed += 1
        x, y = pin["place"]
        edges = {"west": abs(x) < 0.5, "east": abs(x - width) < 0.5,
                 "south": abs(y) < 0.5, "north": abs(y - height) < 0.5}
        side = next((side for pattern, side in PIN_SIDES if re.match(pattern, plain)), None)
        if failures.check(side is not None, f"pin {plain} has no side"):
            failures.check(edges[side], f"pin {plain} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
        for layer in pin["layers"]:
            failures.check(layer in SIGNAL_LAYERS, f"pin {plain} is on {layer}")
        if edges["west"]:
            west.append((y, plain))

        # No pin where a memory and its halo meet the pin's edge
        for macro in macros:
            along = {"north": (x, macro[1], macro[3], abs(macro[4] - height) < 0.05),
                     "south": (x, macro[1], macro[3], abs(macro[2]) < 0.05),
                     "west": (y, macro[2], macro[4], abs(macro[1]) < 0.05),
                     "east": (y, macro[2], macro[4], abs(macro[3] - width) < 0.05)}
            for edge, (position, low, high, meets) in along.items():
                if edges[edge] and meets:
                    failures.check(not (low - halo < position < high + halo),
                                   f"pin {plain} at ({x:.2f}, {y:.2f}) stands where {macro[0]} meets the {edge} edge")
    print(f"{placed} signal pins")

    # The pixel-in controls next north of the data bus, in order
    west.sort()
    names = [name for _, name in west]
    data = [index for index, name in enumerate(names) if name.startswith("pix_in_data[")]
    if failures.check(bool(data), "no pix_in_data pin on the west edge"):
        top = max(data)
        following = names[top + 1:top + 1 + len(PIXEL_CONTROLS)]
        failures.check(following == PIXEL_CONTROLS,
                       f"the pins north of pix_in_data are {', '.join(following) or 'none'}, not {', '.join(PIXEL_CONTROLS)}")
        if following == PIXEL_CONTROLS:
            reach = west[top + len(PIXEL_CONTROLS)][0] - west[top][0]
            print(f"pixel-in controls {', '.join(PIXEL_CONTROLS)} within {reach:.3f} um north of pix_in_data")
            failures.check(reach <= PIXEL_CONTROL_REACH,
                           f"the pixel-in controls reach {reach:.2f} um north of pix_in_data, over {PIXEL_CONTROL_REACH:.1f} um")


def check_layers(design, settings, failures):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        failures.check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"{key} {settings[key]} leaves M1 to M7")
    routed = 0
    for name, net in design["nets"].items():
        routed += bool(net["layers"])
        outside = net["layers"] - SIGNAL_LAYERS - {"V1", "V2", "V3", "V4", "V5", "V6"}
        outside = {layer for layer in outside if not layer.startswith("VIA") and "_" not in layer}
        failures.check(not outside, f"net {unescape(name)} is routed on {sorted(outside)}")
    print(f"{routed} routed signal nets")


def check_chains(design, settings, masters, failures, joined=None):
    components = design["components"]
    loads = {}
    driver_of = {}
    net_of = {}
    for name, net in design["nets"].items():
        for comp, pin in net["terms"]:
            net_of[(comp, pin)] = name
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("place") is not None and pin.startswith(("clk", "axi_clk", "scan_in")):
                    driver_of[name] = ("PIN", pin)
                continue
            master = masters.get(components.get(comp, {}).get("master"), {"outputs": set()})
            if pin in master["outputs"]:
                driver_of[name] = (comp, pin)
            else:
                loads.setdefault(name, []).append((comp, pin))
    for name, net in design["nets"].items():
        for comp, pin in net["terms"]:
            if comp == "PIN" and name not in driver_of and pin in design["pins"]:
                driver_of[name] = ("PIN", pin)

    def output_net(comp):
        master = masters[components[comp]["master"]]
        for pin in master["outputs"]:
            if (comp, pin) in net_of:
                return net_of[(comp, pin)]
        return None

    def clock_root(comp):
        net = net_of.get((comp, "CLK"))
        for _ in range(32):
            if net is None or net not in driver_of:
                return None
            source, pin = driver_of[net]
            if source == "PIN":
                return unescape(pin)
            master = components[source]["master"]
            net = net_of.get((source, "CLK")) or net_of.get((source, "A"))
        return None

    def next_links(net, depth=0):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        for comp, pin in loads.get(net, []):
            master = components[comp]["master"]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", comp))
            elif PASS_THROUGH.match(master) and depth < 8:
                following = output_net(comp)
                if following:
                    found.extend(next_links(following, depth + 1))
        for comp, pin in design["nets"][net]["terms"]:
            if comp == "PIN" and unescape(pin).startswith("scan_out"):
                found.append(("port", unescape(pin)))
        return found

    flops = {name for name, comp in components.items() if comp["master"].startswith("SDFH")}

    # Hold unused spare flops out of the chain target, and the patch's in it
    joined = joined or set()
    spares = {name for name in flops if SPARE_FLOP.match(unescape(name))}
    unused = {name for name in spares if unescape(name) not in joined}
    flops -= unused
    if spares or joined:
        print(f"{len(spares)} spare flops, {len(unused)} of them unused and kept out of the chains,"
              f" {len(joined)} named by the patch list")
    for name in sorted(joined):
        comp = components.get(name)
        failures.check(comp is not None, f"spare flop {name} of the patch list is not in the DEF")
        if comp is not None:
            failures.check(comp["master"].startswith("SDFH"),
                           f"spare flop {name} of the patch list is a {comp['master']}, not a scan flop")
    plain = [name for name, comp in components.items() if comp["master"].startswith("DFF")]
    pattern = settings["synchronizer_pattern"].replace("*", ".*")
    for name in plain:
        failures.check(re.fullmatch(pattern, unescape(name)) is not None, f"plain flop {unescape(name)} is not a synchronizer")
    failures.check(len(plain) == int(settings["synchronizer_count"]),
                   f"{len(plain)} plain flops, not {settings['synchronizer_count']} synchronizer stages")

    expected = int(settings["core_chains"]) + int(settings["axi_chains"])
    seen = set()
    lengths = []
    added = {}
    for index in range(expected):
        port = f"scan_in[{index}]"
        net = next((n for n, d in driver_of.items() if d == ("PIN", port) or d == ("PIN", port.replace("[", "\\[").replace("]", "\\]"))), None)
        if not failures.check(net is not None, f"{port} drives nothing"):
            continue
        clock = "clk" if index < int(settings["core_chains"]) else "axi_clk"
        count = 0
        while True:
            links = next_links(net)
            if not failures.check(len(links) == 1, f"chain {index}: a link reaches {len(links)} scan inputs or outputs"):
                break
            kind, target = links[0]
            if kind == "port":
                failures.check(target == f"scan_out[{index}]", f"chain {index} ends on {target}")
                break
            if not failures.check(target not in seen, f"chain {index}: {unescape(target)} is in two chains or a loop"):
                break
            failures.check(target not in unused,
                           f"chain {index}: spare flop {unescape(target)} is in the chain, but no patch list names it")
            seen.add(target)
            if unescape(target) in joined:
                print(f"chain {index}: spare flop {unescape(target)} of the patch list at position {count + 1}")
                added[index] = added.get(index, 0) + 1
            count += 1
            root = clock_root(target)
            failures.check(root == clock, f"chain {index}: {unescape(target)} is clocked from {root}, not {clock}")
            net = net_of.get((target, "QN"))
            if not failures.check(net is not None, f"chain {index}: {unescape(target)} drives nothing"):
                break
        lengths.append(count)
        print(f"chain {index} on {clock}: {count} flops")
    failures.check(not flops - seen, f"{len(flops - seen)} scan flops are in no chain")
    for name in sorted(joined):
        failures.check(name in seen, f"spare flop {name} of the patch list is in no chain")
    if lengths:
        core = lengths[:int(settings["core_chains"])]
        if added:
            before = [length - added.get(index, 0) for index, length in enumerate(core)]
            print(f"core chains without the patch's spare flops: {before}, with them: {core}")
        failures.check(max(core) - min(core) <= 1, f"core chains differ in length: {core}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--routed", action="store_true",
                        help="routed DEF with fill: leave the flow's fill cells out of the utilization")
    parser.add_argument("--patch", help="patch list of a metal-only change, whose spare flops must be in the chains")
    args = parser.parse_args()

    for path in (args.def_path, args.start, args.settings) + ((args.patch,) if args.patch else ()):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            return 1
    settings = read_settings(args.settings)
    needed = ("target_utilization", "die_width", "die_height", "row_height", "tap_master", "macro_halo", "channel_rows", "map_channel_rows",
              "macro_stack_gap", "macro_masters", "signal_layers", "clock_layers", "core_chains", "axi_chains",
              "synchronizer_pattern", "synchronizer_count")
    missing = [key for key in needed if key not in settings]
    if missing:
        print(f"FAIL {args.settings} lacks {', '.join(missing)}")
        return 1

    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    lefs += [f"{PLATFORM}/lef/{name}.lef" for name in settings["macro_masters"].split()]
    masters = read_lefs(lefs)

    # Read the fill masters and the patch's spare flops
    fill = None
    joined = None
    try:
        if args.routed:
            fill = read_fill_cells(args.settings)
            print(f"{args.settings}: {len(fill)} fill masters")
        if args.patch:
            joined = read_patch(args.patch)
            print(f"{args.patch}: spare flops {', '.join(sorted(joined)) or 'none'}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"reading {args.def_path}")
    design = read_def(args.def_path)
    print(f"reading {args.start}")
    start = read_def(args.start)

    failures = Failures()
    print("== outline")
    outline = check_outline(design, settings, failures)
    if outline is None:
        print(f"floorplan check: {len(failures.items)} failed, the rest not run without an outline")
        return 1
    width, height = outline
    print("== utilization")
    check_utilization(design, start, settings, masters, width, height, failures, fill)
    print("== macros and keep-outs")
    macros = check_macros(design, settings, masters, width, height, failures)
    print("== pins")
    check_pins(design, width, height, macros, float(settings["macro_halo"]), failures)
    print("== routing layers")
    check_layers(design, settings, failures)
    print("== scan chains")
    check_chains(design, settings, masters, failures, joined)

    if failures.items:
        print(f"floorplan check: {len(failures.items)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
