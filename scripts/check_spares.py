#!/usr/bin/env python3
"""Spare cells of the final layout against their list"""

import argparse
import bisect
import csv
import math
import os
import re
import sys

# Kit location, with the Makefile's default
PLATFORM = os.environ.get("PLATFORM_DIR") or "/opt/orfs/flow/platforms/asap7"

# Planned group: kind, master and count. The XOR2 is LVT because the kit's
# RVT XOR2 has an arc in its FF view that its SS view lacks.
PLAN = [
    ("inv", "INVx2_ASAP7_75t_R", 2),
    ("buf", "BUFx2_ASAP7_75t_R", 1),
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("and2", "AND2x2_ASAP7_75t_R", 1),
    ("or2", "OR2x2_ASAP7_75t_R", 1),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1),
    ("oai22", "OAI22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_L", 1),
    ("flop", "SDFHx1_ASAP7_75t_R", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
    ("tielo", "TIELOx1_ASAP7_75t_R", 1),
]
PLANNED = {kind: (master, count) for kind, master, count in PLAN}
TIE_PINS = {"tiehi": "H", "tielo": "L"}
LOGIC_KINDS = [kind for kind, _, _ in PLAN if kind not in TIE_PINS]
GATE_KINDS = [kind for kind in LOGIC_KINDS if kind != "flop"]

COLUMNS = ["group", "kind", "instance", "master", "domain", "x", "y", "orient", "tie_hi", "tie_lo", "clock_net"]
PATCH_COLUMNS = ["function", "instance", "pin", "net", "leaves"]
DOMAINS = ("clk", "axi_clk")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")

# Map colours, up to these multiples of the gates' bound
COLOURS = [0x1a3366, 0x2166ac, 0x4393c3, 0x92c5de, 0xfddbc7, 0xf4a582, 0xd6604d, 0xb2182b]
BOUND_STEPS = [0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 2.0]

# Failure lines printed per item, the rest only counted
SHOWN_FAILURES = 20


class ParseError(Exception):
    pass


class Judge:
    def __init__(self):
        self.item = None
        self.failed = {}

    def start(self, item, title):
        self.item = item
        print(f"== {title}")

    def check(self, ok, text):
        if ok:
            return True
        count = self.failed.get(self.item, 0) + 1
        self.failed[self.item] = count
        if count <= SHOWN_FAILURES:
            print(f"FAIL {self.item}: {text}")
        elif count == SHOWN_FAILURES + 1:
            print(f"FAIL {self.item}: more failures, counted but not shown")
        return False

    def passed(self):
        if self.item not in self.failed:
            print(f"{self.item}: pass")


def unescape(name):
    return name.replace("\\", "")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^set (\w+) (.+)$", line.strip())
                if match:
                    settings[match.group(1)] = (match.group(2).strip("{}"), path)
    return settings


def read_lefs(paths):
    """Size, class and signal pins of every master."""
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
                    masters[name] = {"size": None, "block": False, "inputs": [], "outputs": [], "other": []}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    masters[name]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin and words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        group = {"INPUT": "inputs", "OUTPUT": "outputs"}.get(pin["direction"], "other")
                        masters[name][group].append(pin["name"])
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Components with their places, and the pins on each net."""
    design = {"units": None, "die": None, "components": {}, "nets": {}}
    declared = {}
    section = None
    statement = []
    net = None
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", line)]
                elif len(words) == 3 and re.fullmatch(r"[A-Z]+", words[0]) and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS" and header is not None:
                    raise ParseError(f"{path}:{number}: net {net} has no end to its pin list")
                section = None
                continue

            if section == "COMPONENTS":
                statement.extend(words)
                if statement[-1] == ";":
                    add_component(design, statement, f"{path}:{number}")
                    statement = []
            elif section == "NETS":
                if words[0] == "-":
                    if header is not None or len(words) < 2:
                        raise ParseError(f"{path}:{number}: net {net} has no end to its pin list")
                    net = unescape(words[1])
                    if net in design["nets"]:
                        raise ParseError(f"{path}:{number}: net {net} appears twice")
                    header = []
                    words = words[2:]
                if header is not None:
                    for word in words:
                        if word.startswith("+") or word == ";":
                            design["nets"][net] = net_terms(header, f"{path}:{number}")
                            header = None
                            break
                        header.append(word)

    if design["units"] is None or design["die"] is None or len(design["die"]) != 4:
        raise ParseError(f"{path}: no UNITS or no rectangular DIEAREA")
    if statement:
        raise ParseError(f"{path}: COMPONENTS ends inside a statement")
    for section, items in (("COMPONENTS", design["components"]), ("NETS", design["nets"])):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
        if declared[section] != len(items):
            raise ParseError(f"{path}: {section} declares {declared[section]} but holds {len(items)}")
    return design


def add_component(design, words, where):
    if len(words) < 4 or words[0] != "-":
        raise ParseError(f"{where}: cannot parse component {' '.join(words)}")
    name = unescape(words[1])
    component = {"master": words[2], "status": None, "at": None, "orient": None}
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[at + 1] != "(" or words[at + 4] != ")" or words[at + 5] not in ORIENTS:
                    raise ValueError
                component["at"] = (int(words[at + 2]), int(words[at + 3]))
            except (IndexError, ValueError):
                raise ParseError(f"{where}: cannot parse the place of {name}")
            component["status"] = word
            component["orient"] = words[at + 5]
        elif word == "UNPLACED":
            component["status"] = word
    if name in design["components"]:
        raise ParseError(f"{where}: component {name} appears twice")
    design["components"][name] = component


def net_terms(words, where):
    terms = []
    at = 0
    while at < len(words):
        if words[at] != "(" or at + 3 >= len(words):
            raise ParseError(f"{where}: cannot parse net pins {' '.join(words)}")
        close = words.index(")", at) if ")" in words[at:] else -1
        if close < at + 3 or (close > at + 3 and words[at + 3:close] != ["+", "SYNTHESIZED"]):
            raise ParseError(f"{where}: cannot parse net pins {' '.join(words)}")
        terms.append((unescape(words[at + 1]), unescape(words[at + 2])))
        at = close + 1
    return terms


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|\d+|\S")


def read_verilog(path):
    """Instances with their pin nets, the ports and the pins on each net."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)

    netlist = {"instances": {}, "ports": {}, "nets": {}}
    modules = 0
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement[:1] == ["endmodule"]:
            statement = statement[1:]
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise ParseError(f"{path}: holds more than one module, and the check reads a flat netlist")
        elif keyword in ("input", "output", "inout", "wire"):
            declare(netlist, statement, path)
        elif keyword == "assign":
            raise ParseError(f"{path}: holds assign {' '.join(statement[1:])}, which the check does not follow")
        else:
            try:
                add_instance(netlist, statement, path)
            except IndexError:
                raise ParseError(f"{path}: cannot parse {' '.join(statement[:8])}")
        statement = []
    if statement != ["endmodule"]:
        raise ParseError(f"{path}: ends inside a statement")
    if modules != 1:
        raise ParseError(f"{path}: no module")
    return netlist


