import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "checks"))
import common  # noqa: E402

UTILIZATION = (47.5, 48.5)              # percent, synthesized cells and macros over the core
ASPECT = (1.37, 1.43)
OUTER_CHANNEL = (75.0, 115.0)           # core edge to a macro row, um
CHANNEL = (60.0, 120.0)                 # between macros of a row, um
EDGE_CHANNEL_MIN = 14.0                 # narrower rows beside a macro get no tap
HALO_MIN = 5.0
GCELL = 6.9
PORT1_EDGE_OFFSET = (0.0, 0.5)          # port-1 edge past a routing tile line; 0.08 and 0.42 um routed, 1.14 did not
PIN_LAYERS = {"met2", "met3"}
TOP_SIGNAL_LAYER = "met4"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ORIENTATIONS = {("south", "tap"): "R0", ("south", "delay"): "MY", ("north", "tap"): "MX", ("north", "delay"): "R180"}
SCAN_CLOCKS = ["clk"] * 8 + ["ring_clk"]
PORT_REGISTER_REACH = 100.0             # port register to its port's clock pin, um (Manhattan)
CAPTURE_REACH = 50.0                    # read-data capture flop to its data pin, um (Manhattan)

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True, help="database written by the floorplan stage")
parser.add_argument("--placed", required=True, help="placed database")
parser.add_argument("--pin-order", default="flow/pin_order.cfg")
parser.add_argument("--global-placement", action="store_true",
                    help="the placed database is a global placement, whose cells are not yet legalized")
parser.add_argument("--record", action="store_true", help="write the result into the check table")
args = parser.parse_args()

results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


floorplan_db = load(args.floorplan)
placed_db = load(args.placed)
block = placed_db.getChip().getBlock()
tech = placed_db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


# OUTLINE AND UTILIZATION
floorplan_block = floorplan_db.getChip().getBlock()
synthesized_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan_block.getInsts())
utilization = 100.0 * synthesized_area / core.area()
check("starting utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
      f"{utilization:.2f}% of {um(core.dx()):.2f} x {um(core.dy()):.2f} um (target 48%, {UTILIZATION[0]} to {UTILIZATION[1]})")
def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


same_outline = (corners(floorplan_block.getDieArea()) == corners(die)
                and corners(floorplan_block.getCoreArea()) == corners(core))
check("outline kept since the floorplan", same_outline)
aspect = core.dx() / core.dy()
check("aspect ratio", ASPECT[0] <= aspect <= ASPECT[1], f"{aspect:.3f} (wide, about 1.4)")
placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                  if inst.getMaster().getType() not in ("CORE_SPACER",))
print(f"     placed utilization {100.0 * placed_area / core.area():.1f}% (cells, taps, buffers and macros)")

# MACROS
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != SRAM:
        continue
    lane = re.search(r"lane\D{0,2}(\d+)", inst.getName())
    bank = re.search(r"(tap|delay)_bank", inst.getName())
    if lane and bank:
        macros[(int(lane.group(1)), bank.group(1))] = inst
    else:
        check(f"macro {inst.getName()} belongs to a lane bank", False)
lanes = len(macros) // 2
complete = sorted(macros) == [(lane, bank) for lane in range(lanes) for bank in ("delay", "tap")] and lanes >= 3
check("one tap and one delay bank in each lane", complete, f"{len(macros)} macros, {lanes} lanes")
if not complete:
    raise SystemExit(1)

