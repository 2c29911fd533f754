#!/usr/bin/env python3
import argparse
import csv
import io
import os
import re
import shlex
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_targets import ParseError, read_lef, row_boxes  # noqa: E402

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
KIT_MACRO_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
MACRO_MASTERS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
]

UNIT_RULE = """\
Logic gates are split by unit. A unit is the top-level instance path of a register or macro
name, with numbered copies merged (g_lane[2].u_ingress_lane counts as lane.u_ingress_lane,
u_core_clock_mux_1 as u_core_clock_mux). A gate that keeps an instance name belongs to that
unit. A gate with a generated name (_065126_) is followed forward through every other
combinational cell, buffers included, to the first flops, latches, clock gates and macros that
it reaches; the unit with the most of them wins. A tie goes to the tied unit with the most
registers in the gate's fan-in, traced back the same way, and a tie that remains to the first
unit in name order. A gate that reaches no register goes by its fan-in alone. A gate that
reaches none either way is an error."""

STAGE_RULE = """\
Buffers, inverters and delay cells are split by the step that made them. A cell renamed by the
flow goes by its prefix (gpl_, drc_, setup_, cts_drc_, cts_setup_, cts_hold_, grt_drc_,
grt_setup_, grt_hold_, eco_), and the first stage DEF that holds it must agree. Any other cell
goes by the first stage DEF that holds it and the tool's own name: input<N>, output<N> and
scan_clk<N>_input are port buffering, clkbuf_*, clkload*, macro_clock* and group_balance* the
clock tree, hold<N> hold repair of its stage, and rebuffer<N> at placement setup repair while
split, fanout, load_slew, max_cap and wire at placement are design repair. In the global
placement DEF, a buffer absent from the synthesized netlist (or, without --netlist, one without
a generated _N_ name) is global placement's repair. Every new cell of the ECO stage is the ECO
stage's. Ties go by stage the same way, and scan_* cells by scan stitching. A cell that no rule
places is an error."""

UTILIZATION_RULE = """\
Utilization counts every cell and macro except fill and decap (LEF class CORE SPACER) over the
extent of the DEF's rows, as scripts/check_targets.py does. The % cells column leaves the macros
out, as the hold-buffer limit does."""

STAGE_KEYS = ["global", "place", "cts", "route", "eco", "final"]
STAGE_TITLES = {"synthesis": "synthesis", "global": "global placement", "place": "placement",
                "cts": "tree stage", "route": "routing", "eco": "ECO stage", "final": "finishing"}

BUFFER_STEPS = [
    "synthesis",
    "global placement repair",
    "port buffering",
    "design repair at placement",
    "setup repair at placement",
    "hold repair at placement",
    "clock tree",
    "repair at the tree stage",
    "hold repair at the tree stage",
    "repair after global routing",
    "hold repair after global routing",
    "ECO stage",
]
RENAMED = [
    ("gpl_", "global", "global placement repair"),
    ("drc_", "place", "design repair at placement"),
    ("setup_", "place", "setup repair at placement"),
    ("cts_drc_", "cts", "repair at the tree stage"),
    ("cts_setup_", "cts", "repair at the tree stage"),
    ("cts_hold_", "cts", "hold repair at the tree stage"),
    ("grt_drc_", "route", "repair after global routing"),
    ("grt_setup_", "route", "repair after global routing"),
    ("grt_hold_", "route", "hold repair after global routing"),
    ("eco_", "eco", "ECO stage"),
]
HOLD_STEPS = {"place": "hold repair at placement", "cts": "hold repair at the tree stage",
              "route": "hold repair after global routing"}
REPAIR_STEPS = {"global": "global placement repair", "cts": "repair at the tree stage",
                "route": "repair after global routing"}

PORT_NAME = re.compile(r"(input|output)\d+|scan_clk\d+_input\d*")
TREE_NAME = re.compile(r"clkbuf_.*|clkload.*|macro_clock.*|group_balance.*")
HOLD_NAME = re.compile(r"hold\d+")
REPAIR_NAME = re.compile(r"(rebuffer|split|fanout|load_slew|max_cap|wire)\d+")
GENERATED_NAME = re.compile(r"_\d+_")
SCAN_NAME = re.compile(r"scan_.*")

SPACER_MASTER = re.compile(r"sg13g2_(fill|decap)_")
BUFFER_MASTER = re.compile(r"sg13g2_(buf|inv)_|sg13g2_dlygate")
FLOP_MASTER = re.compile(r"sg13g2_s?df")
LATCH_MASTER = re.compile(r"sg13g2_dl[lh]")
CLOCK_GATE_MASTER = re.compile(r"sg13g2_s?lgcp_")
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
ANTENNA_MASTER = re.compile(r"sg13g2_antenna")
LOGIC_MASTER = re.compile(r"sg13g2_(a\d|o\d|nand|nor|and|or|xor|xnor|mux)")

GROUPS = ["registers", "logic", "buffers", "ties", "other"]
ROW_ORDERS = {
    "registers": ["flip-flops", "latches", "lockup latches", "clock gates"],
    "buffers": BUFFER_STEPS,
    "ties": ["synthesis", "scan stitching"] + [STAGE_TITLES[key] for key in STAGE_KEYS],
    "other": ["antenna diodes", "SRAM macros"],
}


class AreaError(Exception):
    pass


