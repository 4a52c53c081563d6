import argparse
import filecmp
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import common  # noqa: E402

parser = argparse.ArgumentParser(
    description="The skew stage's result against its input, and the flow's clock cells on the clock trees.")
parser.add_argument("--build", default=str(common.ROOT / "build" / "jeddah_eq"),
                    help="build folder: logs/5_skew_N.log, skew/round_N.odb, 5_route.odb and 5_skew.odb")
parser.add_argument("--odb", action="append", default=None,
                    help="database whose clock cells are traced (default 5_skew.odb and 6_final.odb of --build)")
parser.add_argument("--ports", default="clk ring_clk", help="clock ports, the roots of the trace")
parser.add_argument("--record", action="store_true", help="write the result into the check table")
args = parser.parse_args()

build = Path(args.build)
lines = []


def verdict(ok, text):
    lines.append((ok, text))
    print(f"{'PASS' if ok else 'FAIL'} {text}")


# SKEW ROUNDS
# Each round's log measures its input database: 'skew: round N, NAME: skew X ns ...' and
# 'skew: round N, ss setup S ns, ...'. Round 1 measures 5_route.odb, round N the output of round N-1.
MEASURED = re.compile(r"^skew: round (\d+), (\S+): skew (-?\d+\.\d+) ns ")
SETUP = re.compile(r"^skew: round (\d+), ss setup (-?\d+\.\d+) ns")


def read_rounds():
    logs = sorted((build / "logs").glob("5_skew_[0-9]*.log"), key=lambda path: path.name)
    logs = [path for path in logs if re.fullmatch(r"5_skew_\d+\.log", path.name)]
    if not logs:
        raise RuntimeError(f"no skew-stage log in {build / 'logs'}")
    figures = {}
    for log in logs:
        number = int(re.fullmatch(r"5_skew_(\d+)\.log", log.name).group(1))
        name = skew = setup = None
        for line in log.read_text().splitlines():
            found = MEASURED.match(line)
            if found and int(found.group(1)) == number:
                name, skew = found.group(2), float(found.group(3))
            found = SETUP.match(line)
            if found and int(found.group(1)) == number:
                setup = float(found.group(2))
        if name is None or setup is None:
            raise RuntimeError(f"{log.name} holds no measurement of its round's input")
        expected = "5_route.odb" if number == 1 else f"round_{number - 1}.odb"
        if name != expected:
            raise RuntimeError(f"{log.name} measured {name}, not {expected}")
        figures[name] = (skew, setup)
    return figures


def kept_database():
    skew_db = build / "5_skew.odb"
    candidates = [build / "5_route.odb"] + sorted((build / "skew").glob("round_*.odb"))
    for path in (skew_db, *candidates[:1]):
        if not path.is_file():
            raise RuntimeError(f"{path} is missing")
    for path in candidates:
        if path.is_file() and filecmp.cmp(path, skew_db, shallow=False):
            return path.name
    raise RuntimeError("5_skew.odb equals neither 5_route.odb nor any skew/round_N.odb")


def check_rounds():
    try:
        figures = read_rounds()
        kept = kept_database()
    except (RuntimeError, OSError) as error:
        verdict(False, f"skew rounds not judged: {error}")
        return "not judged"
    route_skew, route_setup = figures["5_route.odb"]
    print(f"skew stage: 5_route.odb measured at skew {route_skew:.3f} ns, ss setup {route_setup:.3f} ns")
    if kept == "5_route.odb":
        verdict(True, f"skew stage kept 5_route.odb (skew {route_skew:.3f} ns, ss setup {route_setup:.3f} ns)")
        return "kept 5_route.odb"
    if kept not in figures:
        verdict(False, f"skew stage kept {kept}, which no round measured")
        return f"kept {kept} unmeasured"
    # Every round up to the kept one, each against its own input.
    last = int(re.search(r"round_(\d+)\.odb", kept).group(1))
    previous = "5_route.odb"
    for number in range(1, last + 1):
        name = f"round_{number}.odb"
        if name not in figures:
            verdict(False, f"skew stage round {number} kept but not measured")
            return f"round {number} unmeasured"
        (skew_in, setup_in), (skew_out, setup_out) = figures[previous], figures[name]
        ok = skew_out <= skew_in and setup_out >= setup_in
        verdict(ok, f"skew stage round {number} kept with skew {skew_in:.3f} to {skew_out:.3f} ns, "
                    f"ss setup {setup_in:.3f} to {setup_out:.3f} ns")
        previous = name
    skew, setup = figures[kept]
    return f"kept {kept}, skew {route_skew:.3f} to {skew:.3f}"


# CLOCK CELLS OF THE FLOW
# Every cell that a clock step of the flow inserts must take its input from a net of a clock tree: a net
# reached from a clock port through buffers, inverters and delay cells and the clock pins of clock gates.
# The names are those that flow/cts.tcl, flow/grt.tcl, flow/skew.tcl, flow/eco.tcl and the tree builder give.
FLOW_CLOCK_CELL = re.compile(r"^(clock_repeater|clock_tree_repeater|skew_balance|clock_balance|clock_parent_|"
                             r"clock_grandparent_|gate_clock_buffer_|sram_clock_buffer_|clkbuf_|clk_root_buffer|"
                             r"ring_clk_root_buffer)")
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
    master = iterm.getInst().getMaster()
    if master.isBlock():
        return False
    if GATE.search(master.getName()):
        return iterm.getMTerm().getName() == "CLK"
    return bool(PASSING.search(master.getName()))


def clock_trees(block, ports):
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {port} drives no net")
        queue.append(bterm.getNet())
    seen = set()
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and passes_clock(iterm):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
    return seen


def check_cells(path):
    try:
        if not path.is_file():
            raise RuntimeError(f"{path} is missing")
        block = load(path)
        trees = clock_trees(block, args.ports.split())
    except RuntimeError as error:
        verdict(False, f"clock cells of {path.name} not traced: {error}")
        return "not traced"
    outside = []
    count = 0
    for inst in block.getInsts():
        # A cell inserted inside a module takes the module's path before an unescaped slash.
        if not FLOW_CLOCK_CELL.match(re.split(r"(?<!\\)/", inst.getName())[-1]):
            continue
        count += 1
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getNet().getSigType() not in ("POWER", "GROUND")]
        if not inputs or any(iterm.getNet().getName() not in trees for iterm in inputs):
            nets = " ".join(sorted({iterm.getNet().getName() for iterm in inputs})) or "no net"
            outside.append(f"{inst.getName()} ({inst.getMaster().getName()} on {nets})")
    print(f"skew stage: {path.name} has {len(trees)} clock tree nets and {count} cells of the flow's clock steps")
    verdict(count > 0 and not outside,
            f"clock cells of {path.name}: {len(outside)} of {count} outside the clock trees" +
            (f": {', '.join(outside)}" if outside else ""))
    return f"{len(outside)} of {count} outside"


rounds = check_rounds()
databases = [Path(name) for name in args.odb] if args.odb else [build / "5_skew.odb", build / "6_final.odb"]
cells = [check_cells(path) for path in databases]
passed = all(ok for ok, _ in lines)
print(f"skew stage: {'PASS' if passed else 'FAIL'}")

if args.record:
    sources = [path for path in databases if path.is_file()]
    common.record("skew_stage", passed, f"{rounds}; cells {cells[-1]}",
                  " ".join(f"{path.name} {common.digest([path])}" for path in sources))
sys.exit(0 if passed else 1)
