#!/usr/bin/env python3
"""DRC windows of a metal change."""

import argparse
import hashlib
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0

# A wire is taken as its centreline grown by this much on every side, which
# is more than the half width of the widest routing layer and any via pad, so
# a shape near a window edge is counted in both windows.
SHAPE_MARGIN_UM = 0.1

# The wires drawn with a window reach a little past it. A drawn window's
# extent must lie within this distance of a grid window.
EXTENT_TOLERANCE_UM = 2.0

# Routing layers and vias from M2 up. Cell layers and M1 are left out
# because a drawn cell may reach well past the window.
ROUTING_LAYERS = {(20, 0), (21, 0), (25, 0), (30, 0), (35, 0), (40, 0), (45, 0), (50, 0), (55, 0),
                  (60, 0), (65, 0), (70, 0), (75, 0), (80, 0), (85, 0), (90, 0)}


class Failure(Exception):
    pass


def progress(text):
    print(text, flush=True)


# DEF reading

def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such DEF")
    units = None
    die = None
    nets = {}
    in_nets = False
    current = None
    text = []

    def finish():
        if current is not None:
            nets[current] = wiring(" ".join(text), path, current)

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise Failure(f"{path}: DIEAREA is not a rectangle: {stripped}")
                    die = numbers
                elif re.match(r"NETS \d+ ;", stripped):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                finish()
                in_nets = False
                break
            if stripped.startswith("- "):
                finish()
                current = stripped.split()[1]
                text = [stripped]
            elif current is not None:
                text.append(stripped)
    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if in_nets or not nets:
        raise Failure(f"{path}: NETS section missing or not closed")
    return units, die, nets


def wiring(statement, path, net):
    # keep the routed part
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOROUTE)\b", statement)
    if not match:
        return {"elements": ()}
    body = statement[match.start() + 1:].rstrip().rstrip(";")
    body = body.split(" + ", 1)[0]
    elements = []
    for piece in re.split(r"\b(?:ROUTED|FIXED|COVER|NOROUTE|NEW)\b", body):
        piece = piece.strip()
        if not piece:
            continue
        elements.append(parse_element(piece, path, net))
    return {"elements": tuple(sorted(elements))}


def parse_element(piece, path, net):
    tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    vias = []
    rects = []
    index = 1
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise Failure(f"{path}: net {net}: unreadable point in '{piece}'")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            previous = (x, y)
            points.append((x, y))
            index = close + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or previous is None:
                raise Failure(f"{path}: net {net}: unreadable RECT in '{piece}'")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            rects.append((previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
            index += 7
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "VIRTUAL"):
            if token == "VIRTUAL":
                raise Failure(f"{path}: net {net}: VIRTUAL points are not handled")
            index += 1 if token == "TAPER" else 2
        elif re.match(r"^[A-Za-z_][\w\[\]\.\-]*$", token):
            if previous is None:
                raise Failure(f"{path}: net {net}: via {token} without a point")
            vias.append((token, previous))
            index += 1
        else:
            raise Failure(f"{path}: net {net}: unexpected '{token}' in '{piece}'")
    return (layer, tuple(points), tuple(vias), tuple(rects))


def changed_nets(base_nets, eco_nets):
    added = sorted(set(eco_nets) - set(base_nets))
    removed = sorted(set(base_nets) - set(eco_nets))
    rewired = sorted(name for name in set(eco_nets) & set(base_nets)
                     if eco_nets[name]["elements"] != base_nets[name]["elements"])
    return added, rewired, removed


# window grid

class Grid:
    def __init__(self, die, units):
        x1, y1, x2, y2 = (value / units for value in die)
        self.x0, self.y0 = x1, y1
        self.width, self.height = x2 - x1, y2 - y1
        self.columns = math.ceil(self.width / WINDOW_UM - 1e-9)
        self.rows = math.ceil(self.height / WINDOW_UM - 1e-9)
        self.pitch_x = self.width / self.columns
        self.pitch_y = self.height / self.rows

    def count(self):
        return self.columns * self.rows

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.pitch_x, self.y0 + row * self.pitch_y,
                self.x0 + (column + 1) * self.pitch_x, self.y0 + (row + 1) * self.pitch_y)

    def touched(self, box):
        left, bottom, right, top = box
        first_column = max(0, math.floor((left - self.x0) / self.pitch_x))
        last_column = min(self.columns - 1, math.floor((right - self.x0) / self.pitch_x))
        first_row = max(0, math.floor((bottom - self.y0) / self.pitch_y))
        last_row = min(self.rows - 1, math.floor((top - self.y0) / self.pitch_y))
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}

    def locate(self, extent):
        # A window's extent must hold the grid window's centre and stay within
        # the tolerance of its edges
        matches = []
        for column in range(self.columns):
            for row in range(self.rows):
                left, bottom, right, top = self.box((column, row))
                centre = ((left + right) / 2, (bottom + top) / 2)
                inside = (extent[0] <= centre[0] <= extent[2] and extent[1] <= centre[1] <= extent[3])
                near = (abs(extent[0] - left) <= EXTENT_TOLERANCE_UM and abs(extent[1] - bottom) <= EXTENT_TOLERANCE_UM
                        and abs(extent[2] - right) <= EXTENT_TOLERANCE_UM and abs(extent[3] - top) <= EXTENT_TOLERANCE_UM)
                if inside and near:
                    matches.append((column, row))
        return matches