# LIBRARY
def default_lefs():
    paths = [os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef")]
    for master in MACRO_MASTERS:
        platform = os.path.join(PLATFORM_LEF, master + ".lef")
        paths.append(platform if os.path.exists(platform) else os.path.join(KIT_MACRO_LEF, master + ".lef"))
    return paths


def read_library(paths):
    library = {"macros": {}, "sites": {}, "routing_layers": []}
    for path in paths:
        if not os.path.isfile(path):
            raise AreaError(f"LEF {path} is missing")
        try:
            read_lef(path, library)
        except ParseError as error:
            raise AreaError(str(error))
        except (ValueError, IndexError, TypeError, KeyError) as error:
            raise AreaError(f"cannot read LEF {path}: {error!r}")
    if not library["macros"]:
        raise AreaError("the LEF files define no MACRO")
    return library


# DEF
def def_lines(path):
    try:
        handle = open(path)
    except OSError as error:
        raise AreaError(f"cannot read DEF {path}: {error}")
    with handle:
        yield from enumerate(handle, 1)


def read_statements(lines, path, section):
    # Statements of one section, each as a token list with its first line number.
    statement, start = [], None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not statement and words[0] == "END":
            if words[1:2] != [section]:
                raise AreaError(f"{path}:{number}: {section} ends with '{line.strip()}'")
            return
        if not statement:
            start = number
        statement.extend(words)
        if statement[-1] == ";":
            yield start, statement
            statement = []
    raise AreaError(f"{path}: {section} has no END")


def parse_component(path, number, tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";" or tokens[2].startswith(("+", "(", ";")):
        raise AreaError(f"{path}:{number}: cannot parse component '{' '.join(tokens)[:100]}'")
    return tokens[1].replace("\\", ""), tokens[2]


def read_components(path):
    # Components only, for a stage DEF: the reading stops at END COMPONENTS.
    lines = def_lines(path)
    for number, line in lines:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            stated = words[1] if len(words) > 1 else ""
            break
    else:
        raise AreaError(f"{path}: no COMPONENTS section")
    components = {}
    for number, tokens in read_statements(lines, path, "COMPONENTS"):
        name, master = parse_component(path, number, tokens)
        if name in components:
            raise AreaError(f"{path}:{number}: component {name} appears twice")
        components[name] = master
    if not stated.isdigit() or int(stated) != len(components):
        raise AreaError(f"{path}: COMPONENTS states {stated}, {len(components)} read")
    return components


def read_design(path):
    design = {"scale": None, "die": None, "rows": [], "components": {}, "nets": {}}
    lines = def_lines(path)
    sections = set()
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                raise AreaError(f"{path}:{number}: cannot read UNITS")
            design["scale"] = float(words[3])
        elif key == "DIEAREA":
            numbers = re.findall(r"-?\d+", line)
            if len(numbers) != 4:
                raise AreaError(f"{path}:{number}: DIEAREA is not a rectangle")
            design["die"] = [int(value) for value in numbers]
        elif key == "ROW":
            match = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", line)
            if not match:
                raise AreaError(f"{path}:{number}: cannot parse ROW")
            design["rows"].append(match.groups())
        elif key == "COMPONENTS":
            sections.add(key)
            for statement_line, tokens in read_statements(lines, path, "COMPONENTS"):
                name, master = parse_component(path, statement_line, tokens)
                if name in design["components"]:
                    raise AreaError(f"{path}:{statement_line}: component {name} appears twice")
                design["components"][name] = master
            if len(design["components"]) != int(words[1]):
                raise AreaError(f"{path}: COMPONENTS states {words[1]}, {len(design['components'])} read")
        elif key == "NETS":
            sections.add(key)
            read_nets(lines, path, design["nets"])
    if design["scale"] is None or design["die"] is None:
        raise AreaError(f"{path}: no UNITS or DIEAREA")
    missing = {"COMPONENTS", "NETS"} - sections
    if missing:
        raise AreaError(f"{path}: no {' or '.join(sorted(missing))} section")
    if not design["rows"]:
        raise AreaError(f"{path}: no ROW, so the core area is unknown")
    scale = design["scale"]
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale,
                       int(step_y) / scale) for site, x, y, count_x, count_y, step_x, step_y in design["rows"]]
    return design


def read_nets(lines, path, nets):
    # Terminals stand before the first '+'; the routing after it is skipped.
    name, terminals, in_routing = None, [], False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    raise AreaError(f"{path}:{number}: NETS ends with '{line.strip()}'")
                return
            if words[0] != "-" or len(words) < 2:
                raise AreaError(f"{path}:{number}: cannot parse net '{line.strip()[:100]}'")
            name, terminals, in_routing = words[1], [], False
            words = words[2:]
        index = 0
        while index < len(words) and not in_routing:
            word = words[index]
            if word == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise AreaError(f"{path}:{number}: cannot parse a terminal of net {name}")
                terminals.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            elif word == "+":
                in_routing = True
            elif word == ";":
                break
            else:
                raise AreaError(f"{path}:{number}: unexpected '{word}' in net {name}")
        if words and words[-1] == ";":
            nets[name.replace("\\", "")] = terminals
            name = None
    raise AreaError(f"{path}: NETS has no END")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise AreaError(f"cannot read netlist {path}: {error}")
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        raise AreaError(f"{path}: no cell instance found")
    return instances


def stage_key(path):
    base = os.path.basename(path)
    keys = [key for key in STAGE_KEYS if re.search(r"(^|_)" + key + r"(\.|_)", base)]
    if len(keys) != 1:
        raise AreaError(f"cannot tell the stage of {path} from its name (expected one of {', '.join(STAGE_KEYS)})")
    return keys[0]


