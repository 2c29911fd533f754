#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBRARY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_{}.lib")
MACRO_LIBRARY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_{}.lib")

# Cell corner, nominal voltage and temperature, and SRAM corner of each timing view, as the flow reads them
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0, "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", 1.20, 25.0, "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0, "fast_1p32V_m55C"),
}
STA_TIMEOUT = 900
BUDGET_CORNER = "slow"
HOLD_CORNERS = ("slow", "fast")

PIN_SIDES = [
    (r"ingress", "west"),
    (r"egress", "east"),
    (r"session_|ring_|core_clk$|core_rst_n$", "south"),
    (r"scan_|test_mode$", "north"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ROUTING_LAYERS = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
TAPS_PER_RAIL = 6

# Budgets outside the block, each way, in ns, as the specification gives them; a string is a
# fraction of the period of the clock that times the port.
PORT_BUDGETS = [
    (r"ingress\d+_", 3.8),
    (r"egress\d+_", 5.4),
    (r"session_", 3.3),
    (r"ring_(in|out)_", 16.0),
    (r"scan_(in|out)\[", "0.4"),
    (r"(core|ring)_rst_n$", 0.0),
]

# The layout's netlist is written without the fill cells, which have no connections.
NETLIST_DROPPED_MASTERS = re.compile(r"^sg13g2_fill_")

SHOWN = int(os.environ.get("CHECK_VIEWS_SHOWN", "8"))
TOLERANCE = 1e-4


class ParseError(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, problems, figure):
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
            for problem in problems[:SHOWN]:
                print(f"     {problem}")
            if len(problems) > SHOWN:
                print(f"     ... and {len(problems) - SHOWN} more")
        else:
            print(f"PASS {name}: {figure}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path, kind):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise ParseError(f"cannot read {kind} {path}: {error.strerror}")


def open_lines(path, kind):
    try:
        return open(path)
    except OSError as error:
        raise ParseError(f"cannot read {kind} {path}: {error.strerror}")


def same_rect(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def normal_rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def rect_key(rect):
    return tuple(round(value, 3) for value in rect)


def inside(point, rect):
    x, y = point
    return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE


def covered(box, rects):
    """True when the union of rects covers box."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2], *(r[0] for r in clipped), *(r[2] for r in clipped)})
    ys = sorted({box[1], box[3], *(r[1] for r in clipped), *(r[3] for r in clipped)})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle = ((x1 + x2) / 2, (y1 + y2) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in clipped):
                return False
    return True


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x), "FW": lambda x, y: (y, x),
}
WIRE_START = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "NEW"}


def def_statements(stream, section):
    """Statements of one section as token lists; the stream stands after the section's header."""
    tokens = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";") and not word.startswith('"'):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise ParseError(f"DEF section {section} has no END")


def wire_segments(tokens, start, special):
    """Layer, width, points, via count and patches of each wire from tokens[start:], in DEF units."""
    segments = []
    index = start
    current = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRE_START:
            index += 1
            continue
        if token in WIRE_START:
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            index += 2
            width = 0
            if special:
                width = int(tokens[index])
                index += 1
            current = {"layer": layer, "width": width, "points": [], "vias": 0, "rects": []}
            segments.append(current)
            continue
        if token == "+":
            option = tokens[index + 1] if index + 1 < len(tokens) else ""
            if option in ("SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE"):
                index += 2 + (option != "TAPER")
                continue
            if current is None:
                index += 2
                continue
            break
        if current is None:
            index += 1
            continue
        if token == "(":
            x, y = tokens[index + 1], tokens[index + 2]
            previous = current["points"][-1] if current["points"] else (0, 0)
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            current["points"].append(point)
            index += 3
            while tokens[index] != ")":
                index += 1
            index += 1
            continue
        if token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ParseError(f"unparsed RECT in a DEF wire: {' '.join(tokens[index:index + 8])}")
            current["rects"].append(tuple(int(tokens[index + offset]) for offset in range(2, 6)))
            index += 7
            continue
        if token == "VIRTUAL":
            index += 5
            continue
        if token in ("MASK", "DO", "BY", "STEP"):
            index += 2
            continue
        current["vias"] += 1
        index += 1
    return segments


def read_def(path):
    design = {"scale": None, "die": None, "components": {}, "pins": {}, "nets": {}, "supply": {},
              "layers": defaultdict(lambda: [None, None, None, None])}
    stream = open_lines(path, "DEF")

    def grow(layer, x1, y1, x2, y2):
        box = design["layers"][layer]
        box[0] = x1 if box[0] is None else min(box[0], x1)
        box[1] = y1 if box[1] is None else min(box[1], y1)
        box[2] = x2 if box[2] is None else max(box[2], x2)
        box[3] = y2 if box[3] is None else max(box[3], y2)

    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                design["scale"] = float(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise ParseError(f"{path}: DIEAREA is not a rectangle")
                design["die"] = tuple(numbers)
            elif key == "COMPONENTS":
                for tokens in def_statements(stream, "COMPONENTS"):
                    if tokens[0] != "-":
                        raise ParseError(f"{path}: unparsed component statement {' '.join(tokens[:6])}")
                    design["components"][plain(tokens[1])] = tokens[2]
            elif key == "PINS":
                for tokens in def_statements(stream, "PINS"):
                    read_def_pin(path, design, tokens)
            elif key == "SPECIALNETS":
                for tokens in def_statements(stream, "SPECIALNETS"):
                    net = plain(tokens[1])
                    shapes = design["supply"].setdefault(net, defaultdict(list))
                    start = tokens.index("+") if "+" in tokens else len(tokens)
                    segments = wire_segments(tokens, start, special=True)
                    for segment in segments:
                        half = segment["width"] // 2
                        points = segment["points"]
                        for (x1, y1), (x2, y2) in zip(points, points[1:]):
                            if x1 != x2 and y1 != y2:
                                raise ParseError(f"{path}: diagonal supply wire on {net}")
                            if y1 == y2:
                                rect = normal_rect(x1, y1 - half, x2, y1 + half)
                            else:
                                rect = normal_rect(x1 - half, y1, x1 + half, y2)
                            shapes[segment["layer"]].append(rect)
                            grow(segment["layer"], *rect)
                        for x, y in points:
                            grow(segment["layer"], x, y, x, y)
            elif key == "NETS":
                for tokens in def_statements(stream, "NETS"):
                    read_def_net(path, design, tokens, grow)
    for key in ("scale", "die"):
        if design[key] is None:
            raise ParseError(f"{path} has no {'UNITS' if key == 'scale' else 'DIEAREA'}")
    if not design["components"] or not design["nets"] or not design["pins"]:
        raise ParseError(f"{path} has no COMPONENTS, PINS or NETS")
    return design


def read_def_pin(path, design, tokens):
    if tokens[0] != "-":
        raise ParseError(f"{path}: unparsed pin statement {' '.join(tokens[:6])}")
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "+":
            index += 1
            continue
        if token in ("NET", "DIRECTION", "USE"):
            pin[token.lower()] = following
            index += 2
        elif token == "PORT" or (token == "LAYER" and port is None):
            port = {"shapes": [], "at": None, "orient": None}
            pin["ports"].append(port)
            index += 1 if token == "PORT" else 0
        elif token == "LAYER":
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if tokens[index] != "(" or tokens[index + 3] != ")" or tokens[index + 4] != "(":
                raise ParseError(f"{path}: unparsed pin shape of {tokens[1]}")
            corners = [int(tokens[index + offset]) for offset in (1, 2, 5, 6)]
            port["shapes"].append((following, corners))
            index += 8
        elif token in ("PLACED", "FIXED", "COVER"):
            port["at"] = (int(tokens[index + 2]), int(tokens[index + 3]))
            port["orient"] = tokens[index + 5]
            index += 6
        elif token in ("POLYGON", "VIA"):
            raise ParseError(f"{path}: pin {tokens[1]} has a {token}, which this check does not read")
        else:
            index += 1
    name = plain(tokens[1])
    rects = []
    for port in pin["ports"]:
        if port["at"] is None or port["orient"] not in ORIENTATIONS:
            raise ParseError(f"{path}: pin {name} is not placed")
        turn = ORIENTATIONS[port["orient"]]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            scale = design["scale"]
            rect = normal_rect(ax + port["at"][0], ay + port["at"][1], bx + port["at"][0], by + port["at"][1])
            rects.append((layer, tuple(value / scale for value in rect)))
    pin["rects"] = rects
    design["pins"][name] = pin


def read_def_net(path, design, tokens, grow):
    if tokens[0] != "-":
        raise ParseError(f"{path}: unparsed net statement {' '.join(tokens[:6])}")
    name = plain(tokens[1])
    terminals = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            raise ParseError(f"{path}: unparsed connection of net {name}")
        instance, pin = tokens[index + 1], tokens[index + 2]
        terminals.add(("PIN", plain(pin)) if instance == "PIN" else (plain(instance), plain(pin)))
        index = close + 1
    segments = wire_segments(tokens, index, special=False)
    wired = False
    for segment in segments:
        if segment["points"] or segment["vias"] or segment["rects"]:
            wired = True
        for x, y in segment["points"]:
            grow(segment["layer"], x, y, x, y)
    design["nets"][name] = {"terminals": terminals, "wired": wired}


# LEF VIEW
def read_lef(path):
    macros = {}
    macro = pin = None
    section = None
    layer = None
    with open_lines(path, "LEF") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if macro is None:
                if key == "MACRO":
                    macro = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0),
                             "pins": {}, "obstructions": defaultdict(list)}
                continue
            if pin is not None:
                if section == "port":
                    if key == "LAYER":
                        layer = words[1]
                    elif key == "RECT":
                        values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                        pin["rects"].append((layer, normal_rect(*values)))
                    elif key == "VIA":
                        pin["vias"].append(words[-1])
                    elif key == "END":
                        section = None
                    elif key in ("POLYGON", "CLASS", "WIDTH"):
                        raise ParseError(f"{path}:{number}: pin {pin['name']} has a {key}, which this check "
                                         f"does not read")
                    else:
                        raise ParseError(f"{path}:{number}: unparsed line in a port: {line.strip()}")
                elif key == "PORT":
                    section = "port"
                    layer = None
                elif key in ("DIRECTION", "USE", "SHAPE"):
                    pin[key.lower()] = words[1]
                elif key.startswith("ANTENNA") or key in ("TAPERRULE", "PROPERTY", "NETEXPR",
                                                            "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN"):
                    pass
                elif key == "END" and words[1:] == [pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                else:
                    raise ParseError(f"{path}:{number}: unparsed line in pin {pin['name']}: {line.strip()}")
                continue
            if section == "obs":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                    macro["obstructions"][layer].append(normal_rect(*values))
                elif key == "END":
                    section = None
                else:
                    raise ParseError(f"{path}:{number}: unparsed line in the obstructions: {line.strip()}")
                continue
            if key == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": [], "vias": []}
            elif key == "OBS":
                section = "obs"
            elif key == "END" and words[1:] == [macro["name"]]:
                macros[macro["name"]] = macro
                macro = None
            elif key in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "DENSITY"):
                pass
            else:
                raise ParseError(f"{path}:{number}: unparsed line in macro {macro['name']}: {line.strip()}")
    if macro is not None:
        raise ParseError(f"{path}: macro {macro['name']} has no END")
    return macros


def pin_side(rects, die):
    width, height = die
    sides = set()
    for _, (x1, y1, x2, y2) in rects:
        if abs(x1) <= TOLERANCE:
            sides.add("west")
        if abs(x2 - width) <= TOLERANCE:
            sides.add("east")
        if abs(y1) <= TOLERANCE:
            sides.add("south")
        if abs(y2 - height) <= TOLERANCE:
            sides.add("north")
    return sides


def check_lef(arguments, design, report):
    macros = read_lef(arguments.lef)
    if list(macros) != [arguments.name]:
        raise ParseError(f"{arguments.lef} holds the macros {sorted(macros)}, not {arguments.name} alone")
    macro = macros[arguments.name]
    scale = design["scale"]
    die = tuple(value / scale for value in design["die"])
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline
    problems = []
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS is {macro['class']}, not BLOCK")
    if macro["size"] is None or not same_rect(macro["size"], (width, height)):
        problems.append(f"SIZE {macro['size']} differs from the routed DEF's die {width} x {height}")
    if die[:2] != (0.0, 0.0) or not same_rect(macro["origin"], (0.0, 0.0)):
        problems.append(f"the die starts at {die[:2]} and the abstract's ORIGIN is {macro['origin']}")
    report.result("lef outline", problems, f"BLOCK {width:.2f} x {height:.2f} um, as the routed DEF")

    # Signal pins
    problems = []
    supply_uses = {"POWER", "GROUND"}
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in supply_uses}
    for name in sorted(set(design["pins"]) - set(lef_signals)):
        problems.append(f"port {name} of the routed DEF has no pin in the abstract")
    for name in sorted(set(lef_signals) - set(design["pins"])):
        problems.append(f"pin {name} of the abstract is no port of the routed DEF")
    sides = defaultdict(int)
    for name in sorted(set(lef_signals) & set(design["pins"])):
        pin, port = lef_signals[name], design["pins"][name]
        if pin["direction"] != port["direction"]:
            problems.append(f"{name}: DIRECTION {pin['direction']} in the abstract, {port['direction']} in the DEF")
        lef_shapes = sorted((layer, rect_key(rect)) for layer, rect in pin["rects"])
        def_shapes = sorted((layer, rect_key(rect)) for layer, rect in port["rects"])
        if lef_shapes != def_shapes:
            problems.append(f"{name}: shape {lef_shapes} in the abstract, {def_shapes} in the routed DEF")
        if pin["vias"]:
            problems.append(f"{name}: the abstract's pin holds vias")
        for layer, _ in pin["rects"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{name}: pin on {layer}, which is no signal layer")
        found = pin_side(pin["rects"], (width, height))
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            problems.append(f"{name}: no edge is specified for this port")
        elif found != {expected}:
            problems.append(f"{name}: on the {', '.join(sorted(found)) or 'inside, on no'} edge, "
                            f"specified on the {expected}")
        else:
            sides[expected] += 1
    figure = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    report.result("lef pins", problems, f"{len(lef_signals)} ports, shapes as the routed DEF ({figure})")

    # Obstructions
    problems = []
    used = {layer for layer, box in design["layers"].items() if box[0] is not None and layer in ROUTING_LAYERS}
    for layer in (layer for layer in ROUTING_LAYERS if layer in used):
        box = tuple(value / scale for value in design["layers"][layer])
        rects = macro["obstructions"].get(layer, [])
        if not rects:
            problems.append(f"{layer} carries wires of the block and has no obstruction")
        elif not covered(box, rects):
            problems.append(f"the obstruction on {layer} does not cover the wires' extent "
                            f"{tuple(round(value, 3) for value in box)}")
    for layer in sorted(set(macro["obstructions"]) & set(ROUTING_LAYERS) - used):
        problems.append(f"obstruction on {layer}, which the block leaves free")
    report.result("lef obstructions", problems,
                  f"{', '.join(layer for layer in ROUTING_LAYERS if layer in used)} covered over the wires' extent")

    # Supply pins and taps
    problems = []
    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in supply_uses}
    try:
        with open(arguments.config, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ParseError(f"cannot read the supply taps from {arguments.config}: {error}")
    if not sources:
        raise ParseError(f"{arguments.config} has no [power] sources")
    for net in sorted(sources):
        if net not in supply:
            problems.append(f"{net} has taps in {arguments.config} and no supply pin in the abstract")
            continue
        expected_use = "GROUND" if re.search(r"SS|GND", net) else "POWER"
        if supply[net]["use"] != expected_use:
            problems.append(f"{net}: USE {supply[net]['use']}, expected {expected_use}")
        taps = sources[net]
        south = sum(1 for _, _, y in taps if y < height / 2)
        if len(taps) != TAPS_PER_RAIL or south != TAPS_PER_RAIL // 2:
            problems.append(f"{net}: {len(taps)} taps, {south} of them on the south half; expected "
                            f"{TAPS_PER_RAIL}, half on each of the north and south edges")
        for layer, x, y in taps:
            own = [rect for rect_layer, rect in supply[net]["rects"] if rect_layer == layer]
            if not any(inside((x, y), rect) for rect in own):
                problems.append(f"{net} tap ({x}, {y}) on {layer} lies on no {layer} shape of the {net} pin")
            for other in sorted(set(supply) - {net}):
                if any(inside((x, y), rect) for rect_layer, rect in supply[other]["rects"] if rect_layer == layer):
                    problems.append(f"{net} tap ({x}, {y}) on {layer} lies on a shape of {other}")
        lef_top = sorted(rect_key(rect) for rect_layer, rect in supply[net]["rects"] if rect_layer == SUPPLY_LAYER)
        def_top = sorted(rect_key(tuple(value / scale for value in rect))
                         for rect in design["supply"].get(net, {}).get(SUPPLY_LAYER, []))
        if lef_top != def_top:
            missing = sorted(set(def_top) - set(lef_top))
            extra = sorted(set(lef_top) - set(def_top))
            problems.append(f"{net}: {len(lef_top)} {SUPPLY_LAYER} shapes in the abstract against {len(def_top)} "
                            f"in the routed DEF (missing {missing[:2]}, extra {extra[:2]})")
    for net in sorted(set(supply) - set(sources)):
        problems.append(f"supply pin {net} has no taps in {arguments.config}")
    report.result("lef supply", problems,
                  f"{' and '.join(f'{len(sources[net])} {net}' for net in sorted(sources))} taps each on a "
                  f"{SUPPLY_LAYER} shape of its own net, {SUPPLY_LAYER} shapes as the routed DEF")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\s*\n)|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        return next((group for group in self.groups if group.kind == kind), None)

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    return parse_liberty(read_text(path, "Liberty"), path)


def parse_liberty(text, path):
    tokens = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise ParseError(f"{path}:{line}: unparsed Liberty text {rest[:40]!r}")
            break
        position = match.end()
        if match.group(2) is not None:
            tokens.append(("string", match.group(2)[1:-1]))
        elif match.group(3):
            tokens.append((match.group(3), None))
        elif match.group(5):
            tokens.append(("word", match.group(5)))

    def value_list(index):
        values = []
        while tokens[index][0] != ")":
            if tokens[index][0] in ("word", "string"):
                values.append(tokens[index][1])
            elif tokens[index][0] != ",":
                raise ParseError(f"{path}: unexpected '{tokens[index][0]}' in a value list")
            index += 1
        return values, index + 1

    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            kind, word = tokens[index]
            if kind == "}":
                stack.pop()
                index += 1
                if not stack:
                    raise ParseError(f"{path}: more closing braces than groups")
                continue
            if kind == ";":
                index += 1
                continue
            if kind != "word":
                raise ParseError(f"{path}: unexpected '{kind}'")
            following = tokens[index + 1][0]
            if following == ":":
                stack[-1].attributes[word] = tokens[index + 2][1]
                index += 3
            elif following == "(":
                values, index = value_list(index + 2)
                if tokens[index][0] == "{":
                    group = Group(word, values)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].attributes.setdefault(word, values)
            else:
                raise ParseError(f"{path}: unparsed Liberty statement at '{word}'")
    except IndexError:
        raise ParseError(f"{path}: the Liberty file ends inside a statement")
    if len(stack) != 1:
        raise ParseError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.all("library")
    if len(libraries) != 1:
        raise ParseError(f"{path} holds {len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [float(item) for value in values for item in value.replace("\\", " ").split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0] if group.names else "scalar")
        self.variables = []
        self.indices = []
        for axis in ("1", "2"):
            values = group.attributes.get(f"index_{axis}") or (template and template.attributes.get(f"index_{axis}"))
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if values:
                self.variables.append(variable)
                self.indices.append(numbers(values))
        raw = numbers(group.attributes.get("values", []))
        columns = len(self.indices[1]) if len(self.indices) == 2 else 1
        if not raw or (self.indices and len(raw) != len(self.indices[0]) * columns):
            raise ParseError(f"a table of template {group.names} has {len(raw)} values for its indices")
        self.values = [raw[row * columns:(row + 1) * columns] for row in range(len(raw) // columns)]

    def at(self, **conditions):
        def locate(axis, value):
            index = self.indices[axis]
            if len(index) == 1:
                return 0, 0, 0.0
            low = max(0, min(len(index) - 2, next((i for i in range(len(index) - 1) if value < index[i + 1]),
                                                  len(index) - 2)))
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        if not self.indices:
            return self.values[0][0]
        unknown = [variable for variable in self.variables if variable not in conditions]
        if unknown:
            raise ParseError(f"a table is indexed by {unknown}, which this check does not evaluate")
        values = [conditions[variable] for variable in self.variables]
        row_low, row_high, row_weight = locate(0, values[0])
        if len(self.indices) == 1:
            column = [row[0] for row in self.values]
            return column[row_low] + (column[row_high] - column[row_low]) * row_weight
        col_low, col_high, col_weight = locate(1, values[1])

        def across(row):
            return self.values[row][col_low] + (self.values[row][col_high] - self.values[row][col_low]) * col_weight

        return across(row_low) + (across(row_high) - across(row_low)) * row_weight


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        members = [group] if group.kind == "pin" else group.all("pin") if group.kind == "bus" else []
        for pin in members:
            if "direction" not in pin.attributes and "direction" in group.attributes:
                pin.attributes["direction"] = group.attributes["direction"]
            for name in pin.names:
                match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
                if match:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        pins[f"{match.group(1)}[{bit}]"] = pin
                else:
                    pins[name] = pin
    return pins


def read_sdc(path):
    """Per port: clocks with their max and min delay and whether a reference pin is named."""
    text = read_text(path, "SDC").replace("\\\n", " ")
    sdc = {"clocks": {}, "ports": defaultdict(dict), "constant": set(), "no_hold": set(),
           "load": {}, "driver": {}, "setup_uncertainty": {}, "hold_uncertainty": {}}

    def ports_of(line):
        match = re.search(r"\[get_ports \{([^}]*)\}\]\s*$", line)
        if not match:
            raise ParseError(f"{path}: no port list at the end of: {line[:120]}")
        return match.group(1).split()

    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            period = float(re.search(r"-period (\S+)", line).group(1))
            sdc["clocks"][name] = {"period": period, "ports": ports_of(line)}
        elif command == "set_clock_uncertainty":
            words = line.split()
            side = {"-setup": "setup_uncertainty", "-hold": "hold_uncertainty"}.get(words[1])
            if side is None or len(words) != 4:
                raise ParseError(f"{path}: unparsed uncertainty: {line}")
            sdc[side][words[3].strip("{}")] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            sides = [side for side in ("max", "min") if f"-{side} " in line] or ["max", "min"]
            for port in ports_of(line):
                entry = sdc["ports"][port].setdefault(clock, {"reference": None})
                entry["direction"] = "input" if command == "set_input_delay" else "output"
                reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", line)
                if reference:
                    entry["reference"] = reference.group(1)
                for side in sides:
                    entry[side] = value
        elif command == "set_case_analysis":
            sdc["constant"].update(ports_of(line))
        elif command == "set_false_path" and "-hold" in line:
            match = re.search(r"-from \[get_ports \{([^}]*)\}\]", line)
            if match:
                sdc["no_hold"].update(match.group(1).split())
        elif command == "set_load":
            value = float(re.search(r"-pin_load (\S+)", line).group(1))
            for port in ports_of(line):
                sdc["load"][port] = value
        elif command == "set_driving_cell":
            cell = re.search(r"-lib_cell (\S+)", line).group(1)
            pin = re.search(r"-pin \{?(\w+)\}?", line).group(1)
            for port in ports_of(line):
                sdc["driver"][port] = (cell, pin)
        elif command in ("current_design", "set_propagated_clock", "set_max_delay", "set_false_path",
                         "set_timing_derate", "set_min_delay", "set_multicycle_path", "set_max_transition",
                         "set_max_fanout", "set_max_capacitance") or line.startswith("-"):
            pass
        else:
            raise ParseError(f"{path}: unparsed SDC command: {line[:120]}")
    if not sdc["clocks"] or not sdc["ports"]:
        raise ParseError(f"{path} creates no clock or delays no port")
    return sdc


def port_budget(name, clock_period):
    for pattern, budget in PORT_BUDGETS:
        if re.match(pattern, name):
            return clock_period * float(budget) if isinstance(budget, str) else budget
    return None


class Driver:
    """Transitions of the SDC's driving cell at a load, from the kit's library of a corner."""

    def __init__(self, corner, cell, pin):
        path = CELL_LIBRARY.format(CORNERS[corner][0])
        library = read_liberty(path)
        templates = {group.names[0]: group for group in library.all("lu_table_template")}
        found = [group for group in library.all("cell") if group.names == [cell]]
        output = found and next((item for item in found[0].all("pin") if item.names == [pin]), None)
        arc = output and output.first("timing")
        if not arc:
            raise ParseError(f"{path}: {cell} has no timing arc to {pin}")
        self.tables = {edge: Table(arc.first(f"{edge}_transition"), templates) for edge in ("rise", "fall")}

    def transition(self, edge, load):
        table = self.tables[edge]
        conditions = {variable: load if "capacitance" in variable else 0.0 for variable in table.variables}
        return table.at(**conditions)


def arcs_of(pin):
    arcs = defaultdict(list)
    for timing in pin.all("timing"):
        related = timing.attributes.get("related_pin", "")
        arcs[(timing.attributes.get("timing_type", "combinational"), related)].append(timing)
    return arcs


def table_worst(timing, kinds, templates, conditions, worst):
    values = []
    for kind, condition in zip(kinds, conditions):
        group = timing.first(kind)
        if group is not None:
            values.append(Table(group, templates).at(**condition))
    return worst(values) if values else None


def liberty_figures(corner, library, sdc, driver, name):
    """The figures that the checks compare: per port its arcs at the SDC's drive and load."""
    templates = {group.names[0]: group for group in library.all("lu_table_template")}
    cells = library.all("cell")
    if len(cells) != 1 or cells[0].names != [name]:
        raise ParseError(f"the {corner} view holds the cells {[cell.names for cell in cells]}, not {name} alone")
    pins = liberty_pins(cells[0])

    def slew(port, edge):
        pin = pins[port]
        load = float(pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0")))
        return driver.transition(edge, load)

    figures = {"pins": pins, "clocks": {}, "ports": {}, "period": {}}
    for clock, entry in sdc["clocks"].items():
        port = entry["ports"][0]
        if port not in pins:
            continue
        arcs = arcs_of(pins[port])
        clock_slew = slew(port, "rise")
        tree = {}
        for side in ("min", "max"):
            groups = arcs.get((f"{side}_clock_tree_path", ""), [])
            if groups:
                worst = min if side == "min" else max
                tree[side] = worst(table_worst(group, ("cell_rise",), templates,
                                               ({"input_net_transition": clock_slew},), worst) for group in groups)
        period = arcs.get(("minimum_period", port), [])
        figures["clocks"][clock] = {"flag": pins[port].attributes.get("clock") == "true", "tree": tree,
                                    "slew": clock_slew}
        if period:
            figures["period"][clock] = table_worst(period[0], ("rise_constraint",), templates, ({},), max)
    for port, pin in pins.items():
        arcs = arcs_of(pin)
        found = {}
        for clock, entry in sdc["clocks"].items():
            clock_port = entry["ports"][0]
            if clock_port not in pins:
                continue
            clock_slew = figures["clocks"][clock]["slew"]
            if pin.attributes.get("direction") == "input":
                data = {edge: slew(port, edge) for edge in ("rise", "fall")}
                conditions = [{"related_pin_transition": clock_slew, "constrained_pin_transition": data[edge]}
                              for edge in ("rise", "fall")]
                for check in ("setup", "hold"):
                    groups = arcs.get((f"{check}_rising", clock_port), [])
                    if groups:
                        found[(check, clock)] = max(table_worst(group, ("rise_constraint", "fall_constraint"),
                                                                templates, conditions, max) for group in groups)
            else:
                load = sdc["load"].get(port, 0.0)
                conditions = [{"input_net_transition": clock_slew, "total_output_net_capacitance": load}] * 2
                groups = arcs.get(("rising_edge", clock_port), [])
                late = [group for group in groups if "sdf_cond" not in group.attributes]
                early = [group for group in groups if "sdf_cond" in group.attributes]
                if late:
                    found[("late", clock)] = max(table_worst(group, ("cell_rise", "cell_fall"), templates,
                                                             conditions, max) for group in late)
                if early:
                    found[("early", clock)] = min(table_worst(group, ("cell_rise", "cell_fall"), templates,
                                                              conditions, min) for group in early)
        figures["ports"][port] = found
    return figures


STA_SCRIPT = """\
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top
read_spef $parasitics
read_sdc $constraints
foreach pin $references {
  puts "REFERENCE $pin"
  report_arrival -digits 6 [get_pins $pin]
}
"""


def reference_arrivals(arguments, design, sdc, corners):
    """Early and late clock arrival at each reference pin of the hand-off SDC, by corner, from OpenSTA."""
    pins = sorted({entry["reference"] for clocks in sdc["ports"].values() for entry in clocks.values()
                   if entry["reference"]})
    macros = sorted({master for master in design["components"].values() if master.startswith("RM_IHPSG13_")})
    with tempfile.TemporaryDirectory(prefix="check_views_") as work:
        return start_timer(arguments, corners, pins, macros, work)


def start_timer(arguments, corners, pins, macros, work):
    jobs = {}
    for corner in corners:
        cell_corner, _, _, macro_corner = CORNERS[corner]
        libraries = [CELL_LIBRARY.format(cell_corner)] + [MACRO_LIBRARY.format(macro, macro_corner)
                                                           for macro in macros]
        # One extraction written once serves every corner.
        extraction = corner if corner in arguments.spef_corners or len(arguments.spef_corners) != 1 \
            else arguments.spef_corners[0]
        parasitics = os.path.join(arguments.views, f"{arguments.name}_{extraction}.spef")
        for path in libraries + [parasitics]:
            if not os.path.exists(path):
                raise ParseError(f"the {corner} corner's reference arrival needs {path}, which is missing")
        # The hand-off SDC names the slow library for its driving cell, so each corner gets its own.
        constraints = os.path.join(work, f"func_{corner}.sdc")
        with open(constraints, "w") as stream:
            stream.write(re.sub(r"-library \S+", f"-library sg13g2_stdcell_{cell_corner}",
                                read_text(arguments.sdc, "SDC")))
        script = os.path.join(work, f"reference_{corner}.tcl")
        with open(script, "w") as stream:
            stream.write(f"set libraries {{{' '.join(libraries)}}}\n")
            stream.write(f"set netlist {{{os.path.abspath(arguments.netlist)}}}\n")
            stream.write(f"set top {{{arguments.name}}}\n")
            stream.write(f"set parasitics {{{os.path.abspath(parasitics)}}}\n")
            stream.write(f"set constraints {{{constraints}}}\n")
            stream.write("set references [list " + " ".join(f"{{{pin}}}" for pin in pins) + "]\n")
            stream.write(STA_SCRIPT)
        try:
            jobs[corner] = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit", script],
                                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
        except OSError as error:
            raise ParseError(f"cannot start OpenSTA (sta): {error.strerror}")
    try:
        return timer_arrivals(jobs, pins)
    finally:
        for job in jobs.values():
            if job.poll() is None:
                job.kill()
                job.wait()


def timer_arrivals(jobs, pins):
    arrivals = {}
    for corner, job in jobs.items():
        try:
            output, _ = job.communicate(timeout=STA_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise ParseError(f"OpenSTA took over {STA_TIMEOUT} s on the {corner} corner")
        if job.returncode != 0 or re.search(r"^Error", output, re.M):
            tail = " | ".join(output.strip().splitlines()[-3:])
            raise ParseError(f"OpenSTA failed on the {corner} corner (exit {job.returncode}): {tail}")
        found = {}
        pin = None
        for line in output.splitlines():
            if line.startswith("REFERENCE "):
                pin = line.split(" ", 1)[1]
                continue
            match = re.match(r"\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)", line.strip())
            if pin and match:
                found.setdefault(pin, {})[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        for pin in pins:
            if pin not in found:
                raise ParseError(f"OpenSTA gave no rising clock arrival at {pin} on the {corner} corner")
        arrivals[corner] = found
    return arrivals


def timed_checks(port, entry, sdc):
    if entry["direction"] == "input":
        return (["setup"] if "max" in entry else []) + \
            (["hold"] if "min" in entry and port not in sdc["no_hold"] else [])
    return (["late"] if "max" in entry else []) + (["early"] if "min" in entry else [])


def check_liberty(arguments, design, report):
    sdc = read_sdc(arguments.sdc)
    cells = set(sdc["driver"].values())
    if len(cells) != 1:
        raise ParseError(f"{arguments.sdc} names {len(cells)} driving cells; this check reads one")
    cell, pin = cells.pop()
    views = {}
    for corner in arguments.liberty_corners:
        path = os.path.join(arguments.views, f"{arguments.name}_{corner}.lib")
        library = read_liberty(path)
        views[corner] = (path, library, liberty_figures(corner, library, sdc, Driver(corner, cell, pin), arguments.name))
    budget_corners = [corner for corner in arguments.liberty_corners
                      if corner == BUDGET_CORNER or corner in HOLD_CORNERS]
    arrivals = reference_arrivals(arguments, design, sdc, budget_corners)

    # Ports that drive nothing in the layout have no arcs, and are left out of the timed ports.
    ports = design["pins"]
    loose = {name for name, port in ports.items() if port["direction"] == "INPUT"
             and design["nets"].get(port["net"], {}).get("terminals", set()) <= {("PIN", name)}}
    timed = {port: clocks for port, clocks in sdc["ports"].items() if port not in sdc["constant"] | loose}
    held = ", ".join(sorted(sdc["constant"]))

    for corner, (path, library, figures) in views.items():
        problems = []
        if library.names != [f"{arguments.name}_{corner}"]:
            problems.append(f"library is named {library.names}, not {arguments.name}_{corner}")
        _, voltage, temperature, _ = CORNERS[corner]
        for key, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
            found = library.attributes.get(key)
            if found is None or abs(float(found) - value) > 1e-6:
                problems.append(f"{key} is {found}, the {corner} corner has {value}")
        pins = figures["pins"]
        for name in sorted(set(ports) - set(pins)):
            problems.append(f"port {name} of the routed DEF has no pin")
        for name in sorted(set(pins) - set(ports)):
            problems.append(f"pin {name} is no port of the routed DEF")
        for name in sorted(set(ports) & set(pins)):
            direction = pins[name].attributes.get("direction")
            if direction != ports[name]["direction"].lower():
                problems.append(f"{name}: direction {direction}, {ports[name]['direction']} in the routed DEF")
        for clock in sorted(sdc["clocks"]):
            entry = figures["clocks"].get(clock)
            if entry is None:
                problems.append(f"clock {clock}: its port has no pin")
                continue
            if not entry["flag"]:
                problems.append(f"clock {clock}: its pin is not marked as a clock")
            for side in ("min", "max"):
                if side not in entry["tree"]:
                    problems.append(f"clock {clock}: no {side}_clock_tree_path arc")
            if clock not in figures["period"]:
                problems.append(f"clock {clock}: no minimum_period")
            elif corner == BUDGET_CORNER and figures["period"][clock] > sdc["clocks"][clock]["period"] + TOLERANCE:
                problems.append(f"clock {clock}: minimum period {figures['period'][clock]:.3f} ns is over its "
                                f"{sdc['clocks'][clock]['period']} ns")
        report.result(f"liberty {corner} pins", problems,
                      f"{len(pins)} pins as the routed DEF, clocks {', '.join(sorted(figures['clocks']))}, "
                      f"{voltage} V {temperature:g} C")

        problems = []
        count = 0
        for port, clocks in sorted(timed.items()):
            for clock, entry in sorted(clocks.items()):
                for side in timed_checks(port, entry, sdc):
                    count += 1
                    if (side, clock) not in figures["ports"].get(port, {}):
                        arc = {"setup": "setup_rising", "hold": "hold_rising"}.get(side, f"rising_edge ({side})")
                        problems.append(f"{port}: timed against {clock} and has no {arc} arc from it")
        report.result(f"liberty {corner} arcs", problems,
                      f"{count} arcs of {len(timed)} timed ports; held constant: {held}; "
                      f"driving nothing: {len(loose)} ({', '.join(sorted(loose)[:3])}{', ...' if len(loose) > 3 else ''})")

    # Budgets at the reference register's clock arrival
    for corner in budget_corners:
        figures = views[corner][2]
        sides = {"setup", "late"} if corner == BUDGET_CORNER else set()
        sides |= {"hold", "early"} if corner in HOLD_CORNERS else set()
        problems = []
        worst = {}
        for reference, clocks in sorted(arrivals[corner].items()):
            for clock, (early, late) in clocks.items():
                tree = figures["clocks"].get(clock, {}).get("tree", {})
                print(f"note: {corner}: {clock} reaches the reference register {reference} at {early:.3f} (early) "
                      f"and {late:.3f} ns (late); the view's clock tree paths give {tree.get('min', float('nan')):.3f}"
                      f" to {tree.get('max', float('nan')):.3f} ns")
        for port, clocks in sorted(timed.items()):
            for clock, entry in sorted(clocks.items()):
                period = sdc["clocks"][clock]["period"]
                budget = port_budget(port, period)
                if budget is None:
                    problems.append(f"{port}: no budget is specified for this port")
                    continue
                if abs(entry.get("max", budget) - budget) > 1e-3:
                    problems.append(f"{port}: the hand-off SDC gives {entry['max']} ns outside, the specification "
                                    f"{budget:.4g} ns")
                if entry["reference"] and clock not in arrivals[corner][entry["reference"]]:
                    problems.append(f"{port}: OpenSTA gave no {clock} arrival at {entry['reference']}")
                    continue
                early, late = arrivals[corner][entry["reference"]][clock] if entry["reference"] else (0.0, 0.0)
                setup = sdc["setup_uncertainty"].get(clock, 0.0)
                hold = sdc["hold_uncertainty"].get(clock, 0.0)
                minimum = entry.get("min", 0.0)
                allowed = {
                    "setup": (period - setup - budget - late, "<="),
                    "hold": (early + minimum - hold, "<="),
                    "late": (period - setup - budget + early, "<="),
                    "early": (late + hold - minimum, ">="),
                }
                names = {"setup": "setup", "hold": "hold", "late": "clock-to-output",
                         "early": "early clock-to-output"}
                for side in timed_checks(port, entry, sdc):
                    if side not in sides or (side, clock) not in figures["ports"].get(port, {}):
                        continue
                    value = figures["ports"][port][(side, clock)]
                    limit, sense = allowed[side]
                    margin = limit - value if sense == "<=" else value - limit
                    key = (names[side], re.sub(r"\d+", "N", port.split("[")[0]))
                    if key not in worst or margin < worst[key][0]:
                        worst[key] = (margin, port)
                    if margin < -TOLERANCE:
                        problems.append(f"{port}: {names[side]} {value:.3f} ns, the budget allows {sense} "
                                        f"{limit:.3f} ns ({budget:.4g} ns outside, {clock} at the reference "
                                        f"register {early:.3f}..{late:.3f} ns)")
        tightest = {}
        for (rule, group), (margin, port) in worst.items():
            if rule not in tightest or margin < tightest[rule][0]:
                tightest[rule] = (margin, port)
        figure = "; ".join(f"{rule} {margin:.3f} ns ({port})" for rule, (margin, port) in sorted(tightest.items()))
        report.result(f"liberty {corner} budgets", problems,
                      f"{', '.join(names[side] for side in ('setup', 'late', 'hold', 'early') if side in sides)} "
                      f"within the budgets; least margin: {figure}")

    # Corners against each other
    if len(views) > 1:
        problems = []
        order = [corner for corner in ("fast", "typ", "slow") if corner in views]
        digests = defaultdict(list)
        for corner in order:
            with open(views[corner][0], "rb") as stream:
                digests[hashlib.sha256(stream.read()).hexdigest()].append(corner)
        for corners in digests.values():
            if len(corners) > 1:
                problems.append(f"the views of {', '.join(corners)} are the same file")

        def rising(label, values):
            if None not in values and any(first >= second for first, second in zip(values, values[1:])):
                problems.append(f"{label}: {' / '.join(f'{value:.3f}' for value in values)} ns at "
                                f"{' / '.join(order)}, not rising towards the slow corner")
            return None not in values

        compared = 0
        for port in sorted(ports):
            for clock in sdc["clocks"]:
                compared += rising(f"{port} clock-to-output", [views[corner][2]["ports"].get(port, {}).get(
                    ("late", clock)) for corner in order])
        for clock in sorted(sdc["clocks"]):
            rising(f"{clock} insertion delay", [views[corner][2]["clocks"].get(clock, {}).get("tree", {}).get("max")
                                                for corner in order])
            rising(f"{clock} minimum period", [views[corner][2]["period"].get(clock) for corner in order])
        if not compared:
            problems.append("no output has a clock-to-output arc in every view")
        periods = " / ".join(f"{views[corner][2]['period'].get('core_clk', float('nan')):.3f}" for corner in order)
        report.result("liberty corners", problems,
                      f"{compared} clock-to-output arcs rise from {' to '.join(order)}; core_clk minimum period "
                      f"{periods} ns")


# NETLIST
VERILOG_TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][\w]+|\d+)|(\S))",
                           re.S)


def read_verilog(path):
    text = read_text(path, "netlist")
    modules = {}
    module = None
    statement = []

    def finish(tokens):
        nonlocal module
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            module = {"name": tokens[1], "ports": {}, "wires": set(), "instances": {}, "connections": set()}
            modules[tokens[1]] = module
            return
        if module is None:
            raise ParseError(f"{path}: a statement outside a module: {' '.join(tokens[:6])}")
        if head in ("input", "output", "inout", "wire"):
            index = 1
            bits = [None]
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                bits = list(range(min(high, low), max(high, low) + 1))
                index = 6
            for name in tokens[index:]:
                if name == ",":
                    continue
                names = [name] if bits == [None] else [f"{name}[{bit}]" for bit in bits]
                for item in names:
                    if head == "wire":
                        module["wires"].add(item)
                    else:
                        module["ports"][item] = head
            return
        if head == "assign":
            raise ParseError(f"{path}: an assign statement, which this check does not read: {' '.join(tokens[:8])}")
        master, name = head, tokens[1]
        if tokens[2] != "(":
            raise ParseError(f"{path}: unparsed statement: {' '.join(tokens[:8])}")
        module["instances"][name] = master
        index = 3
        while index < len(tokens) - 1:
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise ParseError(f"{path}: unparsed connection of {name}: {' '.join(tokens[index:index + 6])}")
            pin = tokens[index + 1]
            close = index + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[close], 0)
                close += 1
            inner = tokens[index + 3:close - 1]
            nets = []
            position = 0
            while position < len(inner):
                token = inner[position]
                if token in ("{", "}", ","):
                    position += 1
                    continue
                if position + 3 < len(inner) and inner[position + 1] == "[" and inner[position + 3] == "]":
                    nets.append(f"{token}[{inner[position + 2]}]")
                    position += 4
                else:
                    nets.append(token)
                    position += 1
            for offset, net in enumerate(nets):
                bit = pin if len(nets) == 1 and inner[:1] != ["{"] else f"{pin}[{len(nets) - 1 - offset}]"
                if not re.match(r"\d", net):
                    module["connections"].add((name, bit, net))
            index = close

    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1):
            continue
        token = match.group(2)
        token = token[1:] if token else match.group(3) or match.group(4) or match.group(5)
        if token == ";":
            finish(statement)
            statement = []
        elif token == "endmodule":
            finish(statement)
            statement = []
            module = None
        else:
            statement.append(token)
    if statement:
        raise ParseError(f"{path}: the netlist ends inside a statement")
    return modules


