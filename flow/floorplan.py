import os
import re

import odb
from openroad import Design, Tech

CORE_WIDTH = 2413.16             # fixed at RTL freeze, see the specification's floorplan section
CORE_HEIGHT = 1724.48
CORE_MARGIN = 10.0              # die edge to core edge, um
OUTER_CHANNEL = 100.0           # core edge to the outer edge of a macro row, um
CHANNEL_MIN = 60.0
CHANNEL_MAX = 120.0
HALO = 5.0                      # placement keep-out around each macro, um
GCELL = 6.9                     # global routing tile, 15 met2 pitches
PORT1_EDGE_OFFSET = 0.3         # port-1 edge past a tile line, um
ROW_SEARCH = 15                 # macro row positions tried on each side of the target, in rows
PIN_PITCH_TRACKS = 4
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

build_dir = os.environ["BUILD_DIR"]
tech = Tech()
design = Design(tech)
design.evalTclString("source flow/setup.tcl")
design.evalTclString(f"read_verilog {build_dir}/1_synth.v")
design.evalTclString("link_design jeddah_eq")

block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site = next(s for lib in design.getDb().getLibs() for s in lib.getSites() if s.getName() == "unithd")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu


def snap(value, grid):
    return round(value / grid) * grid


def to_dbu(value):
    return int(round(value * dbu))


# MACROS BY LANE AND BANK
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != SRAM:
        continue
    lane = re.search(r"lane\D{0,2}(\d+)", inst.getName())
    bank = re.search(r"(tap|delay)_bank", inst.getName())
    if not lane or not bank:
        raise SystemExit(f"floorplan: cannot tell lane and bank of {inst.getName()}")
    macros[(int(lane.group(1)), bank.group(1))] = inst

lanes = len(macros) // 2
if sorted(macros) != [(lane, bank) for lane in range(lanes) for bank in ("delay", "tap")]:
    raise SystemExit(f"floorplan: unexpected macro set {sorted(macros)}")
if not 3 <= lanes <= 4:
    raise SystemExit(f"floorplan: {lanes} lanes; the two-row plan serves 3 and 4")

# CELL AREA
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu**2
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area

# OUTLINE
# The core was sized at RTL freeze from the synthesized cell area (470,744 um2) and the eight macros, at 48%
# starting utilization and 1.4:1. It no longer follows the netlist.
core_width = CORE_WIDTH
core_height = CORE_HEIGHT
core_x = snap(CORE_MARGIN, site_width)
core_y = snap(CORE_MARGIN, row_height)
die_width = core_x * 2 + core_width
die_height = core_y * 2 + core_height

# MACRO ROW HEIGHTS
# The global router leaves next to no vertical capacity in a routing tile that a macro edge enters by more
# than about half a micron, and the port-1 data pins must leave through that tile. Each row's port-1 edge is
# therefore placed just past a tile line (multiples of 6.9 um from the die origin), so that the pins sit in
# the macro's own tiles and the next tile is free.
macro_master = macros[(0, "tap")].getMaster()
macro_width = macro_master.getWidth() / dbu
macro_height = macro_master.getHeight() / dbu


def row_y(target, port1_edge_above):
    candidates = [snap(target - core_y, row_height) + core_y + step * row_height for step in range(-ROW_SEARCH, ROW_SEARCH + 1)]

    def cost(y):
        edge = y + macro_height if port1_edge_above else y
        past = edge % GCELL if port1_edge_above else -edge % GCELL
        return abs(past - PORT1_EDGE_OFFSET) + abs(y - target) / 50

    return min(candidates, key=cost)


south_y = row_y(core_y + OUTER_CHANNEL, True)
north_y = row_y(core_y + core_height - OUTER_CHANNEL - macro_height, False)

design.evalTclString(
    f"initialize_floorplan -site unithd"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{core_x:.3f} {core_y:.3f} {core_x + core_width:.3f} {core_y + core_height:.3f}}}")
design.evalTclString("make_tracks")
design.evalTclString("set_routing_layers -signal met1-met4 -clock met3-met4")