# CELL KINDS
def cell_kind(name, master, library):
    view = library["macros"].get(master)
    if view is None:
        raise AreaError(f"no LEF view of master {master} (cell {name})")
    spacer = view["class"] == "CORE SPACER"
    if spacer != bool(SPACER_MASTER.match(master)):
        raise AreaError(f"{master} is of class {view['class']}, against its name")
    if spacer:
        return "spacer"
    if name.startswith("FILLER_"):
        raise AreaError(f"{name} is named as fill but is a {master}")
    if view["class"].startswith("BLOCK"):
        return "macro"
    for kind, pattern in (("antenna", ANTENNA_MASTER), ("buffer", BUFFER_MASTER), ("flop", FLOP_MASTER),
                          ("latch", LATCH_MASTER), ("clock gate", CLOCK_GATE_MASTER), ("tie", TIE_MASTER),
                          ("logic", LOGIC_MASTER)):
        if pattern.match(master):
            return kind
    raise AreaError(f"no rule places master {master} (cell {name})")


SEQUENTIAL = {"flop", "latch", "clock gate", "macro"}


def unit_of(name):
    if "." not in name:
        return None
    head, rest = name.split(".", 1)
    generate = re.fullmatch(r"g_(\w+)\[\d+\]", head)
    if generate:
        return generate.group(1) + "." + rest.split(".", 1)[0]
    if not re.fullmatch(r"u_\w+", head):
        return None
    return re.sub(r"_\d+$", "", head)


# LOGIC BY UNIT
def attribute_logic(design, library, kinds):
    names = list(design["components"])
    index_of = {name: index for index, name in enumerate(names)}
    combinational = [kinds[name] not in SEQUENTIAL and kinds[name] != "spacer" for name in names]
    register_bit = [0] * len(names)
    unit_masks = defaultdict(int)
    bit = 0
    for index, name in enumerate(names):
        if kinds[name] in SEQUENTIAL:
            unit = unit_of(name)
            if unit is not None:
                register_bit[index] = 1 << bit
                unit_masks[unit] |= 1 << bit
                bit += 1
    if not unit_masks:
        raise AreaError("no register or macro carries a unit name")

    pins = {}
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    for net, terminals in design["nets"].items():
        drivers, sinks = [], []
        for component, pin in terminals:
            if component == "PIN":
                continue
            index = index_of.get(component)
            if index is None:
                raise AreaError(f"net {net} names component {component}, which is not in COMPONENTS")
            master = design["components"][component]
            key = (master, pin)
            if key not in pins:
                view = library["macros"][master]["pins"].get(pin)
                if view is None:
                    raise AreaError(f"net {net}: {master} has no pin {pin}")
                pins[key] = "skip" if view["use"] in ("POWER", "GROUND") else view["direction"]
            direction = pins[key]
            if direction == "OUTPUT":
                drivers.append(index)
            elif direction == "INPUT":
                sinks.append(index)
            elif direction != "skip":
                raise AreaError(f"net {net}: pin {pin} of {master} is {direction}")
        for driver in drivers:
            fanout[driver].extend(sinks)
        for sink in sinks:
            fanin[sink].extend(drivers)

    # Order of the combinational graph
    indegree = Counter()
    for driver, sinks in fanout.items():
        if combinational[driver]:
            for sink in sinks:
                if combinational[sink]:
                    indegree[sink] += 1
    order = [index for index in range(len(names)) if combinational[index] and indegree[index] == 0]
    position = 0
    while position < len(order):
        driver = order[position]
        position += 1
        for sink in fanout.get(driver, ()):
            if combinational[sink]:
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    order.append(sink)
    if len(order) != sum(combinational):
        looped = [names[index] for index in range(len(names)) if combinational[index] and indegree[index] > 0]
        raise AreaError(f"combinational loop through {len(looped)} cells, such as {', '.join(looped[:4])}")

    forward = {}
    for index in reversed(order):
        reached = 0
        for sink in fanout.get(index, ()):
            reached |= forward[sink] if combinational[sink] else register_bit[sink]
        forward[index] = reached
    backward = {}
    for index in order:
        reached = 0
        for driver in fanin.get(index, ()):
            reached |= backward[driver] if combinational[driver] else register_bit[driver]
        backward[index] = reached

    def votes(bits, units):
        return {unit: (bits & unit_masks[unit]).bit_count() for unit in units}

    units = sorted(unit_masks)
    result = {}
    for index, name in enumerate(names):
        if kinds[name] != "logic":
            continue
        named = unit_of(name)
        if named is not None:
            result[name] = (named, "instance name")
            continue
        ahead = votes(forward[index], units)
        best = max(ahead.values())
        if best > 0:
            tied = [unit for unit in units if ahead[unit] == best]
            if len(tied) == 1:
                result[name] = (tied[0], "fanout")
                continue
            behind = votes(backward[index], tied)
            top = max(behind.values())
            winners = [unit for unit in tied if behind[unit] == top]
            result[name] = (winners[0], "fanout, fan-in tie-break" if len(winners) == 1
                            else "fanout, name-order tie-break")
            continue
        behind = votes(backward[index], units)
        top = max(behind.values())
        if top == 0:
            raise AreaError(f"logic gate {name} reaches no register or macro either way")
        winners = [unit for unit in units if behind[unit] == top]
        result[name] = (winners[0], "fan-in" if len(winners) == 1 else "fan-in, name-order tie-break")
    return result


