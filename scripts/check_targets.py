#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
            os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
MACRO_LEF = os.path.join(KIT, "sg13g2_sram", "lef", "{}.lef")

ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
UTILIZATION_FLOOR = 51.5
UTILIZATION_CEILING = 52.0
MAX_CHAINS = 12
CHAIN_SPREAD_PCT = 1.0
GROUP_SPREAD_PCT = 5.0
TOP_SIGNAL_LAYER = "Metal5"

PIN_SIDES = [
    (r"ingress", "west"),
    (r"egress", "east"),
    (r"session_|ring_|core_clk$|core_rst_n$", "south"),
    (r"scan_|test_mode$", "north"),
]

SYNCHRONIZER_FIRST_STAGE = re.compile(r"(^|[./])meta(_reg)?(\\?\[[0-9]+\\?\])?(\$.*)?$")
CLOCK_MUX = re.compile(r"^u_core_clock_mux_([0-3])[./]u_mux$")
RING_CLOCK_MUX = re.compile(r"^u_ring_clock_mux[./]u_mux$")
PASS_THROUGH = {"A": re.compile(r"^sg13g2_(buf|dlygate4sd[0-9])_"), "CLK": re.compile(r"^sg13g2_s?lgcp_")}
INVERTER = re.compile(r"^sg13g2_inv_")


class ParseError(Exception):
    pass


# LEF
def read_lef(path, library):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read LEF {path}: {error}")
    macro = pin = site = layer = None
    in_port = in_properties = False
    for line in lines:
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if in_properties or key == "PROPERTYDEFINITIONS":
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if macro is None and site is None and layer is None:
            if key == "MACRO":
                macro = {"name": words[1], "class": None, "width": None, "height": None, "pins": {}}
            elif key == "SITE" and len(words) == 2:
                site = {"name": words[1]}
            elif key == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "routing": False}
            continue
        if layer is not None:
            if key == "TYPE" and words[1] == "ROUTING":
                layer["routing"] = True
            elif key == "END" and words[1:] == [layer["name"]]:
                if layer["routing"]:
                    library["routing_layers"].append(layer["name"])
                layer = None
            continue
        if site is not None:
            if key == "SIZE":
                library["sites"][site["name"]] = (float(words[1]), float(words[3]))
            elif key == "END" and words[1:] == [site["name"]]:
                site = None
            continue
        if pin is not None:
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "RECT" and in_port:
                pin["rects"].append(tuple(float(value) for value in words[-4:]))
            elif key == "END" and len(words) == 1:
                in_port = False
            elif key == "END" and words[1:] == [pin["name"]]:
                macro["pins"][pin["name"]] = pin
                pin = None
            continue
        if key == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE":
            macro["width"], macro["height"] = float(words[1]), float(words[3])
        elif key == "PIN":
            pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
        elif key == "END" and words[1:] == [macro["name"]]:
            if macro["class"] is None or macro["width"] is None:
                raise ParseError(f"macro {macro['name']} in {path} has no SIZE or CLASS")
            library["macros"][macro["name"]] = macro
            macro = None