def check_netlist(arguments, design, report):
    modules = read_verilog(arguments.netlist)
    if list(modules) != [arguments.name]:
        raise ParseError(f"{arguments.netlist} holds the modules {sorted(modules)}, not {arguments.name} alone")
    module = modules[arguments.name]
    problems = []

    # Ports
    for name in sorted(set(design["pins"]) - set(module["ports"])):
        problems.append(f"port {name} of the routed DEF is no port of the netlist")
    for name in sorted(set(module["ports"]) - set(design["pins"])):
        problems.append(f"port {name} of the netlist is no port of the routed DEF")
    for name in sorted(set(module["ports"]) & set(design["pins"])):
        if module["ports"][name] != design["pins"][name]["direction"].lower():
            problems.append(f"{name}: {module['ports'][name]} in the netlist, {design['pins'][name]['direction']} "
                            f"in the routed DEF")

    # Instances
    placed = {name: master for name, master in design["components"].items()
              if not NETLIST_DROPPED_MASTERS.match(master)}
    dropped = len(design["components"]) - len(placed)
    instances = module["instances"]
    for name in sorted(set(placed) - set(instances)):
        problems.append(f"instance {name} ({placed[name]}) of the routed DEF is not in the netlist")
    for name in sorted(set(instances) - set(placed)):
        problems.append(f"instance {name} ({instances[name]}) of the netlist is not in the routed DEF"
                        + (" as a connected cell" if name in design["components"] else ""))
    for name in sorted(set(instances) & set(placed)):
        if instances[name] != placed[name]:
            problems.append(f"instance {name}: {instances[name]} in the netlist, {placed[name]} in the routed DEF")

    # Nets and connections
    nets = module["wires"] | set(module["ports"])
    for name in sorted(set(design["nets"]) - nets):
        problems.append(f"net {name} of the routed DEF is not in the netlist")
    for name in sorted(nets - set(design["nets"])):
        problems.append(f"net {name} of the netlist is not in the routed DEF")
    layout = set()
    for net, entry in design["nets"].items():
        for instance, pin in entry["terminals"]:
            if instance != "PIN":
                layout.add((instance, pin, net))
    for connection in sorted(layout - module["connections"])[:SHOWN]:
        problems.append(f"{connection[0]}/{connection[1]} is on net {connection[2]} in the routed DEF only")
    for connection in sorted(module["connections"] - layout)[:SHOWN]:
        problems.append(f"{connection[0]}/{connection[1]} is on net {connection[2]} in the netlist only")
    differing = len(layout ^ module["connections"])
    if differing > 2 * SHOWN:
        problems.append(f"{differing} connections differ in all")
    report.result("netlist", problems,
                  f"{len(instances)} instances ({len(design['components'])} in the routed DEF less {dropped} fill "
                  f"cells), {len(nets)} nets, {len(layout)} connections, {len(module['ports'])} ports as the "
                  f"routed DEF")