# STAGES
def buffer_step(name, stage, in_netlist, first_stage):
    for prefix, prefix_stage, step in RENAMED:
        if name.startswith(prefix):
            if stage is not None and stage != prefix_stage:
                raise AreaError(f"{name} is named for the {STAGE_TITLES[prefix_stage]} but first appears in "
                                f"the {STAGE_TITLES[stage]} DEF")
            return step, "name prefix"
    if PORT_NAME.fullmatch(name):
        return "port buffering", "tool name"
    if TREE_NAME.fullmatch(name):
        return "clock tree", "tool name"
    if in_netlist:
        return "synthesis", "synthesized netlist"
    if stage is None:
        raise AreaError(f"no rule places buffer {name}: its stage needs --stages")
    if stage == "eco":
        return "ECO stage", "stage DEF"
    if in_netlist is None and stage == first_stage and (GENERATED_NAME.fullmatch(name) or "." in name):
        return "synthesis", "first stage DEF"
    if stage == "global":
        return "global placement repair", "stage DEF and netlist" if in_netlist is False else "stage DEF"
    if HOLD_NAME.fullmatch(name) and stage in HOLD_STEPS:
        return HOLD_STEPS[stage], "stage DEF and tool name"
    if REPAIR_NAME.fullmatch(name):
        if stage == "place":
            step = "setup repair at placement" if name.startswith("rebuffer") else "design repair at placement"
            return step, "stage DEF and tool name"
        if stage in REPAIR_STEPS:
            return REPAIR_STEPS[stage], "stage DEF and tool name"
    raise AreaError(f"no rule places buffer {name}, first seen in the {STAGE_TITLES[stage]} DEF")


def tie_stage(name, stage, in_netlist, first_stage):
    if SCAN_NAME.fullmatch(name):
        return "scan stitching", "tool name"
    for prefix, prefix_stage, _ in RENAMED:
        if name.startswith(prefix):
            return STAGE_TITLES[prefix_stage], "name prefix"
    if in_netlist:
        return "synthesis", "synthesized netlist"
    if stage is None:
        raise AreaError(f"no rule places tie {name}: its stage needs --stages")
    if in_netlist is None and stage == first_stage and GENERATED_NAME.fullmatch(name):
        return "synthesis", "first stage DEF"
    return STAGE_TITLES[stage], "stage DEF"


# TABLE
def split_area(final_path, stage_paths, netlist_path, library_paths):
    library = read_library(library_paths)
    design = read_design(final_path)

    kinds = {}
    for name, master in design["components"].items():
        kinds[name] = cell_kind(name, master, library)
    for site in {row[0] for row in design["rows"]}:
        if site not in library["sites"]:
            raise AreaError(f"site {site} is in no LEF")

    # Stage of first appearance
    stage_files = []
    for path in stage_paths:
        key = stage_key(path)
        if stage_files and STAGE_KEYS.index(key) <= STAGE_KEYS.index(stage_files[-1][0]):
            raise AreaError(f"--stages are out of flow order at {path}")
        stage_files.append((key, path))
    if stage_files and not any(os.path.realpath(path) == os.path.realpath(final_path) for _, path in stage_files):
        key = stage_key(final_path)
        if STAGE_KEYS.index(key) <= STAGE_KEYS.index(stage_files[-1][0]):
            raise AreaError(f"{final_path} comes before the last of --stages")
        stage_files.append((key, final_path))
    first_stage = stage_files[0][0] if stage_files else None
    first_seen = {}
    stage_components = []
    for key, path in stage_files:
        components = design["components"] if os.path.realpath(path) == os.path.realpath(final_path) \
            else read_components(path)
        for name, master in components.items():
            first_seen.setdefault(name, key)
            if master not in library["macros"]:
                raise AreaError(f"{path}: no LEF view of master {master} (cell {name})")
        stage_components.append((key, path, components))
    netlist = read_netlist(netlist_path) if netlist_path else None
    if netlist is not None:
        for name, master in netlist.items():
            if master not in library["macros"]:
                raise AreaError(f"{netlist_path}: no LEF view of master {master} (cell {name})")

    logic = attribute_logic(design, library, kinds)

    rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "ways": Counter()})
    spacer_cells, spacer_area = 0, 0.0
    for name, master in design["components"].items():
        view = library["macros"][master]
        area = view["width"] * view["height"]
        kind = kinds[name]
        stage = first_seen.get(name)
        in_netlist = None if netlist is None else name in netlist
        if kind == "spacer":
            spacer_cells += 1
            spacer_area += area
            continue
        if kind == "flop":
            key, way = ("registers", "flip-flops"), "master"
        elif kind == "latch":
            key, way = ("registers", "lockup latches" if SCAN_NAME.fullmatch(name) else "latches"), "master"
        elif kind == "clock gate":
            key, way = ("registers", "clock gates"), "master"
        elif kind == "logic":
            unit, way = logic[name]
            key = ("logic", unit)
        elif kind == "buffer":
            step, way = buffer_step(name, stage, in_netlist, first_stage)
            key = ("buffers", step)
        elif kind == "tie":
            step, way = tie_stage(name, stage, in_netlist, first_stage)
            key = ("ties", step)
        elif kind == "antenna":
            key, way = ("other", "antenna diodes"), "master"
        else:
            key, way = ("other", "SRAM macros"), "LEF class"
        row = rows[key]
        row["cells"] += 1
        row["area"] += area
        row["ways"][way] += 1

    boxes = row_boxes(design, library)
    core = ((max(box[2] for box in boxes) - min(box[0] for box in boxes))
            * (max(box[3] for box in boxes) - min(box[1] for box in boxes)))
    macro_area = rows[("other", "SRAM macros")]["area"] if ("other", "SRAM macros") in rows else 0.0
    total_area = sum(row["area"] for row in rows.values())
    total_cells = sum(row["cells"] for row in rows.values())
    cell_area = total_area - macro_area

    table = []
    for key in sorted(rows, key=row_order):
        row = rows[key]
        is_macro = key == ("other", "SRAM macros")
        table.append({"group": key[0], "row": key[1], "attribution": ways_text(row["ways"]),
                      "cells": row["cells"], "area": row["area"],
                      "cell_pct": None if is_macro else 100.0 * row["area"] / cell_area,
                      "core_pct": 100.0 * row["area"] / core})
    table.append({"group": "total", "row": "standard cells", "attribution": "", "cells": total_cells -
                  (rows[("other", "SRAM macros")]["cells"] if macro_area else 0), "area": cell_area,
                  "cell_pct": 100.0, "core_pct": 100.0 * cell_area / core})
    table.append({"group": "total", "row": "cells and macros", "attribution": "utilization", "cells": total_cells,
                  "area": total_area, "cell_pct": None, "core_pct": 100.0 * total_area / core})
    table.append({"group": "total", "row": "fill and decap (left out)", "attribution": "", "cells": spacer_cells,
                  "area": spacer_area, "cell_pct": None, "core_pct": 100.0 * spacer_area / core})
    table.append({"group": "total", "row": "core", "attribution": "row extent", "cells": None, "area": core,
                  "cell_pct": None, "core_pct": 100.0})

    die = design["die"]
    summary = {"die": (die[2] - die[0], die[3] - die[1]), "core": core, "total": total_area,
               "utilization": 100.0 * total_area / core}
    stages = stage_growth(library, netlist, stage_components, netlist_path)
    for entry in stages:
        table.append({"group": "stage", "row": entry["stage"], "attribution": entry["source"], "cells": entry["cells"],
                      "area": entry["area"], "cell_pct": None, "core_pct": 100.0 * entry["area"] / core})
    return table, summary, stages