def declare(netlist, words, path):
    width = None
    rest = words[1:]
    if rest and re.fullmatch(r"\[\d+:\d+\]", rest[0]):
        width = [int(n) for n in rest[0][1:-1].split(":")]
        rest = rest[1:]
    names = rest[0::2]
    if len(rest) % 2 == 0 or any(comma != "," for comma in rest[1::2]) or \
            not all(re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name) for name in names):
        raise ParseError(f"{path}: cannot parse {' '.join(words[:8])}")
    if words[0] == "wire":
        return
    for name in map(unescape, names):
        if width is None:
            netlist["ports"][name] = words[0]
        else:
            for bit in range(min(width), max(width) + 1):
                netlist["ports"][f"{name}[{bit}]"] = words[0]


def add_instance(netlist, words, path):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise ParseError(f"{path}: cannot parse {' '.join(words[:8])}")
    master, name = words[0], unescape(words[1])
    pins = {}
    at = 3
    end = len(words) - 1

    def net_name(position):
        net = unescape(words[position])
        if position + 1 < end and re.fullmatch(r"\[\d+\]", words[position + 1]):
            return net + words[position + 1], position + 2
        return net, position + 1

    while at < end:
        if words[at] == ",":
            at += 1
            continue
        if words[at] != "." or words[at + 2] != "(":
            raise ParseError(f"{path}: cannot parse the pins of {name}")
        pin = words[at + 1]
        at += 3
        if words[at] == ")":
            at += 1
            continue
        if words[at] == "{":
            bits = []
            at += 1
            while words[at] != "}":
                if words[at] == ",":
                    at += 1
                    continue
                net, at = net_name(at)
                bits.append(net)
            at += 1
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = net
        else:
            net, at = net_name(at)
            pins[pin] = net
        if words[at] != ")":
            raise ParseError(f"{path}: cannot parse pin {pin} of {name}")
        at += 1
    if name in netlist["instances"]:
        raise ParseError(f"{path}: instance {name} appears twice")
    netlist["instances"][name] = {"master": master, "pins": pins}
    for pin, net in pins.items():
        netlist["nets"].setdefault(net, []).append((name, pin))


def read_list(path, judge):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except (csv.Error, UnicodeDecodeError) as error:
        judge.check(False, f"cannot read {path}: {error}")
        return []
    if not judge.check(bool(rows), f"{path} is empty"):
        return []
    judge.check(rows[0] == COLUMNS, f"header is {','.join(rows[0])}, not {','.join(COLUMNS)}")
    spares = []
    for number, row in enumerate(rows[1:], 2):
        if not judge.check(len(row) == len(COLUMNS), f"line {number} has {len(row)} fields, not {len(COLUMNS)}"):
            continue
        spare = dict(zip(COLUMNS, row))
        try:
            spare["group"] = int(spare["group"])
            spare["x"] = float(spare["x"])
            spare["y"] = float(spare["y"])
        except ValueError:
            judge.check(False, f"line {number} has no number for its group or place: {','.join(row)}")
            continue
        spare["line"] = number
        spares.append(spare)
    return spares