# MACRO ROWS
# Port 1 of every SRAM faces the middle band and port 0 its outer channel. The two banks of a lane are mirrored,
# so that the port-1 address pins on their east walls face each other across the gap between them.
south_lanes = list(range((lanes + 1) // 2))
north_lanes = list(range(len(south_lanes), lanes))


def row_columns(row_lanes):
    count = 2 * len(row_lanes)
    slack = core_width - count * macro_width
    channel = min(CHANNEL_MAX, slack / (count + 1))
    if channel < CHANNEL_MIN:
        raise SystemExit(f"floorplan: channels of {channel:.1f} um between macros")
    edge = (slack - (count - 1) * channel) / 2
    return [snap(core_x + edge + i * (macro_width + channel), site_width) for i in range(count)], channel


placement = {}
south_x, south_channel = row_columns(south_lanes)
north_x, north_channel = row_columns(north_lanes)
for index, lane in enumerate(south_lanes):
    placement[(lane, "tap")] = (south_x[2 * index], south_y, "R0")
    placement[(lane, "delay")] = (south_x[2 * index + 1], south_y, "MY")
for index, lane in enumerate(north_lanes):
    placement[(lane, "tap")] = (north_x[2 * index], north_y, "MX")
    placement[(lane, "delay")] = (north_x[2 * index + 1], north_y, "R180")

for key, (x, y, orient) in placement.items():
    inst = macros[key]
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, to_dbu(HALO), to_dbu(HALO), to_dbu(HALO), to_dbu(HALO))

design.evalTclString(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO}")

# PINS
tech_db = design.getDb().getTech()
sides = {}
side = None
with open("flow/pin_order.cfg") as order_file:
    for line in order_file:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] in ("west", "east", "north", "south"):
            side = words[0]
            sides[side] = {"layer": words[1], "patterns": []}
        else:
            sides[side]["patterns"].append(re.compile(line + "$"))


def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


ports = sorted((bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")), key=bit_order)
placed = set()
for side, entry in sides.items():
    names = []
    for pattern in entry["patterns"]:
        names += [name for name in ports if pattern.match(name) and name not in placed and name not in names]
    placed.update(names)
    layer = tech_db.findLayer(entry["layer"])
    width = layer.getWidth() / dbu
    length = snap(max(4 * width, layer.getArea() / width), 0.01)
    along_y = side in ("west", "east")
    grid = block.findTrackGrid(layer)
    tracks = [coordinate / dbu for coordinate in (grid.getGridY() if along_y else grid.getGridX())]
    middle = (die_height if along_y else die_width) / 2
    first = min(range(len(tracks)), key=lambda i: abs(tracks[i] - middle)) - (len(names) - 1) * PIN_PITCH_TRACKS // 2
    for index, name in enumerate(names):
        position = tracks[first + index * PIN_PITCH_TRACKS]
        if along_y:
            location = f"{length / 2 if side == 'west' else die_width - length / 2:.3f} {position:.3f}"
            size = f"{length} {width}"
        else:
            location = f"{position:.3f} {die_height - length / 2 if side == 'north' else length / 2:.3f}"
            size = f"{width} {length}"
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {entry['layer']} -location {{{location}}} -pin_size {{{size}}}"
            f" -force_to_die_boundary")

unplaced = [name for name in ports if name not in placed]
if unplaced:
    raise SystemExit(f"floorplan: ports missing from the pin order: {unplaced}")

# RECORD
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width:.2f} x {core_height:.2f} um,"
      f" die {die_width:.2f} x {die_height:.2f} um, utilization {100 * (cell_area + macro_area) / (core_width * core_height):.2f}%")
print(f"floorplan: macro rows at y {south_y:.2f} and {north_y:.2f} um, channels {south_channel:.2f} and {north_channel:.2f} um")
for key in sorted(placement):
    x, y, orient = placement[key]
    print(f"floorplan: lane {key[0]} {key[1]:5s} {macros[key].getName()} at {x:.2f} {y:.2f} {orient}")

design.writeDb(f"{build_dir}/2_1_floorplan.tmp.odb")
