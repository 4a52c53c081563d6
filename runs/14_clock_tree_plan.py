#!/usr/bin/env python3
import math
import os
import sys

SINKS_PER_LEAF = 11.5                   # leaf size with equal-count leaves
HALO = 12000                            # dbu between a tree buffer and a macro edge
HTREE = os.environ.get("PLAN_HTREE") == "1"


def read(path):
    core, macros, groups, gates = None, [], {}, {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "core":
            core = list(map(int, fields[1:5]))
        elif fields[0] == "macro":
            macros.append(list(map(int, fields[2:6])))
        elif fields[0] == "sink":
            groups.setdefault(fields[1], []).append((int(fields[4]), int(fields[5]), fields[2]))
        elif fields[0] == "gate":
            gates[fields[2]] = fields[1]
    return core, macros, groups, gates


def outside(x, y, core, macros):
    for x0, y0, x1, y1 in macros:
        if x0 - HALO < x < x1 + HALO and y0 - HALO < y < y1 + HALO:
            moves = [(x - (x0 - HALO), x0 - HALO, y), ((x1 + HALO) - x, x1 + HALO, y),
                     (y - (y0 - HALO), x, y0 - HALO), ((y1 + HALO) - y, x, y1 + HALO)]
            _, x, y = min(moves)
    x = min(max(x, core[0] + 5000), core[2] - 15000)
    y = min(max(y, core[1] + 5000), core[3] - 5000)
    return int(x), int(y)


def halves(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda p: (p[axis], p[1 - axis]))
    return ordered[:len(ordered) // 2], ordered[len(ordered) // 2:]


# EQUAL-COUNT PARTS
def bisect(points, depth):
    if depth == 0:
        return [points]
    low, high = halves(points)
    return bisect(low, depth - 1) + bisect(high, depth - 1)


# LEAVES OF AT MOST COUNT SINKS WITHIN SPAN
def clusters(points, count, span):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    if len(points) <= count and max(xs) - min(xs) + max(ys) - min(ys) <= span:
        return [points]
    low, high = halves(points)
    return clusters(low, count, span) + clusters(high, count, span)


# H-TREE REGIONS
# The box is cut at its middle, across its longer side, level times. Empty regions get no buffer.
def regions(points, level, box):
    if not points:
        return []
    if level == 0:
        return [(points, box)]
    x0, y0, x1, y1 = box
    axis = 0 if x1 - x0 >= y1 - y0 else 1
    middle = (box[axis] + box[axis + 2]) / 2
    low = [p for p in points if p[axis] < middle]
    high = [p for p in points if p[axis] >= middle]
    if axis == 0:
        boxes = (x0, y0, middle, y1), (middle, y0, x1, y1)
    else:
        boxes = (x0, y0, x1, middle), (x0, middle, x1, y1)
    return regions(low, level - 1, boxes[0]) + regions(high, level - 1, boxes[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    sinks_file, plan_file, levels, count, span = sys.argv[1:6]
    core, macros, groups, gates = read(sinks_file)
    levels = [int(value) for value in levels.split(",")]
    count, span = int(count), int(span) * 1000
    out = open(plan_file, "w")
    for net, sinks in sorted(groups.items()):
        free = net not in gates
        if span:
            leaves = clusters(sinks, count, span)
        else:
            leaves = bisect(sinks, max(1, round(math.log2(len(sinks) / SINKS_PER_LEAF))))
        points = [centre(leaf) + (index,) for index, leaf in enumerate(leaves)]
        tag = "free" if free else (gates[net].replace("/", "_").replace("\\", "").replace("[", "")
                                      .replace("]", "").replace(".", "_"))
        top = ("ROOT:" if free else "GATE:") + net
        if free:
            uppers = levels
        else:
            depth = max(0, math.ceil(math.log2(len(leaves) / 8)))
            uppers = {0: [], 1: [1], 2: [1, 2], 3: [1, 3], 4: [2, 4]}.get(depth, [1, 3, 5])

        # BRANCH BUFFERS
        xs = [p[0] for p in sinks]
        ys = [p[1] for p in sinks]
        box = (min(xs), min(ys), max(xs), max(ys))
        owner = {}
        previous = None
        for level in uppers:
            if HTREE:
                parts = regions(points, level, box)
            else:
                parts = [(part, None) for part in bisect(points, level)]
            for index, (part, region) in enumerate(parts):
                place = ((region[0] + region[2]) / 2, (region[1] + region[3]) / 2) if region else centre(part)
                x, y = outside(*place, core, macros)
                name = f"ctb_{tag}_{level}_{index}"
                parent = top if previous is None else owner[(previous, part[0][2])]
                out.write(f"buf {name} sky130_fd_sc_hd__clkbuf_16 {x} {y} {parent}\n")
                for point in part:
                    owner[(level, point[2])] = name
            previous = level

        # LEAVES
        for index, leaf in enumerate(leaves):
            x, y = outside(*centre(leaf), core, macros)
            name = f"ctl_{tag}_{index}"
            parent = top if previous is None else owner[(previous, index)]
            master = "sky130_fd_sc_hd__clkbuf_4" if len(leaf) <= 4 else "sky130_fd_sc_hd__clkbuf_8"
            out.write(f"buf {name} {master} {x} {y} {parent}\n")
            for sink in leaf:
                out.write(f"sink {sink[2]} {name}\n")
        sizes = sorted(len(leaf) for leaf in leaves)
        print(f"plan: {net} {len(sinks)} sinks, {len(leaves)} leaves of {sizes[0]} to {sizes[-1]} sinks, "
              f"branch levels {uppers}")


main()
