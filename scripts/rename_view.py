#!/usr/bin/env python3
"""Copy a hand-off view of the layout under the build's view name.

The layout's top is the module sdvmux in every build. A derivative's views (sdvmux32) carry the
build's name instead, so that they cannot be taken for sdvmux's at integration: the LEF macro and
its vias, the netlist's module, the SPEF's design, the SDC's current design and the GDS top cell.
For sdvmux the copy is unchanged. scripts/check_views.py then checks the renamed views.
"""
import argparse
import re
import shutil
import sys

TOP = "sdvmux"

# Each kind: the lines that name the top, and how many of them the view must have
PATTERNS = {
    # MACRO sdvmux ... END sdvmux, and the generated vias VIA sdvmux_via1_2_... (and their END)
    "lef": (re.compile(r"^(\s*(?:MACRO|END|VIA|VIARULE)\s+)sdvmux(\s*$|_via)", re.M), 2),
    "verilog": (re.compile(r"^(module\s+)sdvmux(\s*\()", re.M), 1),
    "spef": (re.compile(r'^(\*DESIGN\s+")sdvmux(")', re.M), 1),
    "sdc": (re.compile(r"^(current_design\s+)sdvmux(\s*$)", re.M), 1),
}


def rename_text(kind, source, target, name):
    pattern, least = PATTERNS[kind]
    text = open(source).read()
    renamed, count = pattern.subn(lambda match: match.group(1) + name + match.group(2), text)
    if count < least:
        print(f"rename view: FAIL {source} names {TOP} {count} times where a {kind} view has at least {least}")
        sys.exit(1)
    # The via names of the LEF are referenced inside the macro's obstructions and pins as well
    if kind == "lef":
        renamed = re.sub(r"\bsdvmux_via", f"{name}_via", renamed)
    with open(target, "w") as out:
        out.write(renamed)
    print(f"rename view: {target} from {source}, {count} names of {TOP} made {name}")


def rename_gds(source, target, name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != TOP:
        print(f"rename view: FAIL {source} has the top cells {[cell.name for cell in tops]}, not {TOP} alone")
        sys.exit(1)
    if layout.cell(name) is not None:
        print(f"rename view: FAIL {source} already holds a cell named {name}")
        sys.exit(1)
    tops[0].name = name
    layout.write(target)
    print(f"rename view: {target} from {source}, top cell {TOP} made {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", required=True, choices=sorted(PATTERNS) + ["gds"])
    parser.add_argument("--name", required=True, help="the build's view name")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    if arguments.name == TOP:
        shutil.copyfile(arguments.source, arguments.target)
        print(f"rename view: {arguments.target} copied from {arguments.source}")
    elif arguments.kind == "gds":
        rename_gds(arguments.source, arguments.target, arguments.name)
    else:
        rename_text(arguments.kind, arguments.source, arguments.target, arguments.name)


if __name__ == "__main__":
    main()