# DEF
def def_statements(text, section):
    match = re.search(r"^\s*" + section + r"\s+\d+\s*;(.*?)^\s*END\s+" + section + r"\b", text, re.M | re.S)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ParseError(f"{path} has no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}, "blockages": [], "routed_layers": Counter()}

    for row in re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                          r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))

    for tokens in def_statements(text, "COMPONENTS"):
        if tokens[0] != "-":
            continue
        component = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                component.update(status=token, x=int(tokens[index + 2]) / scale,
                                 y=int(tokens[index + 3]) / scale, orient=tokens[index + 5])
            if token == "HALO":
                offset = 2 if tokens[index + 1] == "SOFT" else 1
                component["halo"] = tuple(int(value) / scale for value in tokens[index + offset:index + offset + 4])
        design["components"][tokens[1]] = component

    for tokens in def_statements(text, "PINS"):
        if tokens[0] != "-":
            continue
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "x": None, "y": None}
        for index, token in enumerate(tokens):
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if token == "NET":
                pin["net"] = following
            elif token == "DIRECTION":
                pin["direction"] = following
            elif token == "USE":
                pin["use"] = following
            elif token == "LAYER":
                pin["layers"].append(following)
            elif token in ("PLACED", "FIXED", "COVER") and following == "(" and pin["x"] is None:
                pin["x"] = int(tokens[index + 2]) / scale
                pin["y"] = int(tokens[index + 3]) / scale
        design["pins"][tokens[1]] = pin

    for tokens in def_statements(text, "BLOCKAGES"):
        if "PLACEMENT" not in tokens:
            continue
        for index, token in enumerate(tokens):
            if token == "RECT":
                x1, y1, x2, y2 = (int(tokens[index + offset]) / scale for offset in (2, 3, 6, 7))
                design["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    for tokens in def_statements(text, "NETS"):
        if tokens[0] != "-":
            continue
        terminals = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            terminals.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        use = "SIGNAL"
        for position, token in enumerate(tokens[index:], index):
            if token == "USE":
                use = tokens[position + 1]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") and position + 1 < len(tokens):
                design["routed_layers"][tokens[position + 1]] += 1
        design["nets"][tokens[1]] = {"terminals": terminals, "use": use}
    if not design["components"] or not design["nets"]:
        raise ParseError(f"{path} has no COMPONENTS or NETS")
    return design


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, figure):
        status = "PASS" if passed else "FAIL"
        if not passed:
            self.failed.append(name)
        print(f"{status} {name}: {figure}")

    def info(self, name, figure):
        print(f"INFO {name}: {figure}")


def spread_pct(values):
    return 100.0 * (max(values) - min(values)) / min(values) if min(values) > 0 else float("inf")