south_lanes = list(range((lanes + 1) // 2))
manufacturing_grid = tech.getManufacturingGrid()
rows = list(block.getRows())
site = rows[0].getSite()
for key, inst in sorted(macros.items()):
    row = "south" if key[0] in south_lanes else "north"
    box = inst.getBBox()
    name = f"lane {key[0]} {key[1]} bank"
    expected = ORIENTATIONS[(row, key[1])]
    check(f"{name} orientation", inst.getOrient() == expected, f"{inst.getOrient()}, planned {expected} in the {row} row")
    check(f"{name} fixed inside the core",
          inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
          and core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
          inst.getPlacementStatus())
    on_grid = (box.xMin() % manufacturing_grid == 0 and box.yMin() % manufacturing_grid == 0
               and (box.xMin() - core.xMin()) % site.getWidth() == 0 and (box.yMin() - core.yMin()) % site.getHeight() == 0)
    check(f"{name} on the manufacturing, site and row grids", on_grid, f"at {um(box.xMin()):.3f} {um(box.yMin()):.3f}")
    port1_edge = um(box.yMax()) if row == "south" else um(box.yMin())
    past = port1_edge % GCELL if row == "south" else -port1_edge % GCELL
    check(f"{name} port-1 edge past a routing tile line", PORT1_EDGE_OFFSET[0] <= past <= PORT1_EDGE_OFFSET[1],
          f"{past:.2f} um")
    halo = inst.getHalo()
    halo_sides = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0]
    check(f"{name} halo", min(halo_sides) >= HALO_MIN * dbu, f"{um(min(halo_sides)):.2f} um, at least {HALO_MIN}")

for row, row_lanes in (("south", south_lanes), ("north", [lane for lane in range(lanes) if lane not in south_lanes])):
    insts = [macros[(lane, bank)] for lane in row_lanes for bank in ("tap", "delay")]
    boxes = [inst.getBBox() for inst in insts]
    in_order = all(boxes[i].xMax() <= boxes[i + 1].xMin() for i in range(len(boxes) - 1))
    check(f"{row} row order west to east (T D T D)", in_order)
    level = len({box.yMin() for box in boxes}) == 1
    offset = um(boxes[0].yMin() - core.yMin()) if row == "south" else um(core.yMax() - boxes[0].yMax())
    check(f"{row} row {'above the south' if row == 'south' else 'below the north'} core edge",
          level and OUTER_CHANNEL[0] <= offset <= OUTER_CHANNEL[1], f"{offset:.2f} um, level {level}")
    gaps = [um(boxes[i + 1].xMin() - boxes[i].xMax()) for i in range(len(boxes) - 1)]
    check(f"{row} row channels", all(CHANNEL[0] <= gap <= CHANNEL[1] for gap in gaps),
          ", ".join(f"{gap:.2f}" for gap in gaps) + " um")
    edges = [um(boxes[0].xMin() - core.xMin()), um(core.xMax() - boxes[-1].xMax())]
    check(f"{row} row edge channels", all(edge == 0 or edge >= EDGE_CHANNEL_MIN + HALO_MIN for edge in edges),
          ", ".join(f"{edge:.2f}" for edge in edges) + " um")

# SRAM PORT REGISTERS
def is_buffer(inst):
    return re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)\w*_\d+$", inst.getMaster().getName()) is not None


