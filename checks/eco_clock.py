import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common  # noqa: E402

parser = argparse.ArgumentParser(description="Clock cells that the ECO stage added, resized or put in front of clock loads.")
parser.add_argument("before", help="database before the ECO stage (5_route.odb)")
parser.add_argument("after", help="database after the ECO stage (5_2_eco.odb)")
parser.add_argument("--record", action="store_true", help="write the result into the check table")
args = parser.parse_args()

# Cells through which the trace follows a clock, and the pin that carries it.
PASSING = re.compile(r"__(clkbuf|clkinv|clkinvlp|clkdlybuf|buf|inv|dlygate|dlymetal)[0-9sd]*_[0-9]+$")
GATE = re.compile(r"__s?dlclkp_[0-9]+$")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path.name} holds no block")
    return chip.getBlock()


def passes_clock(iterm):
    master = iterm.getInst().getMaster().getName()
    if GATE.search(master):
        return iterm.getMTerm().getName() == "CLK"
    return bool(PASSING.search(master))


# CLOCK NETWORK
# Nets typed CLOCK, and every net reached from a clock port through buffers, inverters, delay cells
# and the clock pins of clock gates. The trace finds clock nets that a tool left typed SIGNAL.
def clock_network(block):
    nets = {net.getName(): net for net in block.getNets() if net.getSigType() == "CLOCK"}
    queue = [bterm.getNet() for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getSigType() == "CLOCK"]
    if not queue:
        raise RuntimeError("no port drives a net typed CLOCK")
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        nets[net.getName()] = net
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or not passes_clock(iterm):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    return nets


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return f"port {bterm.getName()}"
    return "none"


# Clock cells drive a clock net, or pass a clock from one.
def clock_cells(nets):
    cells = {}
    for net in nets.values():
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or (iterm.isInputSignal() and passes_clock(iterm)):
                inst = iterm.getInst()
                cells[inst.getName()] = inst.getMaster().getName()
    return cells


def clock_loads(nets):
    loads = {}
    for name, net in nets.items():
        source = driver(net)
        for iterm in net.getITerms():
            if iterm.isInputSignal():
                loads[iterm.getInst().getName(), iterm.getMTerm().getName()] = (name, source)
    return loads


faults = []
before_path = Path(args.before)
after_path = Path(args.after)
try:
    for path in (before_path, after_path):
        if not path.is_file():
            raise RuntimeError(f"{path} is missing")
    before = load(before_path)
    after = load(after_path)
    before_nets = clock_network(before)
    after_nets = clock_network(after)
except RuntimeError as error:
    print(f"eco clock: {error}")
    print("FAIL eco clock cells not compared")
    if args.record:
        common.record("eco_clock", False, "not compared", f"{before_path.name} {after_path.name}")
    sys.exit(1)

before_cells = clock_cells(before_nets)
after_cells = clock_cells(after_nets)
print(f"eco clock: {before_path.name} has {len(before_nets)} clock nets and {len(before_cells)} clock cells")
print(f"eco clock: {after_path.name} has {len(after_nets)} clock nets and {len(after_cells)} clock cells")

# ADDED AND RESIZED CELLS
added = sorted(name for name in after_cells if name not in before_cells)
resized = sorted(name for name in after_cells if name in before_cells and after_cells[name] != before_cells[name])
for name in added:
    print(f"eco clock: added {name} {after_cells[name]}")
for name in resized:
    print(f"eco clock: resized {name} {before_cells[name]} to {after_cells[name]}")

# LOADS ON A NEW DRIVER
# Every load of a clock net before the stage must hang on the same driver after it. Loads of removed
# instances are left out, because a removed clock cell shows up as its loads' new driver.
moved = {}
for (inst_name, pin), (net_name, source) in clock_loads(before_nets).items():
    inst = after.findInst(inst_name)
    if inst is None:
        continue
    iterm = inst.findITerm(pin)
    net = iterm.getNet() if iterm is not None else None
    now = driver(net) if net is not None else "none"
    if now != source:
        moved.setdefault((net_name, source, now), []).append(f"{inst_name}/{pin}")
for (net_name, source, now), pins in sorted(moved.items()):
    print(f"eco clock: {len(pins)} loads of {net_name} moved from {source} to {now}")

count = sum(len(pins) for pins in moved.values())
lines = [
    (not added, f"eco clock cells {len(added)} added" + (f": {' '.join(added)}" if added else "")),
    (not resized, f"eco clock cells {len(resized)} resized" + (f": {' '.join(resized)}" if resized else "")),
    (not moved, f"eco clock loads {count} moved to a new driver" +
     (f": {' '.join(sorted({net for net, _, _ in moved}))}" if moved else "")),
]
for ok, text in lines:
    print(f"{'PASS' if ok else 'FAIL'} {text}")
passed = all(ok for ok, _ in lines)
print(f"eco clock: {'PASS' if passed else 'FAIL'}")

if args.record:
    figure = f"{len(added)} added, {len(resized)} resized, {count} loads moved"
    common.record("eco_clock", passed, figure,
                  f"{before_path.name} {common.digest([before_path])} {after_path.name} {common.digest([after_path])}")
sys.exit(0 if passed else 1)