def row_order(key):
    group, row = key
    order = ROW_ORDERS.get(group, [])
    return (GROUPS.index(group) if group in GROUPS else len(GROUPS),
            order.index(row) if row in order else len(order), row)


def ways_text(ways):
    if len(ways) == 1:
        return next(iter(ways))
    return "; ".join(f"{way} {count}" for way, count in ways.most_common())


def stage_growth(library, netlist, stage_components, netlist_path):
    def counted(components):
        cells = {}
        for name, master in components.items():
            view = library["macros"][master]
            if view["class"] == "CORE SPACER" or view["class"].startswith("BLOCK"):
                continue
            cells[name] = (master, view["width"] * view["height"])
        return cells

    steps = []
    if netlist is not None:
        steps.append(("synthesis", os.path.basename(netlist_path), counted(netlist)))
    for key, path, components in stage_components:
        steps.append((STAGE_TITLES[key], os.path.basename(path), counted(components)))
    growth = []
    previous = None
    for title, source, cells in steps:
        entry = {"stage": title, "source": source, "cells": len(cells), "area": sum(area for _, area in cells.values()),
                 "added": 0, "added_area": 0.0, "removed": 0, "removed_area": 0.0, "swapped": 0, "swapped_area": 0.0,
                 "resized": 0, "resized_area": 0.0}
        if previous is not None:
            for name, (master, area) in cells.items():
                if name not in previous:
                    entry["added"] += 1
                    entry["added_area"] += area
                elif previous[name][0] != master:
                    # A plain flop that becomes a scan flop is the scan swap, not a repair.
                    kind = "swapped" if FLOP_MASTER.match(master) and master.startswith("sg13g2_sdf") and \
                        not previous[name][0].startswith("sg13g2_sdf") else "resized"
                    entry[kind] += 1
                    entry[kind + "_area"] += area - previous[name][1]
            for name, (_, area) in previous.items():
                if name not in cells:
                    entry["removed"] += 1
                    entry["removed_area"] += area
        growth.append(entry)
        previous = cells
    return growth


# OUTPUT
CSV_FIELDS = ["layout", "group", "row", "attribution", "cells", "area_um2", "cell_pct", "core_pct"]


def number(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def read_csv_file(path):
    commands, rows = {}, []
    if not os.path.exists(path):
        return commands, rows
    text = open(path).read().splitlines()
    comment = [line for line in text if line.startswith("#")]
    data = [line for line in text if not line.startswith("#")]
    for line in comment[1:]:
        match = re.match(r"# (\S+): (.+)$", line)
        if not match:
            raise AreaError(f"{path}: cannot read header line '{line}'")
        commands[match.group(1)] = match.group(2)
    reader = csv.DictReader(data)
    if reader.fieldnames != CSV_FIELDS:
        raise AreaError(f"{path}: columns are {reader.fieldnames}, not {CSV_FIELDS}")
    rows = list(reader)
    return commands, rows


def write_csv_file(path, label, command, table):
    commands, rows = read_csv_file(path)
    commands[label] = command
    rows = [row for row in rows if row["layout"] != label]
    for entry in table:
        rows.append({"layout": label, "group": entry["group"], "row": entry["row"],
                     "attribution": entry["attribution"], "cells": "" if entry["cells"] is None else entry["cells"],
                     "area_um2": number(entry["area"], 2), "cell_pct": number(entry["cell_pct"], 2),
                     "core_pct": number(entry["core_pct"], 2)})
    order = list(dict.fromkeys(row["layout"] for row in rows))
    out = io.StringIO()
    out.write("# Generated by scripts/area_split.py, one run for each layout; the rows of group stage are the "
              "standard cells after each stage:\n")
    for layout in order:
        out.write(f"# {layout}: {commands.get(layout, 'command not recorded')}\n")
    writer = csv.DictWriter(out, CSV_FIELDS, lineterminator="\n")
    writer.writeheader()
    for layout in order:
        writer.writerows(row for row in rows if row["layout"] == layout)
    with open(path, "w") as handle:
        handle.write(out.getvalue())
    return commands, rows


def rst_table(headers, body, align):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *body)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(cells) for cells in body] + [rule])