def check_list(spares, judge):
    groups = {}
    seen = set()
    for spare in spares:
        where = f"line {spare['line']}"
        name = spare["instance"]
        judge.check(name not in seen, f"{where}: {name} is listed twice")
        seen.add(name)
        groups.setdefault(spare["group"], []).append(spare)
        kind = spare["kind"]
        if not judge.check(kind in PLANNED, f"{where}: {name} is of kind '{kind}', which the plan does not hold"):
            continue
        judge.check(spare["master"] == PLANNED[kind][0],
                    f"{where}: {name} is {spare['master']}, not the planned {PLANNED[kind][0]}")
        judge.check(spare["domain"] in DOMAINS, f"{where}: {name} has domain '{spare['domain']}'")
        judge.check(spare["orient"] in ORIENTS, f"{where}: {name} has orientation '{spare['orient']}'")
        prefix = f"spare_g{spare['group']:03d}"
        pattern = f"{prefix}_{kind}" if kind in TIE_PINS else f"{prefix}_{kind}_\\d+"
        judge.check(re.fullmatch(pattern, name) is not None, f"{where}: {name} is not named {prefix}_{kind}...")
        judge.check((spare["tie_hi"], spare["tie_lo"]) == (f"{prefix}_tiehi", f"{prefix}_tielo"),
                    f"{where}: {name} names ties {spare['tie_hi']} and {spare['tie_lo']}")
        judge.check((kind == "flop") == bool(spare["clock_net"]),
                    f"{where}: {name} of kind {kind} has clock net '{spare['clock_net']}'")

    # Hold each group to the plan
    for group, members in sorted(groups.items()):
        domains = {spare["domain"] for spare in members}
        judge.check(len(domains) == 1, f"group {group} spans domains {sorted(domains)}")
        names = {spare["instance"] for spare in members}
        for kind, master, count in PLAN:
            held = [spare for spare in members if spare["kind"] == kind]
            judge.check(len(held) == count, f"group {group} holds {len(held)} {kind}, not {count}")
            if kind not in TIE_PINS:
                wanted = {f"spare_g{group:03d}_{kind}_{index}" for index in range(count)}
                judge.check(wanted <= names, f"group {group} lacks {', '.join(sorted(wanted - names))}")
    print(f"{len(spares)} spares in {len(groups)} groups")
    return groups


def read_places(path, judge):
    """Committed middle and clock domain of each group."""
    places = {}
    try:
        with open(path) as handle:
            lines = list(enumerate(handle, 1))
    except (OSError, UnicodeDecodeError) as error:
        judge.check(False, f"cannot read {path}: {error}")
        return places
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if len(words) != 4 or words[3] not in DOMAINS:
                raise ValueError
            group, x, y = int(words[0]), float(words[1]), float(words[2])
            if not (math.isfinite(x) and math.isfinite(y)):
                raise ValueError
        except ValueError:
            judge.check(False, f"line {number} of {path} is not 'group x_um y_um domain': {line.strip()}")
            continue
        if judge.check(group not in places, f"line {number} of {path} commits group {group} a second time"):
            places[group] = (x, y, words[3])
    if judge.check(bool(places), f"{path} commits no group"):
        judge.check(sorted(places) == list(range(len(places))),
                    f"the groups of {path} are not numbered 0 to {len(places) - 1}")
    return places


def check_places(groups, places, tolerance, flop_reach, judge):
    for group in sorted(set(groups) - set(places)):
        judge.check(False, f"group {group} is in the list but has no committed place")
    for group in sorted(set(places) - set(groups)):
        judge.check(False, f"group {group} has a committed place but is not in the list")

    # Middle of the gates and ties, and the flop, against the committed place
    largest_offset = (-1.0, None)
    largest_flop = (-1.0, None)
    checked = 0
    for group in sorted(set(groups) & set(places)):
        members = groups[group]
        px, py, domain = places[group]
        checked += 1
        domains = sorted({spare["domain"] for spare in members})
        judge.check(domains == [domain], f"group {group} is on {' and '.join(domains)} in the list, committed to {domain}")

        cells = [spare for spare in members if spare["kind"] != "flop"]
        if judge.check(bool(cells), f"group {group} has no gates or ties in the list, so its middle is unknown"):
            x = sum(spare["x"] for spare in cells) / len(cells)
            y = sum(spare["y"] for spare in cells) / len(cells)
            offset = abs(x - px) + abs(y - py)
            largest_offset = max(largest_offset, (offset, group), key=lambda entry: entry[0])
            judge.check(offset <= tolerance + 1e-9,
                        f"group {group} has its middle at ({x:.3f}, {y:.3f}) in the list, {offset:.2f} um from its"
                        f" committed place ({px:.3f}, {py:.3f}), over the tolerance of {tolerance:.2f} um")

        flops = [spare for spare in members if spare["kind"] == "flop"]
        if judge.check(bool(flops), f"group {group} has no spare flop in the list"):
            for flop in flops:
                distance = abs(flop["x"] - px) + abs(flop["y"] - py)
                largest_flop = max(largest_flop, (distance, flop["instance"]), key=lambda entry: entry[0])
                judge.check(distance <= flop_reach + 1e-9,
                            f"{flop['instance']} is at ({flop['x']:.3f}, {flop['y']:.3f}) in the list, {distance:.2f} um"
                            f" from the committed place ({px:.3f}, {py:.3f}) of group {group}, over {flop_reach:.2f} um")

    committed = [place[2] for place in places.values()]
    print(f"{checked} groups checked against {len(places)} committed places"
          f" ({committed.count('clk')} on clk, {committed.count('axi_clk')} on axi_clk)")
    if largest_offset[1] is not None:
        print(f"largest middle offset {largest_offset[0]:.2f} um (group {largest_offset[1]}),"
              f" tolerance {tolerance:.2f} um")
    if largest_flop[1] is not None:
        print(f"largest flop distance {largest_flop[0]:.2f} um ({largest_flop[1]}), bound {flop_reach:.2f} um")
    return largest_offset[0], largest_flop[0]


