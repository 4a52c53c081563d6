#!/usr/bin/env python3
import argparse
import os
import re
import sys

NARROW_BUSES = ("addr0", "addr1", "wmask0")
INPUT_PINS = 57


def strip_pin_slew(text):
    # No sky130hd cell drives these buses within the view's 40 ps at SS, so the
    # limit is dropped here and the SDC's max transition binds instead.
    count = 0
    lines = []
    bus = None
    for line in text.splitlines(keepends=True):
        opened = re.match(r"\s*bus\((\w+)\)", line)
        if opened:
            bus = opened.group(1)
        if bus in NARROW_BUSES and re.match(r"\s*max_transition\s*:", line):
            count += 1
            continue
        lines.append(line)
    if count != len(NARROW_BUSES):
        sys.exit(f"platform: removed {count} pin slew limits from the SRAM Liberty, expected {len(NARROW_BUSES)}")
    return "".join(lines)


def add_gate_area(text):
    # The kit's LEF has no antenna data, so the router would see no gate on these
    # pins. Each input is given the gate area of a small cell input.
    count = 0
    lines = []
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION INPUT ;", line):
            lines.append("      ANTENNAGATEAREA 0.06 ;\n")
            count += 1
    if count != INPUT_PINS:
        sys.exit(f"platform: found {count} SRAM input pins in the LEF, expected {INPUT_PINS}")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("KIT", "COPY"), required=True)
    parser.add_argument("--lib", nargs=2, metavar=("KIT", "COPY"), required=True)
    args = parser.parse_args()

    with open(args.lef[0]) as source:
        lef = add_gate_area(source.read())
    with open(args.lib[0]) as source:
        lib = strip_pin_slew(source.read())

    for path, text in ((args.lef[1], lef), (args.lib[1], lib)):
        with open(path + ".tmp", "w") as target:
            target.write(text)
        os.replace(path + ".tmp", path)


if __name__ == "__main__":
    main()
