#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
KIT_MACRO_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
DEFAULT_LEFS = [os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef")]

LIMIT_PCT = 10.0
HOLD_NAME = r"((cts|grt|eco)_hold_)?(hold|port_branch)[0-9]+"
EXCLUDED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}
EXCLUDED_MASTER = re.compile(r"(^|_)(fill|filler|decap|tap|tapcell)(_|$)", re.I)


def fail(message):
    print(f"hold buffers: FAIL {message}")
    sys.exit(1)


# LEF
def read_lef(path, masters):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read LEF {path}: {error}")
    macro = None
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = {"class": None, "size": None}
            masters[words[1]] = macro
        elif macro is not None and words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif macro is not None and words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number}: cannot read SIZE")
            macro["size"] = (float(words[1]), float(words[3]))
        elif macro is not None and words[0] == "END" and len(words) == 2 and words[1] in masters:
            macro = None


def find_macro_lef(master):
    for folder in (PLATFORM_LEF, KIT_MACRO_LEF):
        path = os.path.join(folder, master + ".lef")
        if os.path.exists(path):
            return path
    return None


# DEF COMPONENTS
def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS line")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    stated = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read component statement '{' '.join(words)[:80]}'")
        components.append((words[1].replace("\\", ""), words[2]))
    if len(components) != stated:
        fail(f"{path}: COMPONENTS states {stated}, {len(components)} read")
    return components


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers against the cell area of a layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF; macros are found by name if not given")
    parser.add_argument("--pattern", default=HOLD_NAME, help="regular expression for the whole name of a hold buffer")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    arguments = parser.parse_args()

    masters = {}
    for path in arguments.lef or DEFAULT_LEFS:
        read_lef(path, masters)
    components = read_components(arguments.def_file)
    if not components:
        fail(f"{arguments.def_file}: no components")

    for master in sorted({master for _, master in components} - set(masters)):
        path = find_macro_lef(master)
        if path is None:
            fail(f"no LEF view of {master}")
        read_lef(path, masters)
        if master not in masters:
            fail(f"{path} does not define {master}")

    hold_name = re.compile(arguments.pattern)
    cell_area = macro_area = excluded_area = hold_area = 0.0
    cells = 0
    hold_masters = Counter()
    for name, master in components:
        view = masters[master]
        if view["size"] is None or view["class"] is None:
            fail(f"LEF view of {master} has no SIZE or CLASS")
        area = view["size"][0] * view["size"][1]
        kind = view["class"]
        if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            macro_area += area
            continue
        if kind in EXCLUDED_CLASSES or kind.startswith("ENDCAP") or EXCLUDED_MASTER.search(master):
            excluded_area += area
            continue
        cells += 1
        cell_area += area
        if hold_name.fullmatch(name):
            hold_area += area
            hold_masters[master] += 1

    if cell_area <= 0.0:
        fail("no standard-cell area in the layout")
    share = 100.0 * hold_area / cell_area
    count = sum(hold_masters.values())

    print(f"layout           {arguments.def_file}")
    print(f"cells            {cells} ({cell_area:.1f} um2, fill, decap and tap left out)")
    print(f"left out         {excluded_area:.1f} um2 fill, decap and tap, {macro_area:.1f} um2 macros")
    print(f"hold buffers     {count} named {arguments.pattern}, {hold_area:.1f} um2")
    for master, number in sorted(hold_masters.items()):
        print(f"  {master:24s} {number}")
    print(f"share            {share:.2f}% of cell area, limit {arguments.limit_pct:.1f}%")
    if share > arguments.limit_pct:
        print(f"hold buffers: FAIL {share:.2f}% of cell area is over {arguments.limit_pct:.1f}%")
        sys.exit(1)
    print(f"hold buffers: PASS {share:.2f}% of cell area")


if __name__ == "__main__":
    main()