def row_title(group, row):
    if group in ("registers", "other", "total"):
        return row
    return f"{group}: {row}"


def layout_block(label, command, final_path, summary, stages):
    lines = [f"``{label}`` is ``{final_path}``, split by::", "", "   " + command, ""]
    lines.append(f"Die {summary['die'][0]:.2f} x {summary['die'][1]:.2f} um, core {summary['core']:,.0f} um2, "
                 f"cells and macros {summary['total']:,.0f} um2, utilization {summary['utilization']:.2f}%.")
    if stages:
        lines += ["", f"Standard cells of ``{label}`` at each stage, fill left out (areas in um2):", ""]
        body = []
        for entry in stages:
            body.append([entry["stage"], entry["source"], f"{entry['cells']:,}", f"{entry['area']:,.0f}",
                         f"{entry['added']:,}", f"{entry['added_area']:,.0f}", f"{entry['removed']:,}",
                         f"{entry['removed_area']:,.0f}", f"{entry['swapped']:,}", f"{entry['swapped_area']:+,.0f}",
                         f"{entry['resized']:,}", f"{entry['resized_area']:+,.0f}"])
        lines.append(rst_table(["Stage", "File", "Cells", "Area", "Added", "area", "Removed", "area",
                                "Scan swap", "area", "Resized", "area"], body, "llrrrrrrrrrr"))
    return "\n".join(lines)


def compare_block(base, label, rows):
    def figures(layout):
        return {(row["group"], row["row"]): row for row in rows if row["layout"] == layout}

    before, after = figures(base), figures(label)
    if not before:
        raise AreaError(f"the CSV has no rows of {base} to compare with")
    keys = [key for key in dict.fromkeys(list(before) + list(after)) if key[0] not in ("total", "stage")]
    keys.sort(key=row_order)
    keys += [("total", "standard cells"), ("total", "cells and macros")]
    body = []
    for key in keys:
        old, new = before.get(key), after.get(key)
        old_cells = int(old["cells"]) if old and old["cells"] else 0
        new_cells = int(new["cells"]) if new and new["cells"] else 0
        old_area = float(old["area_um2"]) if old else 0.0
        new_area = float(new["area_um2"]) if new else 0.0
        ways = (new or old)["attribution"]
        body.append([row_title(*key), f"{old_cells:,}", f"{old_area:,.0f}", f"{new_cells:,}", f"{new_area:,.0f}",
                     f"{new_cells - old_cells:+,}", f"{new_area - old_area:+,.0f}", ways])
    core = [float(figures(layout)[("total", "core")]["area_um2"]) for layout in (base, label)]
    used = [float(figures(layout)[("total", "cells and macros")]["core_pct"]) for layout in (base, label)]
    body.append(["core", "", f"{core[0]:,.0f}", "", f"{core[1]:,.0f}", "", f"{core[1] - core[0]:+,.0f}", "row extent"])
    body.append(["utilization %", "", f"{used[0]:.2f}", "", f"{used[1]:.2f}", "", f"{used[1] - used[0]:+.2f}", ""])
    lines = [f"``{base}`` against ``{label}`` (areas in um2, attribution as in ``{label}``):", ""]
    lines.append(rst_table(["Row", f"{base} cells", "area", f"{label} cells", "area", "change cells", "area",
                            "attributed by"], body, "lrrrrrrl"))

    # Growth by stage
    titles = ["synthesis"] + [STAGE_TITLES[key] for key in STAGE_KEYS]
    body, previous = [], None
    for title in titles:
        old, new = before.get(("stage", title)), after.get(("stage", title))
        if old is None and new is None:
            continue
        old_area = float(old["area_um2"]) if old else None
        new_area = float(new["area_um2"]) if new else None
        change = new_area - old_area if old and new else None
        step = None if change is None else change - (previous or 0.0)
        body.append([title, "" if old is None else f"{old_area:,.0f}", "" if new is None else f"{new_area:,.0f}",
                     "" if change is None else f"{change:+,.0f}", "" if step is None else f"{step:+,.0f}",
                     "" if step is None else f"{100.0 * step / core[1]:+.2f}"])
        if change is not None:
            previous = change
    if body:
        lines += ["", f"Standard cells after each stage, and the part of the change that each stage made "
                  f"(areas in um2, points of the ``{label}`` core):", ""]
        lines.append(rst_table(["Stage", base, label, "change", "made here", "points"], body, "lrrrrr"))
    return "\n".join(lines)


def replace_block(text, name, block):
    begin, end = f".. area_split begin: {name}", f".. area_split end: {name}"
    generated = f"{begin}\n\n{block}\n\n{end}"
    pattern = re.compile("^" + re.escape(begin) + "$.*?^" + re.escape(end) + "$", re.S | re.M)
    if pattern.search(text):
        return pattern.sub(lambda _: generated, text)
    return text.rstrip("\n") + ("\n\n" if text.strip() else "") + generated + "\n"


