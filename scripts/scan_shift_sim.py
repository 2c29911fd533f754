#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = os.path.join(KIT, "sg13g2_sram", "lib", "{}_typ_1p20V_25C.lib")

PERIOD_NS = 50
GROUP_OFFSET_NS = 6
HIGH_NS = 25
DRIVE_AFTER_EDGE_NS = 10
SAMPLE_AFTER_EDGE_NS = 30

# Read from the kit's Liberty, these two cells come out without a body because their
# state is a table, so they are modelled here: latch open while the clock is low.
CLOCK_GATE_MODELS = """
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def top_ports(netlist, top):
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if name:
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                ports[name] = (direction, width)
    if not ports:
        fail(f"no ports found on {top}")
    return ports, set(re.findall(r"^\s*(\w+)\s+[\\\w]", text, re.M))


def cell_models(netlist_masters, work):
    libraries = [CELL_LIBERTY]
    for master in sorted(netlist_masters):
        if master.startswith("RM_IHPSG13_"):
            path = MACRO_LIBERTY.format(master)
            if not os.path.exists(path):
                fail(f"no Liberty for macro {master}")
            libraries.append(path)
    models = os.path.join(work, "cells.v")
    # Macros are read as boxes: their outputs float, which no shift path reads.
    commands = f"read_liberty -ignore_miss_func {libraries[0]}"
    commands += "".join(f"; read_liberty -lib {path}" for path in libraries[1:])
    commands += f"; delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr {models}"
    commands += f"; write_verilog -noattr -blackboxes {models}.boxes"
    result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models from Liberty: {result.stderr.strip()[-400:]}")
    with open(models, "a") as handle:
        if len(libraries) > 1:
            handle.write(open(models + ".boxes").read())
        handle.write(CLOCK_GATE_MODELS)
    return models


def domain_group(domain):
    if domain.startswith("ring"):
        return 3
    match = re.match(r"group([0-3])$", domain)
    if not match:
        fail(f"unknown domain {domain}")
    return int(match.group(1))


def bench(ports, chains, top, pattern_bits, seed, vcd):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    for name, (direction, width) in sorted(ports.items()):
        kind = "wire" if direction == "output" else "logic"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{name};")
    lines.append(f"  {top} dut (.*);")
    lines.append("")
    if vcd:
        lines.append("  // ACTIVITY FOR SHIFT POWER")
        lines.append("  initial begin")
        lines.append(f"    $dumpfile(\"{vcd}\");")
        lines.append("    $dumpvars(0, dut);")
        lines.append("  end")
        lines.append("")

    lines.append("  // QUIET INPUTS")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or re.fullmatch(r"scan_clk[0-3]|scan_in", name):
            continue
        value = "'1" if name in ("test_mode", "scan_en") or name.endswith("rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("  end")
    lines.append("")

    lines.append("  // STAGGERED SHIFT CLOCKS")
    for group in range(4):
        lines.append(f"  initial begin")
        lines.append(f"    scan_clk{group} = 0;")
        lines.append(f"    #{GROUP_OFFSET_NS * group};")
        lines.append(f"    forever begin")
        lines.append(f"      scan_clk{group} = 1;")
        lines.append(f"      #{HIGH_NS};")
        lines.append(f"      scan_clk{group} = 0;")
        lines.append(f"      #{PERIOD_NS - HIGH_NS};")
        lines.append(f"    end")
        lines.append(f"  end")
    lines.append("")

    randomizer = random.Random(seed)
    longest = max(chain["length"] for chain in chains)
    lines.append("  // CHAINS")
    lines.append(f"  int failures = 0;")
    lines.append(f"  int finished = 0;")
    for chain in chains:
        index = chain["index"]
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        first = domain_group(flops[0]["domain"])
        last = domain_group(flops[-1]["domain"])
        pattern = "".join(randomizer.choice("01") for _ in range(pattern_bits))
        length = chain["length"]
        lines.append(f"  bit [{pattern_bits - 1}:0] pattern_{index} = {pattern_bits}'b{pattern[::-1]};")
        lines.append(f"  initial begin")
        lines.append(f"    scan_in[{index}] = 0;")
        lines.append(f"    #{GROUP_OFFSET_NS * first + DRIVE_AFTER_EDGE_NS};")
        lines.append(f"    for (int k = 0; k < {pattern_bits + longest + 2}; k++) begin")
        lines.append(f"      scan_in[{index}] = k < {pattern_bits} ? pattern_{index}[k] : 1'b0;")
        lines.append(f"      #{PERIOD_NS};")
        lines.append(f"    end")
        lines.append(f"  end")
        lines.append(f"  initial begin")
        lines.append(f"    int errors = 0;")
        lines.append(f"    #{PERIOD_NS * length + GROUP_OFFSET_NS * last + SAMPLE_AFTER_EDGE_NS};")
        lines.append(f"    for (int k = 0; k < {pattern_bits}; k++) begin")
        lines.append(f"      if (scan_out[{index}] !== pattern_{index}[k]) errors++;")
        lines.append(f"      #{PERIOD_NS};")
        lines.append(f"    end")
        lines.append(f"    if (errors == 0) $display(\"chain {index}: PASS, {pattern_bits} bits out after {length} shifts\");")
        lines.append(f"    else begin")
        lines.append(f"      $display(\"chain {index}: FAIL, %0d of {pattern_bits} bits wrong after {length} shifts\", errors);")
        lines.append(f"      failures++;")
        lines.append(f"    end")
        lines.append(f"    finished++;")
        lines.append(f"  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    wait (finished == {len(chains)});")
    lines.append(f"    $display(\"%0d passed, %0d failed\", {len(chains)} - failures, failures);")
    lines.append("    if (failures != 0) $fatal(1, \"scan shift failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Scan shift of every chain in a netlist under staggered clocks.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description (JSON) from the stitch")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--top", default="sdvmux")
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--vcd", help="also write the netlist's activity to this VCD file")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    try:
        description = json.load(open(arguments.chains))
        chains = description["chains"]
        for chain in chains:
            if chain["length"] != sum(1 for element in chain["elements"] if element["kind"] == "flop"):
                print(f"scan shift: note: chain {chain['index']} states length {chain['length']}, "
                      "which differs from its flop list; the stated length is tested")
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {arguments.chains}: {error}")
    if not chains:
        fail("no chains in the description")

    ports, masters = top_ports(arguments.netlist, arguments.top)
    for needed in ["scan_en", "test_mode", "scan_in", "scan_out"] + [f"scan_clk{g}" for g in range(4)]:
        if needed not in ports:
            fail(f"netlist has no port {needed}")
    models = cell_models(masters, arguments.work)

    bench_file = os.path.join(arguments.work, "scan_shift_bench.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(ports, chains, arguments.top, arguments.pattern_bits, arguments.seed,
                           os.path.abspath(arguments.vcd) if arguments.vcd else None))

    build = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs",
               str(arguments.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_shift_bench", "--Mdir", build, "-o", "scan_shift",
               bench_file, arguments.netlist, models]
    if arguments.vcd:
        command[1:1] = ["--trace", "--trace-underscore"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.work, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"bench build failed, see {arguments.work}/build.log")

    result = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{arguments.seed}"], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or not re.search(r"^\d+ passed, 0 failed$", result.stdout, re.M):
        fail(f"{len(chains)} chains simulated, not every one passed")
    print(f"scan shift: PASS {len(chains)} chains, {sum(c['length'] for c in chains)} flops")


if __name__ == "__main__":
    main()
