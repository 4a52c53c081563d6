#!/usr/bin/env python3
"""Worst path of a sign-off timing report (setup.rpt or hold.rpt), with the clock arrival at launch and capture.

Reads the full-clock-path reports that the signoff command writes under
build/signoff/<design>/timing/<mode>/<corner>/, picks the path with the least slack, and prints a short
excerpt: start and end point, the clock arrival at the launching and the capturing register's clock pin
(each counted from its own clock edge), the data arrival, the slack, and the clock cells on both
clock paths. Fails if the report holds no path or a path it cannot read.
"""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        yield "Startpoint: " + block


def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    kind = re.search(r"^Path Type: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and slack and kind):
        raise ValueError("a path without start, end, type or slack")
    halves = re.split(r"^\s*[-\d.]+\s+data arrival time\s*$", block, maxsplit=1, flags=re.M)
    if len(halves) != 2:
        raise ValueError(f"path to {end[1]} has no data arrival line")
    launch_rows, capture_rows = halves[0], halves[1]
    edge = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((rise|fall) edge\)", block, re.M)
    if not edge and re.search(r"^\s*[\d.]+\s+[\d.]+\s+max_delay\s*$|^\s*[\d.]+\s+[\d.]+\s+min_delay\s*$", block, re.M):
        # A set_max_delay or set_min_delay path: no clock edge on either side.
        return {"start": start[1], "end": end[1], "slack": float(slack[1]), "unclocked": True}
    if len(edge) < 2:
        raise ValueError(f"path to {end[1]} lacks its two clock edges")
    launch_edge, capture_edge = float(edge[0][1]), float(edge[1][1])

    def clock_path(rows, register):
        cells, arrival = [], None
        for line in rows.splitlines():
            row = ROW.match(line)
            if not row:
                continue
            time, pin, cell = float(row[2]), row[3], row[4]
            if pin.startswith(register + "/"):
                arrival = time
                break
            if cell and re.search(r"clk(buf|dlybuf|inv)|dlclkp|clkbuf", cell):
                cells.append(f"{pin.rsplit('/', 1)[0]} ({cell.replace('sky130_fd_sc_hd__', '')})")
        return cells, arrival

    launch_cells, launch = clock_path(launch_rows, start[1])
    capture_cells, capture = clock_path(capture_rows, end[1])
    if launch is None:
        launch_cells = []
    if capture is None:
        capture_cells = []
    data = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.M)
    # A port has no clock pin: its side of the path is the SDC's port delay.
    if (launch is None and "/" in start[1]) or (capture is None and "/" in end[1]):
        raise ValueError(f"path {start[1]} to {end[1]}: no clock pin arrival on the launch or capture side")
    return {"unclocked": False, "start": start[1], "end": end[1], "group": group[1] if group else "-", "type": kind[1],
            "slack": float(slack[1]), "launch": None if launch is None else launch - launch_edge,
            "capture": None if capture is None else capture - capture_edge,
            "data": float(data[1]), "launch_cells": launch_cells, "capture_cells": capture_cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--group", help="only paths of this path group")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
        found = [parse(block) for block in paths(text)]
    except (OSError, ValueError) as error:
        sys.exit(f"path_excerpt: {args.report}: {error}")
    unclocked = [path for path in found if path["unclocked"]]
    found = [path for path in found if not path["unclocked"]]
    if args.group:
        found = [path for path in found if path["group"] == args.group]
    if not found:
        sys.exit(f"path_excerpt: {args.report}: no clocked path")
    worst = min(found, key=lambda path: path["slack"])
    print(f"{worst['type']} path, group {worst['group']}, slack {worst['slack']:+.3f} ns ({len(found)} paths read)")
    def side(arrival, after=""):
        return "a port (the SDC's port delay)" if arrival is None else f"clock at its pin {arrival:.3f} ns{after}"
    print(f"  from {worst['start']}, {side(worst['launch'], ' after its edge')}")
    print(f"  to   {worst['end']}, {side(worst['capture'], ' after its edge')}")
    if worst["launch"] is not None and worst["capture"] is not None:
        print(f"  capture less launch {worst['capture'] - worst['launch']:+.3f} ns, data arrival {worst['data']:.3f} ns")
    else:
        print(f"  data arrival {worst['data']:.3f} ns")
    if worst["launch_cells"]:
        print(f"  launch clock path: {' > '.join(worst['launch_cells'])}")
    if worst["capture_cells"]:
        print(f"  capture clock path: {' > '.join(worst['capture_cells'])}")
    if unclocked:
        least = min(unclocked, key=lambda path: path["slack"])
        print(f"  ({len(unclocked)} max or min delay paths without clocks left out, the least slack "
              f"{least['slack']:+.3f} ns from {least['start']} to {least['end']})")


if __name__ == "__main__":
    main()