# OUTLINE AND UTILIZATION
def check_outline(design, library, report, frozen):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    aspect = width / height
    report.result("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                  f"die {width:.2f} x {height:.2f} um, aspect {aspect:.4f} against 3:2 within "
                  f"{100 * ASPECT_TOLERANCE:.1f}%")

    if not design["rows"]:
        raise ParseError("the DEF has no ROW, so the core area is unknown")
    for row in design["rows"]:
        if row[0] not in library["sites"]:
            raise ParseError(f"site {row[0]} is in no LEF")
    boxes = row_boxes(design, library)
    left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
    right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
    core_area = (right - left) * (top - bottom)
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        master = library["macros"][component["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"] != "CORE SPACER":
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figure = (f"{utilization:.2f}% of a core of {core_area / 1e6:.3f} mm2 (cells {cell_area / 1e6:.3f} mm2, "
              f"macros {macro_area / 1e6:.3f} mm2), band {UTILIZATION_FLOOR:.1f}% to {UTILIZATION_CEILING:.1f}%")
    if frozen:
        report.result("utilization", UTILIZATION_FLOOR <= round(utilization, 2) <= UTILIZATION_CEILING, figure)
    else:
        report.info("utilization", figure + " (outline not frozen: reported only)")


# PIN SIDES
def check_pins(design, report):
    x1, y1, x2, y2 = design["die"]
    wrong, unruled, unplaced = [], [], []
    counts = Counter()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        distances = {"west": pin["x"] - x1, "east": x2 - pin["x"], "south": pin["y"] - y1, "north": y2 - pin["y"]}
        side = min(distances, key=distances.get)
        rule = next((wanted for pattern, wanted in PIN_SIDES if re.match(pattern, name)), None)
        if rule is None:
            unruled.append(name)
        elif rule != side:
            wrong.append(f"{name} on the {side}")
        counts[side] += 1
    problems = wrong + [f"{name} has no rule" for name in unruled] + [f"{name} not placed" for name in unplaced]
    figure = ", ".join(f"{counts[side]} {side}" for side in ("west", "east", "south", "north"))
    if problems:
        figure += f"; {len(problems)} wrong, such as {', '.join(problems[:6])}"
    report.result("pin sides", not problems, figure)


# MACROS
def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def placed_point(component, master, x, y):
    width, height = master["width"], master["height"]
    orient = component["orient"]
    local = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
    return component["x"] + local[0], component["y"] + local[1]


def pin_edge(component, master):
    points = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        points.append(placed_point(component, master, (x1 + x2) / 2, (y1 + y2) / 2))
    left, bottom, right, top = placed_box(component, master)
    mean_x = sum(point[0] for point in points) / len(points)
    mean_y = sum(point[1] for point in points) / len(points)
    distances = {"west": mean_x - left, "east": right - mean_x, "south": mean_y - bottom, "north": top - mean_y}
    return min(distances, key=distances.get)


def row_boxes(design, library):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, site_height = library["sites"][site]
        boxes.append((x, y, x + (count_x - 1) * step_x + site_width, y + (count_y - 1) * step_y + site_height))
    return boxes


def row_gaps(design, library, box):
    # Rows cut back around a macro keep cells off it as a halo does: the gap to the nearest
    # row on each side, zero where a row runs under the macro.
    left, bottom, right, top = box
    gaps = {"west": float("inf"), "east": float("inf"), "south": float("inf"), "north": float("inf")}
    for x1, y1, x2, y2 in row_boxes(design, library):
        beside = y1 < top and y2 > bottom
        above_below = x1 < right and x2 > left
        if beside and above_below:
            return dict.fromkeys(gaps, 0.0)
        if beside and x2 <= left:
            gaps["west"] = min(gaps["west"], left - x2)
        if beside and x1 >= right:
            gaps["east"] = min(gaps["east"], x1 - right)
        if above_below and y2 <= bottom:
            gaps["south"] = min(gaps["south"], bottom - y2)
        if above_below and y1 >= top:
            gaps["north"] = min(gaps["north"], y1 - top)
    return gaps


def check_macros(design, library, report):
    macros = {name: component for name, component in design["components"].items()
              if library["macros"][component["master"]]["class"].startswith("BLOCK")}
    if not macros:
        report.result("macro keep-outs", False, "no macro in the layout")
        report.result("macro orientation", False, "no macro in the layout")
        return

    pins_of = defaultdict(list)
    for net_name, net in design["nets"].items():
        for component, pin in net["terminals"]:
            if component in macros:
                pins_of[component].append((pin, net_name))

    # Keep-outs
    die_left, die_bottom, die_right, die_top = design["die"]
    keepout_problems, keepout_widths = [], []
    for name, component in sorted(macros.items()):
        master = library["macros"][component["master"]]
        left, bottom, right, top = placed_box(component, master)
        widths = dict(zip(("west", "south", "east", "north"), component["halo"] or (0, 0, 0, 0)))
        for x1, y1, x2, y2 in design["blockages"]:
            if x1 < left <= x2 + 0.5 and y1 < top and y2 > bottom:
                widths["west"] = max(widths["west"], left - x1)
            if x1 - 0.5 <= right < x2 and y1 < top and y2 > bottom:
                widths["east"] = max(widths["east"], x2 - right)
            if y1 < bottom <= y2 + 0.5 and x1 < right and x2 > left:
                widths["south"] = max(widths["south"], bottom - y1)
            if y1 - 0.5 <= top < y2 and x1 < right and x2 > left:
                widths["north"] = max(widths["north"], y2 - top)
        gaps = row_gaps(design, library, (left, bottom, right, top))
        for side in widths:
            widths[side] = max(widths[side], gaps[side])
        at_die_edge = {"west": left - die_left < 1, "east": die_right - right < 1,
                       "south": bottom - die_bottom < 1, "north": die_top - top < 1}
        for side, width in widths.items():
            if width <= 0 and not at_die_edge[side]:
                keepout_problems.append(f"{name} has none on the {side}")
            elif 0 < width < float("inf"):
                keepout_widths.append(width)
    figure = f"{len(macros)} macros"
    if keepout_widths:
        figure += f", keep-outs {min(keepout_widths):.1f} to {max(keepout_widths):.1f} um"
    if keepout_problems:
        figure += f"; {len(keepout_problems)} faults, such as {'; '.join(keepout_problems[:4])}"
    report.result("macro keep-outs", not keepout_problems, figure)

    # Orientation
    # Rule: no macro is turned by 90 degrees, so its Metal4 supply pins still cross the Metal5
    # stripes; and more than half of the cells on its signal nets (clock and nets over 64
    # terminals aside) lie on the pin side of the line through its centre.
    orientation_problems, shares = [], []
    for name, component in sorted(macros.items()):
        master = library["macros"][component["master"]]
        if component["orient"] not in ("N", "S", "FN", "FS"):
            orientation_problems.append(f"{name} turned ({component['orient']})")
            continue
        left, bottom, right, top = placed_box(component, master)
        centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
        edge = pin_edge(component, master)
        facing = total = 0
        for pin, net_name in pins_of[name]:
            if "CLK" in pin or master["pins"].get(pin, {}).get("use") in ("POWER", "GROUND", "CLOCK"):
                continue
            terminals = design["nets"][net_name]["terminals"]
            if len(terminals) > 64:
                continue
            for other, _ in terminals:
                cell = design["components"].get(other)
                if other == name or cell is None or cell["x"] is None or other in macros:
                    continue
                total += 1
                facing += {"south": cell["y"] < centre_y, "north": cell["y"] > centre_y,
                           "west": cell["x"] < centre_x, "east": cell["x"] > centre_x}[edge]
        share = facing / total if total else 0.0
        shares.append(f"{name} {component['orient']} pins {edge} {100 * share:.0f}%")
        if share <= 0.5:
            orientation_problems.append(f"{name} pins {edge}, {100 * share:.0f}% of its logic there")
    figure = "; ".join(shares[:11])
    if orientation_problems:
        figure = f"{len(orientation_problems)} faults: {'; '.join(orientation_problems[:6])}; " + figure
    report.result("macro orientation", not orientation_problems, figure)


# SCAN CHAINS
class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        for net_name, net in design["nets"].items():
            for terminal in net["terminals"]:
                self.net_of[terminal] = net_name

    def master(self, component):
        return self.design["components"][component]["master"]

    def direction(self, component, pin):
        return self.library["macros"][self.master(component)]["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(self, net_name):
        for component, pin in self.design["nets"][net_name]["terminals"]:
            if component != "PIN" and self.direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def clock_domain(self, component, pin):
        net_name = self.net_of.get((component, pin))
        inversions = 0
        for _ in range(200):
            if net_name is None:
                return "unconnected"
            driver = self.driver(net_name)
            if driver is None:
                return f"port {net_name}"
            name = driver[0]
            master = self.master(name)
            group = CLOCK_MUX.match(name)
            if group or RING_CLOCK_MUX.match(name):
                domain = f"group{group.group(1)}" if group else "ring"
                return domain + ("_inverted" if inversions % 2 else "")
            if INVERTER.match(master):
                inversions += 1
                net_name = self.net_of.get((name, "A"))
                continue
            follow = next((pin for pin, pattern in PASS_THROUGH.items() if pattern.match(master)), None)
            if follow is None:
                return f"cell {name}"
            net_name = self.net_of.get((name, follow))
        return "loop"

    def next_scan_element(self, net_name):
        # Scan paths may carry buffers, delay cells or inverter pairs from repair.
        ends, seen, frontier = [], set(), [(net_name, 0)]
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.design["nets"][current]["terminals"]:
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        ends.append(("port", pin, inversions))
                    continue
                master = self.master(component)
                if pin == "SCD":
                    ends.append(("flop", component, inversions))
                elif pin == "D" and master.startswith("sg13g2_dll"):
                    ends.append(("lockup", component, inversions))
                elif pin == "A" and (PASS_THROUGH["A"].match(master) or INVERTER.match(master)):
                    output = "X" if PASS_THROUGH["A"].match(master) else "Y"
                    following = self.net_of.get((component, output))
                    if following:
                        frontier.append((following, inversions + bool(INVERTER.match(master))))
        return ends


def trace_chains(design, library):
    netlist = Netlist(design, library)
    chains, problems = [], []
    scan_in_pins = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                          key=lambda name: int(re.search(r"\d+", name).group()))
    for pin in scan_in_pins:
        index = int(re.search(r"\d+", pin).group())
        net_name = design["pins"][pin]["net"]
        elements, visited = [], set()
        while True:
            if net_name is None or net_name not in design["nets"]:
                problems.append(f"chain {index} stops after {len(elements)} elements")
                break
            ends = netlist.next_scan_element(net_name)
            if len(ends) != 1:
                if elements or ends:
                    problems.append(f"chain {index} forks or stops after {len(elements)} elements ({len(ends)} ends)")
                break
            kind, name, inversions = ends[0]
            if inversions % 2:
                problems.append(f"chain {index} inverts before {name}")
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends on {name}")
                chains.append({"index": index, "elements": elements})
                break
            if name in visited:
                problems.append(f"chain {index} loops at {name}")
                break
            visited.add(name)
            clock_pin = "CLK" if kind == "flop" else "GATE_N"
            element = {"name": name, "kind": kind, "domain": netlist.clock_domain(name, clock_pin)}
            if kind == "lockup":
                reset = netlist.net_of.get((name, "RESET_B"))
                driver = netlist.driver(reset) if reset else None
                element["reset_tied_high"] = bool(driver and netlist.master(driver[0]).startswith("sg13g2_tiehi"))
            elements.append(element)
            net_name = netlist.net_of.get((name, "Q"))
    scan_flops = [name for name, component in design["components"].items()
                  if "SCD" in library["macros"][component["master"]]["pins"]]
    domains = {name: netlist.clock_domain(name, "CLK") for name in scan_flops}
    return chains, problems, domains


def domain_group(domain):
    match = re.match(r"group([0-3])$", domain)
    if match:
        return int(match.group(1))
    return 3 if domain == "ring" else None


def check_chains(design, library, chain_file, report):
    chains, problems, domains = trace_chains(design, library)
    lengths = [sum(1 for element in chain["elements"] if element["kind"] == "flop") for chain in chains]
    on_chains = {element["name"] for chain in chains for element in chain["elements"] if element["kind"] == "flop"}

    count_ok = 0 < len(chains) <= MAX_CHAINS and not problems and len(on_chains) == len(domains)
    figure = f"{len(chains)} chains traced from scan_in to scan_out, {len(on_chains)} of {len(domains)} scan flops on them"
    if problems:
        figure += f"; {'; '.join(problems[:4])}"
    report.result("scan chains", count_ok, figure)

    if lengths and min(lengths) > 0:
        spread = spread_pct(lengths)
        report.result("chain balance", spread <= CHAIN_SPREAD_PCT,
                      f"lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% (limit {CHAIN_SPREAD_PCT:.0f}%)")
    else:
        report.result("chain balance", False, "no chain with flops")

    groups = Counter()
    ungrouped = [name for name, domain in domains.items() if domain_group(domain) is None]
    for domain in domains.values():
        if domain_group(domain) is not None:
            groups[domain_group(domain)] += 1
    counts = [groups[group] for group in range(4)]
    if min(counts) > 0 and not ungrouped:
        spread = spread_pct(counts)
        report.result("stagger groups", spread <= GROUP_SPREAD_PCT,
                      f"flops {' / '.join(map(str, counts))}, spread {spread:.2f}% (limit {GROUP_SPREAD_PCT:.0f}%)")
    else:
        report.result("stagger groups", False, f"flops {' / '.join(map(str, counts))}, "
                      f"{len(ungrouped)} without a group, such as {', '.join(ungrouped[:3])}")

    crossings = lockups = 0
    faults = []
    for chain in chains:
        launcher = None
        latch = None
        for element in chain["elements"]:
            if element["kind"] == "lockup":
                lockups += 1
                if launcher is None or element["domain"] != launcher["domain"]:
                    faults.append(f"{element['name']} is not on its launching clock")
                if not element["reset_tied_high"]:
                    faults.append(f"{element['name']} has RESET_B not tied high")
                latch = element
                continue
            if launcher is not None and element["domain"] != launcher["domain"]:
                crossings += 1
                if latch is None:
                    faults.append(f"{launcher['name']} ({launcher['domain']}) to {element['name']} "
                                  f"({element['domain']}) without a lockup")
            launcher, latch = element, None
        if launcher is not None and SYNCHRONIZER_FIRST_STAGE.search(launcher["name"]):
            faults.append(f"chain {chain['index']} ends on synchronizer stage {launcher['name']}")
    figure = f"{crossings} group or domain crossings, {lockups} lockup latches"
    if faults:
        figure += f"; {len(faults)} faults, such as {'; '.join(faults[:4])}"
    report.result("lockup crossings", bool(chains) and not faults, figure)

    if chain_file:
        try:
            described = json.load(open(chain_file))["chains"]
            stated = {chain["index"]: ([element["name"] for element in chain["elements"]], chain["length"])
                      for chain in described}
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise ParseError(f"cannot read chain file {chain_file}: {error}")
        differences = []
        for chain, length in zip(chains, lengths):
            names = [element["name"] for element in chain["elements"]]
            if chain["index"] not in stated:
                differences.append(f"chain {chain['index']} missing")
            elif stated[chain["index"]] != (names, length):
                differences.append(f"chain {chain['index']} states length {stated[chain['index']][1]}, traced {length}"
                                   if stated[chain["index"]][1] != length else f"chain {chain['index']} order differs")
        if len(stated) != len(chains):
            differences.append(f"{len(stated)} chains described, {len(chains)} traced")
        report.result("chain file", not differences,
                      f"{os.path.basename(chain_file)} {'agrees with' if not differences else 'differs from'} the layout"
                      + (f": {'; '.join(differences[:4])}" if differences else ""))


# ROUTING LAYERS
def check_layers(design, library, settings_files, report):
    layers = library["routing_layers"]
    if TOP_SIGNAL_LAYER not in layers:
        raise ParseError(f"{TOP_SIGNAL_LAYER} is not a routing layer of the technology LEF")
    top_rank = layers.index(TOP_SIGNAL_LAYER)
    settings = {}
    for path in settings_files:
        try:
            text = open(path).read()
        except OSError as error:
            raise ParseError(f"cannot read settings {path}: {error}")
        for low, high in re.findall(r"set_routing_layers\b[^\n]*?-signal\s+\{?(\w+)-(\w+)", text):
            settings["signal layers"] = (low, high)
        for name, value in re.findall(r"\b(MIN|MAX)_ROUTING_LAYER\b\)?\s*(?:[?:]?=)?\s*\"?(\w+)", text):
            settings[name] = value
    if "signal layers" in settings:
        low, high = settings["signal layers"]
    elif "MAX" in settings:
        low, high = settings.get("MIN", layers[0]), settings["MAX"]
    else:
        low = high = None
    problems = []
    if high is not None:
        if high not in layers or low not in layers:
            raise ParseError(f"signal layers {low} to {high} are not routing layers")
        if layers.index(high) > top_rank:
            problems.append(f"settings route signals up to {high}")
    pin_layers = Counter(layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                         for layer in pin["layers"])
    signal_wires = Counter()
    for layer, count in design["routed_layers"].items():
        if layer in layers:
            signal_wires[layer] += count
    for layer in list(pin_layers) + list(signal_wires):
        if layer in layers and layers.index(layer) > top_rank:
            problems.append(f"signal shapes on {layer}")
    if high is None and not signal_wires:
        raise ParseError("no signal layer setting found and the DEF is not routed")
    figure = (f"settings {low} to {high}" if high else "no settings") + \
             f"; pins on {', '.join(sorted(pin_layers)) or 'no layer'}" + \
             (f"; wires on {', '.join(sorted(signal_wires))}" if signal_wires else "; not routed")
    if problems:
        figure += f"; {'; '.join(sorted(set(problems)))}"
    report.result("routing layers", not problems, figure)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed design.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--chains", help="chain description (JSON) written by the stitch")
    parser.add_argument("--settings", action="append", default=[], help="flow settings that set the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (the kit's are read anyway)")
    parser.add_argument("--frozen", action="store_true", help="the outline is frozen: utilization fails outside 51.5%% to 52.0%%")
    parser.add_argument("--expect-fail", help="file of check names that must fail, and no other (self-test)")
    arguments = parser.parse_args()

    report = Report()
    try:
        library = {"macros": {}, "sites": {}, "routing_layers": []}
        for path in KIT_LEFS + arguments.lef:
            read_lef(path, library)
        design = read_def(arguments.def_file)
        for master in sorted({component["master"] for component in design["components"].values()}):
            if master not in library["macros"]:
                path = MACRO_LEF.format(master)
                if not os.path.exists(path):
                    raise ParseError(f"no LEF for {master}")
                read_lef(path, library)
        check_outline(design, library, report, arguments.frozen)
        check_pins(design, report)
        check_macros(design, library, report)
        check_chains(design, library, arguments.chains, report)
        check_layers(design, library, arguments.settings, report)
    except ParseError as error:
        print(f"FAIL parse: {error}")
        sys.exit(2)

    if arguments.expect_fail:
        expected = {line.strip() for line in open(arguments.expect_fail) if line.strip()}
        failed = set(report.failed)
        if failed == expected:
            print(f"self-test PASS: exactly the expected checks failed ({', '.join(sorted(failed))})")
            sys.exit(0)
        print(f"self-test FAIL: expected to fail {sorted(expected)}, failed {sorted(failed)}")
        sys.exit(1)
    count = len(report.failed)
    print(f"{count} check{'' if count == 1 else 's'} failed" if count else "every check passed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