def traced(iterm, direction):
    found = []
    pending = [iterm.getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for other in net.getITerms():
            inst = other.getInst()
            if inst.getName() == iterm.getInst().getName():
                continue
            if direction == "driver" and other.isOutputSignal():
                if is_buffer(inst):
                    pending.append(inst.findITerm("A").getNet())
                else:
                    found.append((inst, other))
            if direction == "load" and other.isInputSignal():
                if is_buffer(inst):
                    pending += [output.getNet() for output in inst.getITerms() if output.isOutputSignal()]
                else:
                    found.append((inst, other))
    return found


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def manhattan(a, b):
    return um(abs(a[0] - b[0]) + abs(a[1] - b[1]))


far_registers = []
far_captures = []
register_count = 0
capture_count = 0
for key, inst in sorted(macros.items()):
    for port in (0, 1):
        clock = centre(inst.findITerm(f"clk{port}").getBBox())
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if re.match(rf"(addr{port}|din{port}|wmask{port}|csb{port}|web{port})(\[|$)", pin):
                for driver, _ in traced(iterm, "driver"):
                    if driver.findITerm("CLK") is not None:
                        register_count += 1
                        distance = manhattan(centre(driver.getBBox()), clock)
                        if distance > PORT_REGISTER_REACH:
                            far_registers.append(f"{driver.getName()} {distance:.0f} um")
            if re.match(rf"dout{port}\[", pin):
                for load, load_pin in traced(iterm, "load"):
                    if load_pin.getMTerm().getName() == "D":
                        capture_count += 1
                        distance = manhattan(centre(load.getBBox()), centre(iterm.getBBox()))
                        if distance > CAPTURE_REACH:
                            far_captures.append(f"{load.getName()} {distance:.0f} um")
print(f"     {len(far_registers)} of {register_count} SRAM port registers beyond {PORT_REGISTER_REACH:.0f} um of their clock pin")
print(f"     {len(far_captures)} of {capture_count} read-data capture flops beyond {CAPTURE_REACH:.0f} um of their data pin")

# KEEP-OUTS
keepouts = []
for inst in macros.values():
    box = inst.getBBox()
    halo = inst.getHalo()
    keepouts.append(odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                             box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


row_intrusions = sum(1 for row in rows for keepout in keepouts if overlaps(row.getBBox(), keepout))
check("no row inside a macro keep-out", row_intrusions == 0, f"{row_intrusions} rows")
cell_intrusions = [inst.getName() for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and inst.isPlaced()
                   and any(overlaps(inst.getBBox(), keepout) for keepout in keepouts)]
if args.global_placement:
    print(f"     cells in macro keep-outs not checked on a global placement ({len(cell_intrusions)} cells there before legalization)")
else:
    check("no cell inside a macro keep-out", not cell_intrusions, f"{len(cell_intrusions)} cells {cell_intrusions[:3]}")
short_rows = [row.getName() for row in rows if um(row.getBBox().dx()) < EDGE_CHANNEL_MIN]
check("no row shorter than the tap pitch", not short_rows, f"{len(short_rows)} rows")
hard = [blockage for blockage in block.getBlockages() if not blockage.isSoft() and blockage.getMaxDensity() == 0]
print(f"     {len(list(block.getBlockages()))} placement blockages, {len(hard)} hard")

# SUPPLIES
unpowered = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() for iterm in inst.getITerms()
             if iterm.getSigType() in ("POWER", "GROUND")
             and (iterm.getNet() is None or iterm.getNet().getName() != ("VPWR" if iterm.getSigType() == "POWER" else "VGND"))]
check("every supply pin on VPWR or VGND", not unpowered, f"{len(unpowered)} pins {unpowered[:3]}")

# PINS
layers = {}
side = None
with open(args.pin_order) as order_file:
    patterns = []
    for line in order_file:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("west", "east", "north", "south"):
            side = words[0]
            layers[side] = words[1]
        else:
            patterns.append((re.compile(words[0] + "$"), side))


def side_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


signal_terms = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
misplaced = []
south = []
wrong_layer = []
for bterm in signal_terms:
    name = bterm.getName()
    wanted = next((pin_side for pattern, pin_side in patterns if pattern.match(name)), None)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            actual = side_of(box)
            if actual == "south":
                south.append(name)
            if actual != wanted:
                misplaced.append(f"{name} {actual} (planned {wanted})")
            if box.getTechLayer().getName() not in PIN_LAYERS or box.getTechLayer().getName() != layers.get(wanted):
                wrong_layer.append(f"{name} {box.getTechLayer().getName()}")
    if not bterm.getBPins():
        misplaced.append(f"{name} unplaced")
check("no signal pin on the south edge", not south, ", ".join(south))
check("every port on its planned edge", not misplaced, "; ".join(misplaced[:5]))
check("pins on met2 (north) and met3 (west, east)", not wrong_layer, "; ".join(wrong_layer[:5]))


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


for pin_side in ("west", "east", "north"):
    side_patterns = [pattern for pattern, planned_side in patterns if planned_side == pin_side]
    ordered = []
    for pattern in side_patterns:
        ordered += sorted((bterm.getName() for bterm in signal_terms
                           if pattern.match(bterm.getName()) and bterm.getName() not in ordered), key=bit_order)
    placed_pins = []
    for bterm in signal_terms:
        if bterm.getName() in ordered and bterm.getBPins():
            box = bterm.getBPins()[0].getBoxes()[0]
            placed_pins.append(((box.yMin() + box.yMax()) / 2 if pin_side != "north" else (box.xMin() + box.xMax()) / 2,
                                bterm.getName()))
    placed_pins.sort()
    check(f"{pin_side} pins in the planned order", [name for _, name in placed_pins] == ordered, f"{len(ordered)} pins")
    if placed_pins:
        middle = (placed_pins[0][0] + placed_pins[-1][0]) / 2
        edge_middle = (die.yMin() + die.yMax()) / 2 if pin_side != "north" else (die.xMin() + die.xMax()) / 2
        span = die.dy() if pin_side != "north" else die.dx()
        check(f"{pin_side} pins at the middle of the edge", abs(middle - edge_middle) <= 0.05 * span,
              f"group centre {um(middle - edge_middle):+.1f} um from the middle")

# ROUTING LAYERS
top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
check("flow routes signals on met1 to met4", 0 < block.getMaxRoutingLayer() <= top_level,
      f"maximum routing level {block.getMaxRoutingLayer()}, met4 is {top_level}")
high_wires = []
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            break
        if operation == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()
        elif operation == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        else:
            continue
        if layer.getRoutingLevel() > top_level:
            high_wires.append(net.getName())
            break
check("no signal wire above met4", not high_wires, ", ".join(high_wires[:5]))

met5_boxes = []
met4_straps = {"VPWR": [], "VGND": []}
via_boxes = []
foreign = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via_boxes.append((net.getName(), box))
                continue
            layer = box.getTechLayer().getName()
            if layer == "met5":
                if net.getSigType() not in ("POWER", "GROUND"):
                    foreign.append(net.getName())
                met5_boxes.append((net.getName(), box))
            elif layer == "met4" and net.getName() in met4_straps:
                met4_straps[net.getName()].append(box)


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


stray = []
unjoined = []
for net_name, box in met5_boxes:
    rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    over = [inst for inst in macros.values() if inst.getBBox().xMin() >= rect.xMin() and inst.getBBox().xMax() <= rect.xMax()
            and inst.getBBox().yMin() <= rect.yMin() and rect.yMax() <= inst.getBBox().yMax()]
    if not over:
        stray.append(f"{net_name} at {um(rect.xMin()):.1f} {um(rect.yMin()):.1f}")
        continue
    for end in (rect.xMin(), rect.xMax()):
        joined = any(strap.xMin() <= end <= strap.xMax() and strap.yMin() <= rect.yMin() and rect.yMax() <= strap.yMax()
                     for strap in met4_straps.get(net_name, []))
        via = any(via_net == net_name and via_layers(via_box) == {"met4", "met5"}
                  and via_box.xMin() <= end <= via_box.xMax() and via_box.yMin() < rect.yMax() and rect.yMin() < via_box.yMax()
                  for via_net, via_box in via_boxes)
        if not (joined and via):
            unjoined.append(f"{net_name} at {um(end):.1f} {um(rect.yMin()):.1f}")
check("met5 only in supply hookups over the SRAMs", not stray and not foreign and met5_boxes,
      f"{len(met5_boxes)} straps; {'; '.join(stray[:3] + foreign[:3])}")
check("every met5 hookup lands on met4 straps at both ends", not unjoined, "; ".join(unjoined[:3]))
for inst in macros.values():
    box = inst.getBBox()
    nets = {net_name for net_name, strap in met5_boxes if strap.xMin() <= box.xMin() and box.xMax() <= strap.xMax()
            and box.yMin() <= strap.yMin() and strap.yMax() <= box.yMax()}
    if nets != {"VPWR", "VGND"}:
        check(f"{inst.getName()} has hookups on both supplies", False, ", ".join(sorted(nets)))

# SCAN
def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return bool(names & {"CLK", "CLK_N"}) and bool(names & {"Q", "Q_N"})


def is_scan(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"SCD", "SCE"} <= names


def drivers_through_buffers(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.search(r"__s?dlclkp_", master):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


flops = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and is_flop(inst.getMaster())]
synchronizers = [inst for inst in flops if "sync_stage" in inst.getName()]
plain = [inst.getName() for inst in flops if "sync_stage" not in inst.getName() and not is_scan(inst.getMaster())]
scanned_sync = [inst.getName() for inst in synchronizers if is_scan(inst.getMaster())]
check("every flop but the synchronizers is a scan flop", not plain, f"{len(flops)} flops; {plain[:3]}")
check("synchronizer stages are plain flops", not scanned_sync and synchronizers,
      f"{len(synchronizers)} synchronizer flops; {scanned_sync[:3]}")


def next_in_chain(net):
    found = []
    pending = [net]
    for _ in range(10000):
        if not pending:
            break
        current = pending.pop()
        if current is None:
            continue
        found += [("port", bterm.getName()) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                found.append(("flop", inst))
            elif is_buffer(inst) and iterm.getMTerm().getName() == "A":
                pending.append(next(o for o in inst.getITerms() if o.isOutputSignal()).getNet())
    return found


scan_flops = [inst for inst in flops if is_scan(inst.getMaster())]
stitched = [inst for inst in scan_flops if inst.findITerm("SCD").getNet() is not None]
check("scan chains stitched", len(stitched) == len(scan_flops) and scan_flops,
      f"{len(stitched)} of {len(scan_flops)} scan flops have a scan input")
visited = set()
for index, clock in enumerate(SCAN_CLOCKS):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in is None:
        check(f"chain {index} ports", False)
        continue
    net = scan_in.getNet()
    length = 0
    problem = ""
    for _ in range(len(scan_flops) + 1):
        following = next_in_chain(net)
        flops_next = [inst for kind, inst in following if kind == "flop"]
        ports_next = [name for kind, name in following if kind == "port"]
        if ports_next and not flops_next:
            if f"scan_out[{index}]" not in ports_next:
                problem = f"ends at {ports_next}"
            break
        if len(flops_next) != 1:
            problem = f"{len(flops_next)} scan inputs after {length} flops"
            break
        inst = flops_next[0]
        if inst.getName() in visited:
            problem = f"{inst.getName()} is in two chains"
            break
        visited.add(inst.getName())
        length += 1
        source = drivers_through_buffers(inst.findITerm("CLK") or inst.findITerm("CLK_N"))
        if source != clock:
            problem = f"{inst.getName()} is clocked from {source}"
            break
        enable = drivers_through_buffers(inst.findITerm("SCE"))
        if enable != "scan_en":
            problem = f"{inst.getName()} scan enable from {enable}"
            break
        output = inst.findITerm("Q") or inst.findITerm("Q_N")
        net = output.getNet()
    check(f"chain {index} on {clock}", not problem and length > 0, f"{length} flops {problem}")
check("every scan flop in one chain", len(visited) == len(scan_flops), f"{len(visited)} of {len(scan_flops)}")

failed = results.count(False)
print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
if args.record:
    common.record("floorplan", not failed, f"{len(results) - failed} of {len(results)} met",
                  f"{os.path.basename(args.placed)} {common.digest([args.placed])}")
sys.exit(1 if failed else 0)