def write_rst(path, label, command, final_path, summary, stages, compare, rows):
    text = open(path).read() if os.path.exists(path) else ""
    if compare:
        text = replace_block(text, f"{compare} to {label}", compare_block(compare, label, rows))
    text = replace_block(text, label, layout_block(label, command, final_path, summary, stages))
    with open(path, "w") as handle:
        handle.write(text)


def print_table(label, table, summary, stages):
    print(f"{label}: die {summary['die'][0]:.2f} x {summary['die'][1]:.2f} um, core {summary['core']:.1f} um2")
    print(f"{'row':44s} {'cells':>7s} {'area um2':>12s} {'% cells':>8s} {'% core':>7s}  attributed by")
    for entry in table:
        if entry["group"] == "stage":
            continue
        cells = "" if entry["cells"] is None else str(entry["cells"])
        print(f"{row_title(entry['group'], entry['row']):44s} {cells:>7s} {entry['area']:12.1f} "
              f"{number(entry['cell_pct'], 2):>8s} {number(entry['core_pct'], 2):>7s}  {entry['attribution']}")
    for entry in stages:
        print(f"stage {entry['stage']:17s} {entry['source']:14s} {entry['cells']:7d} cells {entry['area']:12.1f} um2, "
              f"added {entry['added']} ({entry['added_area']:.1f}), removed {entry['removed']} "
              f"({entry['removed_area']:.1f}), scan swap {entry['swapped']} ({entry['swapped_area']:+.1f}), "
              f"resized {entry['resized']} ({entry['resized_area']:+.1f})")
    print(f"utilization {summary['utilization']:.2f}% ({summary['total']:.1f} um2 of cells and macros, fill left out)")


# SELF-TEST
TEST_LEF = """\
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite
{macros}
"""
TEST_MACROS = {
    "sg13g2_buf_1": (1.92, ["A"], ["X"]),
    "sg13g2_inv_1": (1.44, ["A"], ["Y"]),
    "sg13g2_nand2_1": (1.92, ["A", "B"], ["Y"]),
    "sg13g2_sdfrbpq_1": (16.8, ["D", "SCD", "SCE", "CLK", "RESET_B"], ["Q"]),
    "sg13g2_tielo": (1.92, [], ["L_LO"]),
    "sg13g2_fill_1": (0.48, [], []),
}


def test_lef():
    parts = []
    for master, (width, inputs, outputs) in TEST_MACROS.items():
        parts.append(f"MACRO {master}")
        parts.append("  CLASS CORE SPACER ;" if "fill" in master else "  CLASS CORE ;")
        parts.append(f"  SIZE {width} BY 3.78 ;")
        for pin in inputs + outputs:
            parts.append(f"  PIN {pin}\n    DIRECTION {'INPUT' if pin in inputs else 'OUTPUT'} ;\n"
                         f"    USE SIGNAL ;\n  END {pin}")
        parts.append(f"END {master}")
    return TEST_LEF.format(macros="\n".join(parts))