# SPEF
def read_spef(path):
    names = {}
    nets = {}
    header = {}
    section = None
    current = None
    with open_lines(path, "SPEF") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                section = "net"
                name = plain(names.get(words[1], words[1]))
                if name in nets:
                    raise ParseError(f"{path}:{number}: net {name} has two *D_NET records")
                current = set()
                nets[name] = current
                continue
            if key == "*R_NET":
                raise ParseError(f"{path}:{number}: a reduced net, which this check does not read")
            if section == "names":
                if key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                    names[key] = words[1]
                    continue
                section = None
            if section == "ports":
                if len(words) >= 2 and words[1] in ("I", "O", "B"):
                    continue
                section = None
            if section == "net":
                if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = "net" if key == "*CONN" else "values"
                    continue
                if key in ("*I", "*P"):
                    reference = words[1]
                    if key == "*P":
                        current.add(("PIN", plain(names.get(reference, reference))))
                    else:
                        instance, _, pin = reference.rpartition(":")
                        current.add((plain(names.get(instance, instance)), pin))
                    continue
                if key == "*N":
                    continue
                raise ParseError(f"{path}:{number}: unparsed line in a net: {line.strip()[:80]}")
            if section == "values":
                if key in ("*CAP", "*RES", "*INDUC"):
                    continue
                if key == "*END":
                    section = None
                    continue
                if key[0].isdigit():
                    continue
                raise ParseError(f"{path}:{number}: unparsed line in a net's values: {line.strip()[:80]}")
            if key == "*END":
                section = None
                continue
            if key.startswith("*") and section is None and key not in ("*D_NET",):
                header[key] = " ".join(words[1:])
                continue
            if key.startswith("//"):
                continue
            raise ParseError(f"{path}:{number}: unparsed SPEF line: {line.strip()[:80]}")
    return header, nets


