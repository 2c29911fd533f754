#!/usr/bin/env python3
import argparse
import re
import sys

TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"vcd window: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Cut a VCD down to a window of time, with every value set at its start.")
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    arguments = parser.parse_args()
    if arguments.to_ns <= arguments.from_ns:
        fail("the window ends before it starts")

    try:
        source = open(arguments.vcd)
    except OSError as error:
        fail(f"cannot read {arguments.vcd}: {error}")
    output = open(arguments.output, "w")

    # HEADER
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail(f"{arguments.vcd} has no $enddefinitions")
    text = "".join(header)
    timescale = re.search(r"\$timescale\s*(\d+)\s*([munpf]?s)\s*\$end", text)
    if not timescale:
        fail(f"{arguments.vcd} has no timescale")
    tick_ns = int(timescale.group(1)) * TIME_UNITS[timescale.group(2)]
    start = int(round(arguments.from_ns / tick_ns))
    end = int(round(arguments.to_ns / tick_ns))
    # Real variables (the SRAM models' access times, the replay's window bounds) carry no
    # switching, and the power tool's reader stops on their values, so they are left out.
    reals = set(re.findall(r"\$var\s+real\s+\d+\s+(\S+)", text))
    text = "".join(line for line in header if not re.match(r"\s*\$var\s+real\s", line))
    identifiers = set(re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)", text))
    if not identifiers:
        fail(f"{arguments.vcd} declares no signals")
    output.write(text)

    # VALUES BEFORE THE WINDOW, THEN ITS CHANGES
    values = {}
    time = 0
    inside = False
    changes = 0
    last_time = None
    for number, line in enumerate(source, len(header) + 1):
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = int(line[1:])
            last_time = time
            if not inside and time >= start:
                inside = True
                output.write(f"#{start}\n$dumpvars\n")
                output.writelines(f"{value}\n" for value in values.values())
                output.write("$end\n")
                if time > start:
                    output.write(f"#{time}\n")
            elif inside and time > end:
                break
            elif inside:
                output.write(line + "\n")
            continue
        if line[0] in "bBrR":
            parts = line.split()
            if len(parts) != 2:
                fail(f"{arguments.vcd}:{number}: cannot read '{line[:60]}'")
            identifier = parts[1]
        elif line[0] in "01xXzZ":
            identifier = line[1:]
        else:
            fail(f"{arguments.vcd}:{number}: cannot read '{line[:60]}'")
        if identifier in reals:
            continue
        if identifier not in identifiers:
            fail(f"{arguments.vcd}:{number}: undeclared signal {identifier}")
        if inside:
            output.write(line + "\n")
            changes += 1
        else:
            values[identifier] = line

    if not inside:
        fail(f"{arguments.vcd} ends at {last_time} ticks, before the window starts")
    if last_time is None or last_time < end:
        fail(f"{arguments.vcd} ends at {last_time} ticks, before the window ends at {end}")
    output.write(f"#{end}\n")
    output.close()
    print(f"vcd window: {arguments.from_ns:g} to {arguments.to_ns:g} ns, {len(values)} signals, {changes} changes")


if __name__ == "__main__":
    main()