def read_patch(path, spares, masters, judge):
    """Rows of the gate-level patch, keyed by instance and pin."""
    try:
        with open(path, newline="") as handle:
            lines = [(number, line) for number, line in enumerate(handle, 1)
                     if line.strip() and not line.lstrip().startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        judge.check(False, f"cannot read {path}: {error}")
        return None
    if not judge.check(bool(lines), f"{path} holds no header and no rows"):
        return None
    try:
        parsed = [(number, row) for number, line in lines for row in csv.reader([line])]
    except csv.Error as error:
        judge.check(False, f"cannot read {path}: {error}")
        return None
    number, header = parsed[0]
    if not judge.check(header == PATCH_COLUMNS,
                       f"line {number}: header is {','.join(header)}, not {','.join(PATCH_COLUMNS)}"):
        return None

    # Hold each row to the spare list and the kit's pins
    listed = {spare["instance"]: spare for spare in spares}
    rows = {}
    for number, row in parsed[1:]:
        where = f"line {number}"
        if not judge.check(len(row) == len(PATCH_COLUMNS) and all(field.strip() for field in row),
                           f"{where} has {len(row)} fields or an empty one: {','.join(row)}"):
            continue
        entry = dict(zip(PATCH_COLUMNS, (field.strip() for field in row)))
        entry["instance"] = unescape(entry["instance"])
        entry["line"] = number
        name, pin = entry["instance"], entry["pin"]
        if not judge.check((name, pin) not in rows, f"{where}: {name} {pin} is listed twice"):
            continue
        rows[(name, pin)] = entry
        if not SPARE.match(name):
            continue
        spare = listed.get(name)
        if not judge.check(spare is not None, f"{where}: {name} is not in the spare list"):
            continue
        if not judge.check(spare["kind"] not in TIE_PINS, f"{where}: {name} is a tie cell"):
            continue
        master = masters.get(spare["master"], {"inputs": [], "outputs": []})
        if pin in master["inputs"] and not (spare["kind"] == "flop" and pin == "CLK"):
            judge.check(entry["leaves"] != "open", f"{where}: input {pin} of {name} leaves 'open', not a tie")
        elif pin in master["outputs"]:
            judge.check(entry["leaves"] == "open", f"{where}: output {pin} of {name} leaves {entry['leaves']}, not 'open'")
        else:
            judge.check(False, f"{where}: {name} ({spare['master']}) has no pin {pin} that the patch may join")

    used = sorted({name for name, _ in rows if name in listed})
    others = sorted({name for name, _ in rows if name not in listed})
    groups = {listed[name]["group"] for name in used}
    print(f"{len(rows)} rows: {len(used)} spares of {len(groups)} groups used, {len(others)} function cells rewired")
    return rows


def check_def(spares, design, judge):
    scale = design["units"]
    listed = {spare["instance"] for spare in spares}
    for spare in spares:
        name = spare["instance"]
        component = design["components"].get(name)
        if not judge.check(component is not None, f"{name} is listed but missing from the DEF"):
            continue
        judge.check(component["master"] == spare["master"],
                    f"{name} is {component['master']} in the DEF, {spare['master']} in the list")
        if not judge.check(component["at"] is not None, f"{name} is not placed in the DEF"):
            continue
        judge.check(component["status"] == "FIXED", f"{name} is {component['status']}, not FIXED")
        listed_at = (round(spare["x"] * scale), round(spare["y"] * scale))
        judge.check(component["at"] == listed_at,
                    f"{name} is at ({component['at'][0] / scale:.3f}, {component['at'][1] / scale:.3f}) in the DEF,"
                    f" ({spare['x']:.3f}, {spare['y']:.3f}) in the list")
        judge.check(component["orient"] == spare["orient"],
                    f"{name} is {component['orient']} in the DEF, {spare['orient']} in the list")
    others = sorted(name for name in design["components"] if SPARE.match(name) and name not in listed)
    for name in others:
        judge.check(False, f"{name} is in the DEF but not in the list")
    print(f"{len(listed & set(design['components']))} listed spares found among {len(design['components'])} components")


def pins_by_net(nets):
    where = {}
    for net, terms in nets.items():
        for term in terms:
            where[term] = net
    return where


def drivers_of(netlist, masters, net):
    found = []
    if netlist["ports"].get(net) == "input":
        found.append(("port", net))
    if re.match(r"\d", net):
        found.append(("constant", net))
    for instance, pin in netlist["nets"].get(net, []):
        master = masters.get(netlist["instances"][instance]["master"])
        if master is None or pin in master["outputs"] or pin in master["other"]:
            found.append((instance, pin))
    return found


def check_netlist(spares, netlist, design, def_pins, masters, judge, patch=None):
    instances = netlist["instances"]
    listed = {spare["instance"]: spare for spare in spares}
    patch = patch or {}
    left_tied = 0
    for spare in spares:
        name = spare["instance"]
        instance = instances.get(name)
        if not judge.check(instance is not None, f"{name} is listed but missing from the netlist"):
            continue
        if not judge.check(instance["master"] == spare["master"],
                           f"{name} is {instance['master']} in the netlist, {spare['master']} in the list"):
            continue
        master = masters.get(spare["master"])
        if not judge.check(master is not None, f"no LEF for {spare['master']}"):
            continue

        # Inputs on the group's own ties, or on the nets that the patch lists
        ties = {(spare["tie_hi"], "H"), (spare["tie_lo"], "L")}
        used = any((name, pin) in patch for pin in master["inputs"] + master["outputs"])
        for pin in master["inputs"]:
            if spare["kind"] == "flop" and pin == "CLK":
                continue
            net = instance["pins"].get(pin)
            row = patch.get((name, pin))
            if row is not None:
                tie_nets = {instances.get(tie, {}).get("pins", {}).get(tie_pin) for tie, tie_pin in ties}
                judge.check(row["leaves"] in tie_nets, f"the patch list says input {pin} of {name} leaves"
                                                       f" {row['leaves']}, which is not a tie net of group {spare['group']}")
                judge.check(net == row["net"], f"input {pin} of {name} is on net {net}, not on its listed net {row['net']}")
                continue
            if not judge.check(net is not None, f"input {pin} of {name} is unconnected"):
                continue
            drivers = drivers_of(netlist, masters, net)
            left_tied += used
            judge.check(len(drivers) == 1 and drivers[0] in ties,
                        f"input {pin} of {name} is on net {net}, driven by"
                        f" {', '.join(f'{d[0]} {d[1]}' for d in drivers) or 'nothing'}, not by its own group's tie")

        # Tie loads within the group
        net = instance["pins"].get(TIE_PINS.get(spare["kind"]))
        if net is not None:
            for other, pin in netlist["nets"][net]:
                if other == name:
                    continue
                load = listed.get(other, {})
                inputs = masters.get(load.get("master"), {}).get("inputs", [])
                ok = load.get("group") == spare["group"] and load["kind"] not in TIE_PINS and pin in inputs and \
                    not (load["kind"] == "flop" and pin == "CLK")
                judge.check(ok, f"tie {name} drives {other} {pin}, which is not a spare input of group {spare['group']}")
            judge.check(net not in netlist["ports"], f"tie {name} drives port {net}")

        # Same nets in the DEF
        if def_pins is not None and name in design["components"]:
            for pin in master["inputs"] + master["outputs"]:
                in_def = def_pins.get((name, pin))
                judge.check(in_def == instance["pins"].get(pin),
                            f"{name} {pin} is on net {in_def} in the DEF, {instance['pins'].get(pin)} in the netlist")

    others = sorted(name for name in instances if SPARE.match(name) and name not in listed)
    for name in others:
        judge.check(False, f"{name} is in the netlist but not in the list")
    ties = sum(spare["kind"] in TIE_PINS for spare in spares)
    print(f"{len(set(listed) & set(instances))} listed spares found among {len(instances)} instances, {ties} ties")

    # Function cells that the patch rewires
    if patch:
        rewired = 0
        for (name, pin), row in sorted(patch.items()):
            if name in listed:
                continue
            instance = instances.get(name)
            if not judge.check(instance is not None, f"{name} of the patch list is missing from the netlist"):
                continue
            net = instance["pins"].get(pin)
            judge.check(net == row["net"], f"{pin} of {name} is on net {net}, not on its listed net {row['net']}")
            if def_pins is not None:
                in_def = def_pins.get((name, pin))
                judge.check(in_def == row["net"], f"{pin} of {name} is on net {in_def} in the DEF,"
                                                  f" not on its listed net {row['net']}")
            rewired += 1
        print(f"{rewired} function cell pins rewired, {left_tied} inputs of used spares left on their ties by the list")


def check_flops(spares, netlist, design, def_pins, masters, judge):
    instances = netlist["instances"]
    listed = {spare["instance"] for spare in spares}
    leaves = {}
    for spare in spares:
        if spare["kind"] != "flop" or spare["instance"] not in instances:
            continue
        name = spare["instance"]
        net = instances[name]["pins"].get("CLK")
        if not judge.check(net == spare["clock_net"], f"{name} CLK is on {net}, not on the listed {spare['clock_net']}"):
            continue
        if def_pins is not None and name in design["components"]:
            judge.check(def_pins.get((name, "CLK")) == net, f"{name} CLK is on {def_pins.get((name, 'CLK'))} in the DEF")

        # Walk up the tree through buffers only
        path = [net]
        source = None
        for _ in range(64):
            drivers = drivers_of(netlist, masters, path[-1])
            if not judge.check(len(drivers) == 1, f"{name}: clock net {path[-1]} has {len(drivers)} drivers"):
                break
            driver, pin = drivers[0]
            if driver == "port":
                source = pin
                break
            master = instances[driver]["master"] if driver in instances else driver
            if not judge.check(master.startswith("BUF") and "A" in instances[driver]["pins"],
                               f"{name}: clock net {path[-1]} is driven by {driver} ({master}), not a buffer"):
                break
            path.append(instances[driver]["pins"]["A"])
        else:
            judge.check(False, f"{name}: clock net {net} reaches no port within {len(path) - 1} buffers")
        if source is not None:
            judge.check(source == spare["domain"],
                        f"{name}: clock net {net} comes from port {source}, not {spare['domain']}")

        # A leaf clocks function registers or is the last level of the tree.
        # The tree builder clusters sinks by place, so spare flops away from
        # the registers can share a leaf buffer of their own.
        registers = [other for other, pin in netlist["nets"].get(net, [])
                     if pin == "CLK" and other not in listed and instances[other]["master"].startswith("SDFH")]
        buffers = [other for other, pin in netlist["nets"].get(net, [])
                   if pin == "A" and instances[other]["master"].startswith("BUF")]
        last_level = len(path) > 1 and not buffers
        if not registers and not last_level and (buffers or source is not None):
            reason = f"drives buffer {buffers[0]}" if buffers else "is the port net"
            judge.check(False, f"{name}: clock net {net} clocks no function register and {reason}, so it is not a leaf")
        if source == spare["domain"] and (registers or last_level):
            leaves.setdefault((source, net, len(path) - 1, len(registers)), []).append(name)

    for (source, net, depth, registers), flops in sorted(leaves.items()):
        print(f"{source} leaf {net}, {depth} buffers deep, {registers} registers: {len(flops)} spare flops")
    print(f"{sum(len(flops) for flops in leaves.values())} spare flops on {len(leaves)} ungated leaves")


def check_outputs(spares, netlist, design, masters, judge, patch=None):
    outputs = {(spare["instance"], pin) for spare in spares
               if spare["kind"] not in TIE_PINS and spare["master"] in masters
               for pin in masters[spare["master"]]["outputs"]}
    used = {name for name, _ in patch or {}}

    # Say why a loaded output is wrong when the patch is read
    def unlisted(name):
        if patch is None:
            return ""
        if name in used:
            return ", and the patch list leaves it open"
        return ", and the spare is not in the patch list"

    joined = 0
    for name, pin in sorted(outputs):
        instance = netlist["instances"].get(name)
        net = instance["pins"].get(pin) if instance else None
        row = (patch or {}).get((name, pin))
        if row is not None:
            if not judge.check(net == row["net"], f"output {pin} of {name} is on net {net}, not on its listed net {row['net']}"):
                continue
            drivers = drivers_of(netlist, masters, net)
            judge.check(len(drivers) == 1, f"net {net} of output {pin} of {name} has {len(drivers)} drivers"
                                           f" ({', '.join(f'{d[0]} {d[1]}' for d in drivers)})")
            loads = [term for term in netlist["nets"].get(net, []) if term != (name, pin)]
            judge.check(bool(loads) or net in netlist["ports"], f"output {pin} of {name} drives nothing on net {net}")
            joined += 1
            continue
        if net is None:
            continue
        others = [term for term in netlist["nets"].get(net, []) if term != (name, pin)]
        others += [("port", net)] if net in netlist["ports"] else []
        judge.check(not others, f"output {pin} of {name} is loaded in the netlist (net {net}, {len(others)} more pins)"
                                f"{unlisted(name)}")

    for net, terms in design["nets"].items():
        for name, pin in terms:
            if (name, pin) in outputs and (patch is None or (name, pin) not in patch):
                judge.check(len(terms) == 1, f"output {pin} of {name} is loaded in the DEF"
                                             f" (net {net}, {len(terms) - 1} more pins){unlisted(name)}")
    if patch is None:
        print(f"{len(outputs)} spare outputs")
    else:
        print(f"{len(outputs)} spare outputs, {joined} of them joined as the patch list says, the rest open")


def box(component, masters, scale):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"][0] / scale, component["at"][1] / scale
    return x, y, x + width, y + height


def centre(component, masters, scale):
    x0, y0, x1, y1 = box(component, masters, scale)
    return (x0 + x1) / 2, (y0 + y1) / 2


def nearest(points, xs, x, y):
    """Nearest point by Manhattan distance, from points sorted by x."""
    best = math.inf
    found = None
    start = bisect.bisect_left(xs, x)
    for step, stop in ((1, len(points)), (-1, -1)):
        at = start if step == 1 else start - 1
        while at != stop and abs(xs[at] - x) < best:
            distance = abs(xs[at] - x) + abs(points[at][1] - y)
            if distance < best:
                best = distance
                found = points[at]
            at += step
    return best, found


def spare_points(spares, design, masters):
    scale = design["units"]
    points = {kind: [] for kind in LOGIC_KINDS}
    for spare in spares:
        component = design["components"].get(spare["instance"])
        if spare["kind"] in points and component and component["at"] and component["master"] in masters:
            points[spare["kind"]].append(centre(component, masters, scale) + (spare["instance"],))
    return {kind: sorted(found) for kind, found in points.items()}


def check_distance(spares, design, masters, bounds, judge):
    scale = design["units"]
    cells = []
    for name, component in design["components"].items():
        master = component["master"]
        if SPARE.match(name) or PHYSICAL.match(master):
            continue
        if not judge.check(master in masters, f"no LEF for {master} of {name}"):
            continue
        if masters[master]["block"]:
            continue
        if judge.check(component["at"] is not None, f"function cell {name} is not placed"):
            cells.append(centre(component, masters, scale) + (name,))
    judge.check(bool(cells), "the DEF holds no function cells")
    print(f"{len(cells)} function cells, bounds {bounds['gate']:.2f} um for gates and {bounds['flop']:.2f} um for flops")

    worst = {}
    points = spare_points(spares, design, masters)
    for kind in LOGIC_KINDS:
        found = points[kind]
        if not judge.check(bool(found), f"no placed spare of kind {kind}"):
            worst[kind] = math.inf
            continue
        xs = [point[0] for point in found]
        largest = (-1.0, None, None)
        for x, y, name in cells:
            distance, spare = nearest(found, xs, x, y)
            if distance > largest[0]:
                largest = (distance, (x, y, name), spare)
        distance, cell, spare = largest
        worst[kind] = distance
        if cell is None:
            continue
        print(f"{kind}: {distance:.2f} um from {cell[2]} at ({cell[0]:.2f}, {cell[1]:.2f})"
              f" to {spare[2]} at ({spare[0]:.2f}, {spare[1]:.2f})")
        bound = bounds["flop" if kind == "flop" else "gate"]
        judge.check(distance <= bound + 1e-9, f"{cell[2]} is {distance:.2f} um from the nearest {kind} spare,"
                                              f" over the bound of {bound:.2f} um")
    return worst, len(cells)


def group_boxes(spares, design, masters):
    scale = design["units"]
    boxes = {}
    for spare in spares:
        if spare["kind"] == "flop":
            continue
        component = design["components"].get(spare["instance"])
        if not component or not component["at"] or component["master"] not in masters:
            continue
        x0, y0, x1, y1 = box(component, masters, scale)
        group = boxes.get(spare["group"], (x0, y0, x1, y1))
        boxes[spare["group"]] = (min(group[0], x0), min(group[1], y0), max(group[2], x1), max(group[3], y1))
    return list(boxes.values())


def draw_map(path, spares, design, masters, bound, tile):
    import klayout.db as db
    import klayout.lay as lay

    scale = design["units"]
    x0, y0, x1, y1 = (value / scale for value in design["die"])
    columns = math.ceil((x1 - x0) / tile - 1e-6)
    rows = math.ceil((y1 - y0) / tile - 1e-6)
    macros = [box(component, masters, scale) for component in design["components"].values()
              if masters.get(component["master"], {}).get("block") and component["at"]]
    points = spare_points(spares, design, masters)
    sorted_x = {kind: [point[0] for point in found] for kind, found in points.items()}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spare_distance")
    layers = [layout.layer(index + 1, 0) for index in range(len(COLOURS))]
    limits = [step * bound for step in BOUND_STEPS]
    worst = 0.0
    for row in range(rows):
        for column in range(columns):
            left, bottom = x0 + column * tile, y0 + row * tile
            right, top_edge = min(x1, left + tile), min(y1, bottom + tile)
            cx, cy = (left + right) / 2, (bottom + top_edge) / 2
            if any(m[0] <= cx <= m[2] and m[1] <= cy <= m[3] for m in macros):
                continue
            distance = max(nearest(points[kind], sorted_x[kind], cx, cy)[0] for kind in GATE_KINDS)
            worst = max(worst, distance)
            bucket = sum(distance > limit for limit in limits)
            top.shapes(layers[bucket]).insert(db.DBox(left, bottom, right, top_edge))

    # Outlines of memories, groups without their flops, die, and the flops
    macro_layer = layout.layer(100, 0)
    group_layer = layout.layer(101, 0)
    for corners in macros + [(x0, y0, x1, y1)]:
        top.shapes(macro_layer).insert(db.DBox(*corners))
    for corners in group_boxes(spares, design, masters):
        top.shapes(group_layer).insert(db.DBox(*corners))
    flop_layer = layout.layer(102, 0)
    for x, y, _ in points["flop"]:
        top.shapes(flop_layer).insert(db.DBox(x - 0.8, y - 0.8, x + 0.8, y + 0.8))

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
    for number, colour, width in ((100, 0xb0b0b0, 2), (101, 0xffffff, 1), (102, 0xffd700, 1)):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 1
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.max_hier()
    view.zoom_fit()
    height = round(800 * (y1 - y0) / (x1 - x0)) + 20
    view.save_image(path, 800, height)
    print(f"map: {columns} x {rows} tiles of {tile:.2f} um, worst tile {worst:.2f} um; wrote {path}"
          f" ({os.path.getsize(path) // 1024} kB)")
    print("map colours: " + ", ".join(f"#{colour:06x} up to {limit:.1f} um"
                                      for colour, limit in zip(COLOURS, limits + [math.inf])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF with the spares")
    parser.add_argument("--netlist", required=True, help="final netlist with the spares")
    parser.add_argument("--list", dest="list_path", required=True, help="spare list of the layout")
    parser.add_argument("--places", required=True, help="committed place and clock domain of each group")
    parser.add_argument("--settings", action="append",
                        help="flow settings holding the spare distance and place bounds (may be repeated)")
    parser.add_argument("--patch", help="gate-level patch list of a metal-only change, whose spares are judged"
                                        " by it and all others as the spare stage left them")
    parser.add_argument("--map", help="PNG of the distance to the nearest spare")
    parser.add_argument("--tile", type=float, default=2.7, help="map tile edge in um")
    args = parser.parse_args()
    settings_paths = args.settings or ["flow/settings.tcl"]

    judge = Judge()
    figures = []

    # Inputs and settings
    judge.start("inputs", "inputs")
    inputs = [args.def_path, args.netlist, args.list_path, args.places] + ([args.patch] if args.patch else [])
    for path in inputs + settings_paths:
        judge.check(os.path.isfile(path), f"{path} is missing")
    if judge.failed:
        return finish(judge, figures)
    settings = read_settings(settings_paths)
    bounds = {}
    bound_settings = (("gate", "spare_distance"), ("flop", "spare_flop_distance"),
                      ("place", "spare_place_tolerance"), ("flop_group", "spare_flop_group_distance"))
    for kind, name in bound_settings:
        if judge.check(name in settings, f"no {name} in {' or '.join(settings_paths)}"):
            try:
                bounds[kind] = float(settings[name][0])
            except ValueError:
                pass
            if judge.check(0 < bounds.get(kind, 0) < math.inf, f"{name} '{settings[name][0]}' is no distance"):
                print(f"{name} {bounds[kind]:.2f} um from {settings[name][1]}")
    reach = bounds.get("gate") if len(bounds) == len(bound_settings) else None
    macro_names = settings.get("macro_masters", ("", ""))[0].split()
    judge.check(bool(macro_names), f"no macro_masters in {' or '.join(settings_paths)}")
    lefs = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    lefs += [f"{PLATFORM}/lef/{name}.lef" for name in macro_names]
    missing = [path for path in lefs if not os.path.isfile(path)]
    judge.check(not missing, f"no LEF {', '.join(missing)}")
    if judge.failed:
        return finish(judge, figures)
    print(f"reading the kit's LEF from {PLATFORM}/lef")
    masters = read_lefs(lefs)
    for kind, master, _ in PLAN:
        judge.check(master in masters and masters[master]["size"], f"the kit's LEF has no {master} for {kind}")
    judge.passed()

    # Item 1
    judge.start("list", f"1 spare list {args.list_path}")
    spares = read_list(args.list_path, judge)
    if not judge.check(bool(spares), "the list holds no spares"):
        return finish(judge, figures)
    groups = check_list(spares, judge)
    judge.passed()

    judge.start("places", f"2 group places and domains in {args.places}")
    places = read_places(args.places, judge)
    place_offset = flop_offset = None
    if places:
        place_offset, flop_offset = check_places(groups, places, bounds["place"], bounds["flop_group"], judge)
        judge.passed()

    patch = None
    if args.patch:
        judge.start("patch", f"patch list {args.patch}")
        patch = read_patch(args.patch, spares, masters, judge)
        if not judge.check(bool(patch), "the patch list holds no rows"):
            return finish(judge, figures)
        judge.passed()

    design = None
    def_pins = None
    netlist = None
    judge.start("def", f"3 placement in {args.def_path}")
    try:
        design = read_def(args.def_path)
    except ParseError as error:
        judge.check(False, str(error))
    if design is not None:
        def_pins = pins_by_net(design["nets"])
        check_def(spares, design, judge)
        judge.passed()

    judge.start("netlist", f"4 ties{' and patched pins' if patch else ''} in {args.netlist}")
    try:
        netlist = read_verilog(args.netlist)
        print(f"{len(netlist['instances'])} instances, {len(netlist['nets'])} nets, {len(netlist['ports'])} port bits")
    except ParseError as error:
        judge.check(False, str(error))
    if netlist is not None:
        check_netlist(spares, netlist, design, def_pins, masters, judge, patch)
        judge.passed()

    judge.start("flops", "5 spare flops on clock leaves")
    if judge.check(netlist is not None, "not run without the netlist"):
        check_flops(spares, netlist, design, def_pins, masters, judge)
        judge.passed()

    judge.start("outputs", "6 spare outputs")
    if judge.check(netlist is not None and design is not None, "not run without the DEF and the netlist"):
        check_outputs(spares, netlist, design, masters, judge, patch)
        judge.passed()

    judge.start("distance", "7 distance from function cells to the nearest spare")
    function_cells = None
    worst = {}
    if judge.check(design is not None and reach is not None, "not run without the DEF and the distance bounds"):
        worst, function_cells = check_distance(spares, design, masters, bounds, judge)
        judge.passed()

    # Figures
    logic = [spare for spare in spares if spare["kind"] not in TIE_PINS]
    domains = {group: members[0]["domain"] for group, members in groups.items()}
    area = sum(masters[spare["master"]]["size"][0] * masters[spare["master"]]["size"][1]
               for spare in spares if spare["master"] in masters)
    figures += [("spare_groups", len(groups)),
                ("spare_groups_clk", sum(domain == "clk" for domain in domains.values())),
                ("spare_groups_axi_clk", sum(domain == "axi_clk" for domain in domains.values())),
                ("spare_logic_cells", len(logic)),
                ("spare_tie_cells", len(spares) - len(logic)),
                ("spare_cells_area_um2", f"{area:.2f}")]
    if patch is not None:
        used = {name for name, _ in patch} & {spare["instance"] for spare in logic}
        figures += [("spare_cells_used", len(used)),
                    ("spare_flops_used", sum(spare["kind"] == "flop" and spare["instance"] in used for spare in logic)),
                    ("spare_groups_used", len({spare["group"] for spare in logic if spare["instance"] in used}))]
    if place_offset is not None and place_offset >= 0:
        figures.append(("spare_place_max_offset_um", f"{place_offset:.2f}"))
    if flop_offset is not None and flop_offset >= 0:
        figures.append(("spare_flop_max_group_distance_um", f"{flop_offset:.2f}"))
    if function_cells is not None:
        figures.append(("function_cells", function_cells))
    if worst:
        figures.append(("spare_max_distance_um", f"{max(worst.values()):.2f}"))
        figures += [(f"spare_max_distance_{kind}_um", f"{worst[kind]:.2f}") for kind in LOGIC_KINDS]

    if args.map:
        judge.start("map", f"distance map {args.map}")
        if judge.check(design is not None and reach is not None, "not drawn without the DEF and the distance bounds"):
            try:
                draw_map(args.map, spares, design, masters, reach, args.tile)
            except ImportError as error:
                judge.check(False, f"klayout is not available: {error}")
            else:
                judge.check(os.path.getsize(args.map) < 300 * 1024, f"{args.map} is over 300 kB")
                judge.passed()
    return finish(judge, figures)


def finish(judge, figures):
    for name, value in figures:
        print(f"FIGURE {name} {value}")
    if judge.failed:
        print("SPARES FAIL: " + ", ".join(f"{item} ({count})" for item, count in judge.failed.items()))
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