def check_spef(arguments, design, report):
    # A port's own pin shape is metal that the extraction sees, so a port net gets a record without wires too.
    wired = {name: entry for name, entry in design["nets"].items()
             if entry["wired"] or any(instance == "PIN" for instance, _ in entry["terminals"])}
    digests = {}
    for corner in arguments.spef_corners:
        path = os.path.join(arguments.views, f"{arguments.name}_{corner}.spef")
        header, nets = read_spef(path)
        problems = []
        if header.get("*DESIGN", "").strip('"') != arguments.name:
            problems.append(f"*DESIGN is {header.get('*DESIGN')}, not {arguments.name}")
        for name in sorted(set(wired) - set(nets)):
            problems.append(f"net {name} has metal in the routed DEF and no *D_NET")
        for name in sorted(set(nets) - set(wired)):
            problems.append(f"*D_NET {name} is " + ("a net without metal in the routed DEF" if name in design["nets"]
                                                    else "no net of the routed DEF"))
        differing = 0
        for name in sorted(set(nets) & set(wired)):
            if nets[name] != wired[name]["terminals"]:
                differing += 1
                if differing <= SHOWN:
                    extra = sorted(nets[name] - wired[name]["terminals"])[:2]
                    missing = sorted(wired[name]["terminals"] - nets[name])[:2]
                    problems.append(f"{name}: *CONN differs from the routed DEF (only in SPEF {extra}, "
                                    f"only in DEF {missing})")
        if differing > SHOWN:
            problems.append(f"{differing} nets' connections differ in all")
        with open(path, "rb") as stream:
            digest = hashlib.sha256()
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        digests.setdefault(digest.hexdigest(), []).append(corner)
        report.result(f"spef {corner}", problems,
                      f"{len(nets)} *D_NET records, one for each net of the routed DEF with wires or a port "
                      f"({len(design['nets']) - len(wired)} nets without metal), with the same connections")
    for corners in digests.values():
        if len(corners) > 1:
            print(f"note: the SPEF views of {', '.join(corners)} are the same file, one extraction")


