#!/usr/bin/env python3
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"


def read_report(lines, top):
    start = lines.index("=== design hierarchy ===")
    children = []
    in_top = False
    for line in lines[:start]:
        if line.startswith("=== "):
            in_top = line == f"=== {top} ==="
        child = re.match(r"^\s+\d+\s+-\s{3}(\S+)$", line)
        if in_top and child:
            children.append(child.group(1))

    totals = {}
    cells = {}
    in_cells = False
    for line in lines[start + 1:]:
        if re.match(r"^\s+\d+\s+\S+\s+cells$", line):
            in_cells = True
            total = int(line.split()[0])
            continue
        row = re.match(r"^\s+(\d+)\s+(\d[-+.\dE]*)\s+(\S+)$", line)
        if not row:
            continue
        if in_cells:
            cells[row.group(3)] = (int(row.group(1)), float(row.group(2)))
        else:
            totals[row.group(3)] = (int(row.group(1)), float(row.group(2)))
    units = [(name, *totals[name]) for name in children]
    return total, units, cells


def main():
    with open(sys.argv[1]) as report:
        lines = [line.rstrip("\n") for line in report]
    total, units, cells = read_report(lines, sys.argv[2])

    def count(pattern):
        return sum(number for name, (number, _) in cells.items() if re.search(pattern, name))

    def area(pattern):
        return sum(size for name, (_, size) in cells.items() if re.search(pattern, name))

    macros = count(MACRO)
    buffers = count(r"__(buf|clkbuf)_\d+$")
    ties = count(r"__conb_1$")
    rows = [
        ("cells, macros aside", total - macros),
        ("logic cells (no buffers, ties, macros)", total - macros - buffers - ties),
        ("flops", count(r"__df")),
        ("clock gates", count(r"__sdlclkp")),
        ("buffers", buffers),
        ("ties", ties),
        ("macros", macros),
        ("cell area um2, macros aside", round(area(r"sky130_fd_sc_hd__"))),
    ]
    print(f"{'figure':42} {'value':>10}")
    for label, value in rows:
        print(f"{label:42} {value:>10}")
    print()
    print(f"{'unit':60} {'cells':>8} {'area um2':>12}")
    for name, number, size in units:
        print(f"{name:60} {number:>8} {size:>12.0f}")


if __name__ == "__main__":
    main()