def name(window):
    return f"c{window[0]:02d}r{window[1]}"


def net_windows(nets, units, grid):
    windows = {}
    margin = SHAPE_MARGIN_UM
    for net, data in nets.items():
        found = set()
        for _, points, vias, rects in data["elements"]:
            for start, end in zip(points, points[1:]):
                found |= grid.touched((min(start[0], end[0]) / units - margin, min(start[1], end[1]) / units - margin,
                                       max(start[0], end[0]) / units + margin, max(start[1], end[1]) / units + margin))
            for point in list(points) + [via[1] for via in vias]:
                found |= grid.touched((point[0] / units - margin, point[1] / units - margin,
                                       point[0] / units + margin, point[1] / units + margin))
            for rect in rects:
                found |= grid.touched((rect[0] / units - margin, rect[1] / units - margin,
                                       rect[2] / units + margin, rect[3] / units + margin))
        windows[net] = found
    return windows


# drawn windows of a run

def drawn_windows(folder, grid):
    try:
        import klayout.db as db
    except ImportError:
        raise Failure("no klayout module in this Python; run the script with $PYTHON_EXE")

    drc = os.path.join(folder, "drc")
    if not os.path.isdir(drc):
        raise Failure(f"{folder}: no drc folder")
    numbers = sorted(int(match.group(1)) for match in
                     (re.fullmatch(r"window(\d+)\.gds", entry) for entry in os.listdir(drc)) if match)
    if not numbers:
        raise Failure(f"{drc}: no window GDS")
    if numbers != list(range(len(numbers))):
        raise Failure(f"{drc}: window GDS numbers are not 0 to {len(numbers) - 1}: {numbers}")
    drawn = {}
    worst = 0.0
    for number in numbers:
        path = os.path.join(drc, f"window{number}.gds")
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise Failure(f"{path}: unreadable: {error}")
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{path}: {len(tops)} top cells")
        # Every drawn wire touches the window, but long ones run across the
        # die, so the window is bounded by the lowest right edge and the
        # highest left edge of its wires rather than by their bounding box.
        extent = [math.inf, math.inf, -math.inf, -math.inf]
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in ROUTING_LAYERS:
                continue
            for shape in tops[0].shapes(index).each():
                box = shape.dbbox()
                extent[0] = min(extent[0], box.right)
                extent[1] = min(extent[1], box.top)
                extent[2] = max(extent[2], box.left)
                extent[3] = max(extent[3], box.bottom)
        if extent[0] == math.inf:
            raise Failure(f"{path}: no wires to place the window by")
        matches = grid.locate(extent)
        if len(matches) != 1:
            raise Failure(f"{path}: extent ({extent[0]:.3f} {extent[1]:.3f} {extent[2]:.3f} {extent[3]:.3f}) "
                          f"matches {len(matches)} windows of the {grid.columns} x {grid.rows} grid")
        if matches[0] in drawn.values():
            raise Failure(f"{path}: window {name(matches[0])} drawn twice")
        drawn[number] = matches[0]
        worst = max(worst, max(abs(edge - grid_edge) for edge, grid_edge in zip(extent, grid.box(matches[0]))))
    progress(f"{folder}: {len(numbers)} window GDS, extents within {worst:.3f} um of their grid windows")
    return drawn


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verdict(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Failure(f"{folder}: no report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["drc"]
        status = check["status"]
        violations = check["figures"]["drc_violations"]["value"]
        notes = check["notes"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no drc status or drc_violations ({error!r})")
    sampled = [match.groups() for match in (re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes) if match]
    if len(sampled) != 1:
        raise Failure(f"{path}: no note of how many windows the deck ran on")
    return status, violations, tuple(int(value) for value in sampled[0]), report.get("inputs", {})


# main

def main():
    parser = argparse.ArgumentParser(description="Windows of changed nets and the DRC runs that drew them")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--eco", required=True, help="DEF after the change")
    parser.add_argument("--gds", help="GDS that the runs must have judged, as named in their reports")
    parser.add_argument("--nets", help="write the changed nets and their windows to this file")
    parser.add_argument("--draws-only", action="store_true", help="read only the window GDS of each run, no report")
    parser.add_argument("runs", nargs="*", help="sign-off run folders")
    arguments = parser.parse_args()

    try:
        progress(f"reading {arguments.base}")
        base_units, base_die, base_nets = read_def(arguments.base)
        progress(f"reading {arguments.eco}")
        units, die, eco_nets = read_def(arguments.eco)
        if (base_units, base_die) != (units, die):
            raise Failure("the two DEFs differ in units or die area")
        grid = Grid(die, units)
        progress(f"die {grid.width:.3f} x {grid.height:.3f} um: {grid.columns} x {grid.rows} = {grid.count()} windows "
                 f"of {grid.pitch_x:.4f} x {grid.pitch_y:.4f} um")

        # changed nets
        added, rewired, removed = changed_nets(base_nets, eco_nets)
        progress(f"{len(base_nets)} nets before, {len(eco_nets)} after: {len(added)} added, "
                 f"{len(rewired)} with other wiring, {len(removed)} removed")
        changed = {net: eco_nets[net] for net in added + rewired}
        windows_of = net_windows(changed, units, grid)
        earlier_windows = net_windows({net: base_nets[net] for net in rewired + removed}, units, grid)
        unrouted = sorted(net for net in changed if not windows_of[net])
        if unrouted:
            progress(f"changed nets with no routing: {' '.join(unrouted)}")
        targets = set().union(*windows_of.values()) if windows_of else set()
        freed = set().union(*earlier_windows.values()) - targets if earlier_windows else set()
        progress(f"windows holding a changed net: {len(targets)}")
        progress("  " + " ".join(name(window) for window in sorted(targets)))
        progress("windows that lost wiring of a changed or removed net and hold none now: "
                 + (" ".join(name(window) for window in sorted(freed)) or "none"))
        if arguments.nets:
            with open(arguments.nets, "w") as handle:
                handle.write("net,change,windows\n")
                for net in sorted(changed):
                    kind = "added" if net in added else "rewired"
                    handle.write(f"{net},{kind},{' '.join(name(window) for window in sorted(windows_of[net]))}\n")
                for net in removed:
                    handle.write(f"{net},removed,{' '.join(name(window) for window in sorted(earlier_windows[net]))}\n")
            progress(f"wrote {arguments.nets}")

        # runs
        layouts = {}
        if not arguments.draws_only:
            layouts = {path: digest(path) for path in [arguments.eco] + ([arguments.gds] if arguments.gds else [])}
        covered = set()
        failed = []
        for folder in arguments.runs:
            if not os.path.isdir(folder):
                raise Failure(f"{folder}: no such run folder")
            drawn = drawn_windows(folder, grid)
            hits = sorted(set(drawn.values()) & targets)
            covered |= set(hits)
            if arguments.draws_only:
                result = "draw only, no verdict"
            else:
                status, violations, sampled, inputs = verdict(folder)
                for path, expected in layouts.items():
                    if inputs.get(path) != expected:
                        raise Failure(f"{folder}: judged {path} as {inputs.get(path)}, not {expected}")
                if sampled != (len(drawn), grid.count()):
                    raise Failure(f"{folder}: the report has {sampled[0]} of {sampled[1]} windows, "
                                  f"the drc folder {len(drawn)} of {grid.count()}")
                result = f"drc {status}, drc_violations {violations}"
                if status != "pass" or violations != 0:
                    failed.append(folder)
            progress(f"{folder}: {len(drawn)} windows, {result}")
            progress("  drawn: " + " ".join(name(window) for window in sorted(drawn.values())))
            progress("  changed-net windows drawn: " + (" ".join(name(window) for window in hits) or "none"))
        if arguments.runs:
            left = sorted(targets - covered)
            progress(f"changed-net windows drawn by these runs: {len(covered)} of {len(targets)}")
            progress("not drawn: " + (" ".join(name(window) for window in left) or "none"))
        if failed:
            progress(f"drc did not pass in {' '.join(failed)}")
            return 1
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