def main():
    parser = argparse.ArgumentParser(description="The hand-off views held to the routed layout.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--name", default="sdvmux", help="the build's view name: views NAME.lef, NAME.v, NAME_CORNER.lib ..., of a cell NAME")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--only", default="lef,liberty,netlist,spef", help="checks to run, comma separated")
    parser.add_argument("--liberty-corners", default="slow,typ,fast")
    parser.add_argument("--spef-corners", default="nom")
    arguments = parser.parse_args()
    arguments.lef = os.path.join(arguments.views, f"{arguments.name}.lef")
    arguments.netlist = os.path.join(arguments.views, f"{arguments.name}.v")
    arguments.sdc = os.path.join(arguments.views, f"{arguments.name}_func.sdc")
    arguments.liberty_corners = [corner for corner in arguments.liberty_corners.split(",") if corner]
    arguments.spef_corners = [corner for corner in arguments.spef_corners.split(",") if corner]
    for corner in arguments.liberty_corners:
        if corner not in CORNERS:
            parser.error(f"unknown corner {corner}")
    checks = {"lef": check_lef, "liberty": check_liberty, "netlist": check_netlist, "spef": check_spef}
    selected = [name for name in arguments.only.split(",") if name]
    for name in selected:
        if name not in checks:
            parser.error(f"unknown check {name}")

    report = Report()
    try:
        design = read_def(arguments.def_file)
    except ParseError as error:
        print(f"FAIL def: {error}")
        sys.exit(1)
    for name in selected:
        try:
            checks[name](arguments, design, report)
        except ParseError as error:
            report.result(name, [f"cannot be checked: {error}"], "")
    count = len(report.failed)
    print(f"{count} check{'' if count == 1 else 's'} failed" if count else "every view check passed")
    sys.exit(1 if count else 0)


if __name__ == "__main__":
    main()
