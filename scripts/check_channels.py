#!/usr/bin/env python3
"""Check that a synthesized netlist was built at the build's channel count.

Every port of sdvmux has the same width at 24 and at 32 channels, so the count is read from the
registers that synthesis kept (its register record): the configuration registers hold one set of
registers for each channel (g_channel[0] to g_channel[CHANNELS-1]), and each egress lane one PAT
flip flag for each of its CHANNELS/4 channels (flip_due[0] to flip_due[CHANNELS/4-1]).
"""
import argparse
import re
import sys

CONFIG_CHANNEL = re.compile(r"^u_config_registers\.g_channel\[(\d+)\]\.")
LANE_FLIP = re.compile(r"^g_lane\[(\d)\]\.u_egress_lane\.flip_due\[(\d+)\]$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--registers", required=True, help="register record of synthesis")
    parser.add_argument("--channels", required=True, type=int, help="the build's channel count")
    arguments = parser.parse_args()

    config, flips = set(), {}
    rows = 0
    try:
        with open(arguments.registers) as record:
            for line in record:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 2:
                    print(f"check channels: FAIL unparsed line in {arguments.registers}: {line.strip()}")
                    sys.exit(1)
                rows += 1
                if fields[1] != "kept":
                    continue
                match = CONFIG_CHANNEL.match(fields[0])
                if match:
                    config.add(int(match.group(1)))
                match = LANE_FLIP.match(fields[0])
                if match:
                    flips.setdefault(int(match.group(1)), set()).add(int(match.group(2)))
    except OSError as error:
        print(f"check channels: FAIL cannot read {arguments.registers}: {error.strerror}")
        sys.exit(1)

    problems = []
    if rows == 0:
        problems.append("the register record is empty")
    expected = set(range(arguments.channels))
    if config != expected:
        problems.append(f"the configuration registers hold channels {min(config, default=-1)} to "
                        f"{max(config, default=-1)} ({len(config)}), not 0 to {arguments.channels - 1}")
    lane = set(range(arguments.channels // 4))
    for index in range(4):
        if flips.get(index, set()) != lane:
            found = flips.get(index, set())
            problems.append(f"egress lane {index} has {len(found)} PAT flip flags, not {len(lane)}")
    if problems:
        for problem in problems:
            print(f"check channels: FAIL {problem}")
        sys.exit(1)
    print(f"check channels: PASS the netlist has {arguments.channels} channels, {arguments.channels // 4} on each "
          f"egress lane ({rows} registers in the record)")


if __name__ == "__main__":
    main()