def test_def(components, nets):
    lines = ["VERSION 5.8 ;", "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 60000 40000 ) ;",
             "ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;",
             "ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( 0 0 ) N ;" for name, master in components]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, terminals in nets:
        lines.append(f"    - {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in terminals) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def self_test():
    lane = r"g_lane\[0\].u_ingress_lane.state_reg"
    lookup = [r"u_lookup.hit_reg", r"u_lookup.miss_reg"]
    synthesized = [(lane, "sg13g2_sdfrbpq_1"), (lookup[0], "sg13g2_sdfrbpq_1"), (lookup[1], "sg13g2_sdfrbpq_1"),
                   ("_101_", "sg13g2_nand2_1"), ("_102_", "sg13g2_nand2_1"), ("_103_", "sg13g2_inv_1"),
                   ("_104_", "sg13g2_nand2_1"), ("_105_", "sg13g2_tielo"), ("FILLER_0_0", "sg13g2_fill_1")]
    nets = [("n1", [("_101_", "Y"), ("_103_", "A")]), ("n2", [("_103_", "Y"), (lane, "D")]),
            ("n3", [("_102_", "Y"), (lookup[0], "D"), (lookup[1], "D"), (lane, "SCE")]),
            ("n4", [(lookup[0], "Q"), ("_104_", "A"), ("_101_", "A")]),
            ("n5", [("_104_", "Y"), (lane, "RESET_B"), (lookup[1], "SCD")]),
            ("n6", [("_105_", "L_LO"), ("_102_", "A")]),
            ("n7", [("hold7", "X"), (lane, "SCD")]), ("n8", [("eco_9", "X"), ("hold7", "A")])]
    later = [("hold7", "sg13g2_buf_1"), ("eco_9", "sg13g2_buf_1")]
    expected = {
        "logic: lane.u_ingress_lane": (1, 1.92 * 3.78),
        "logic: u_lookup": (2, 2 * 1.92 * 3.78),
        "buffers: synthesis": (1, 1.44 * 3.78),
        "buffers: hold repair at the tree stage": (1, 1.92 * 3.78),
        "buffers: ECO stage": (1, 1.92 * 3.78),
        "ties: synthesis": (1, 1.92 * 3.78),
        "flip-flops": (3, 3 * 16.8 * 3.78),
        "fill and decap (left out)": (1, 0.48 * 3.78),
        "core": (None, 48.0 * 7.56),
    }
    results = []

    def check(title, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {title}: {detail}")

    with tempfile.TemporaryDirectory() as folder:
        def write(name, text):
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            return name

        lef = write("cells.lef", test_lef())
        global_def = write("5_global.def", test_def(synthesized, nets[:6]))
        cts_def = write("7_cts.def", test_def(synthesized + later[:1], nets[:7]))
        eco_def = write("9_eco.def", test_def(synthesized + later, nets))

        def run(*arguments):
            completed = subprocess.run([sys.executable, os.path.abspath(__file__), *arguments[-1:], "--lef", lef,
                                        *arguments[:-1]],
                                       capture_output=True, text=True, cwd=folder)
            return completed.returncode, completed.stdout + completed.stderr

        table = "area.csv"
        code, output = run("--stages", global_def, cts_def, "--label", "case", "--csv", table, eco_def)
        got = {}
        if code == 0:
            for row in read_csv_file(os.path.join(folder, table))[1]:
                title = row_title(row["group"], row["row"])
                got[title] = (int(row["cells"]) if row["cells"] else None, float(row["area_um2"]))
        wrong = [f"{title}: {got.get(title)} against {want}" for title, want in expected.items()
                 if title not in got or got[title][0] != want[0] or abs(got[title][1] - want[1]) > 0.01]
        utilization = 100.0 * (3 * 16.8 + 3 * 1.92 + 1.44 + 3 * 1.92) * 3.78 / (48.0 * 7.56)
        if code == 0 and f"utilization {utilization:.2f}%" not in output:
            wrong.append(f"utilization is not {utilization:.2f}%")
        check("known case", code == 0 and not wrong, f"exit {code}; " + ("; ".join(wrong) if wrong else
              "majority, fan-in tie-break, hold by stage, eco by prefix and fill all as expected"))

        cases = [
            ("unknown master", write("unknown.def", test_def(synthesized + [("_106_", "sg13g2_nand9_1")], nets)),
             [], "no LEF view of master sg13g2_nand9_1"),
            ("missing LEF", eco_def, ["--lef", os.path.join(folder, "absent.lef")], "absent.lef is missing"),
            ("unparsable component", write("broken.def", test_def(synthesized, nets[:6]).replace(
                "- _101_ sg13g2_nand2_1 + PLACED ( 0 0 ) N ;", "- _101_ ;")), [], "cannot parse component"),
            ("unplaced buffer", write("8_route_odd.def", test_def(synthesized + [("mystery3", "sg13g2_buf_1")],
                                                                  nets[:6])),
             ["--stages", global_def], "no rule places buffer mystery3"),
            ("prefix against stage", write("9_eco_prefix.def", test_def(synthesized + [("cts_hold_4", "sg13g2_buf_1")],
                                                                        nets[:6])),
             ["--stages", global_def], "named for the tree stage"),
        ]
        for title, path, extra, message in cases:
            code, output = run(*extra, path)
            check(title, code == 1 and message in output, f"exit {code}, {output.strip().splitlines()[-1][:120]}")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


# MAIN
def main():
    parser = argparse.ArgumentParser(
        description="Cell area of a layout split by class, unit and the stage of the flow that made each cell.",
        epilog=UNIT_RULE + "\n\n" + STAGE_RULE + "\n\n" + UTILIZATION_RULE,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("final", nargs="?", metavar="FINAL.def", help="layout to split")
    parser.add_argument("--lef", action="append", metavar="FILE",
                        help="LEF file, repeated for each, instead of the platform's cells and SRAMs")
    parser.add_argument("--stages", nargs="+", default=[], metavar="DEF", help="DEFs of earlier stages in flow order")
    parser.add_argument("--netlist",
                        help="synthesized netlist, which tells synthesis's buffers from global placement's")
    parser.add_argument("--label", help="name of the layout in the CSV and rst")
    parser.add_argument("--csv", help="CSV to write; the rows of other labels in it are kept")
    parser.add_argument("--rst", help="rst whose generated sections for this label are written or replaced")
    parser.add_argument("--compare", metavar="LABEL", help="also write this label from the CSV against this layout")
    parser.add_argument("--self-test", action="store_true", help="run the script on small made-up cases")
    arguments = parser.parse_args()

    if arguments.self_test:
        sys.exit(self_test())
    if not arguments.final:
        parser.error("FINAL.def is required; it goes before --stages or after another option")
    if (arguments.rst or arguments.compare) and not arguments.csv:
        parser.error("--rst and --compare need --csv")
    label = arguments.label or os.path.splitext(os.path.basename(arguments.final))[0]
    # The record names its inputs as the command line did, so they must be relative to the checkout.
    inputs = [arguments.final, *(arguments.stages or []), arguments.netlist]
    if arguments.csv and any(path and os.path.isabs(path) for path in inputs):
        parser.error("name the layouts and the netlist relative to the checkout (build/...), since the record keeps the paths")
    command = "python3 scripts/area_split.py " + shlex.join(sys.argv[1:])
    try:
        table, summary, stages = split_area(arguments.final, arguments.stages, arguments.netlist,
                                            arguments.lef or default_lefs())
        print_table(label, table, summary, stages)
        rows = []
        if arguments.csv:
            _, rows = write_csv_file(arguments.csv, label, command, table)
        if arguments.rst:
            write_rst(arguments.rst, label, command, arguments.final, summary, stages, arguments.compare, rows)
    except AreaError as error:
        print(f"area_split: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
