import argparse
import struct
import zlib

import numpy
import odb

WHITE = numpy.array([255, 255, 255])
LOGIC = numpy.array([70, 110, 170])
FLOPS = numpy.array([220, 120, 30])
MACRO = (205, 210, 225)
MACRO_EDGE = (70, 80, 110)
PORT1_EDGE = (200, 30, 30)
MET4 = (190, 160, 60)
MET5 = (160, 40, 150)
PIN = (200, 0, 0)

parser = argparse.ArgumentParser()
parser.add_argument("odb_file")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.odb_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
width = args.width
height = int(round(die.dy() * scale))


def pixels(x1, y1, x2, y2):
    left = int((x1 - die.xMin()) * scale)
    right = max(left + 1, int((x2 - die.xMin()) * scale))
    top = height - max(int((y1 - die.yMin()) * scale), 1)
    bottom = height - int((y2 - die.yMin()) * scale)
    return slice(max(bottom, 0), max(top, 1)), slice(max(left, 0), min(right, width))


# CELL DENSITY
logic = numpy.zeros((height, width))
flops = numpy.zeros((height, width))
pixel_area = (1 / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or not inst.isPlaced():
        continue
    box = inst.getBBox()
    row = min(height - 1, int(height - ((box.yMin() + box.yMax()) / 2 - die.yMin()) * scale))
    column = min(width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale))
    sequential = any(mterm.getName() in ("CLK", "CLK_N") for mterm in master.getMTerms())
    (flops if sequential else logic)[row, column] += box.getDX() * box.getDY() / pixel_area


def smooth(density):
    padded = numpy.pad(density, 1, mode="edge")
    return sum(padded[1 + dy:height + 1 + dy, 1 + dx:width + 1 + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9


logic = smooth(logic)
flops = smooth(flops)
image = numpy.clip(WHITE - numpy.minimum(logic, 1)[..., None] * (WHITE - LOGIC), 0, 255)
image = numpy.clip(image - numpy.minimum(flops, 1)[..., None] * (WHITE - FLOPS), 0, 255).astype(numpy.uint8)

# POWER STRAPS
for net_name in ("VPWR", "VGND"):
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer in ("met4", "met5"):
                image[pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = MET4 if layer == "met4" else MET5

# MACROS
# The edge that carries port 1 (the LEF top edge) is drawn in red, so that the orientation can be read.
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    image[pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = MACRO_EDGE
    frame = int(2 / scale)
    image[pixels(box.xMin() + frame, box.yMin() + frame, box.xMax() - frame, box.yMax() - frame)] = MACRO
    port1_up = inst.getOrient() in ("R0", "MY")
    edge_y = box.yMax() if port1_up else box.yMin()
    image[pixels(box.xMin(), edge_y - 2 * frame, box.xMax(), edge_y + 2 * frame)] = PORT1_EDGE

# PINS AND OUTLINE
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            image[pixels(box.xMin() - int(4 / scale), box.yMin() - int(4 / scale),
                         box.xMax() + int(4 / scale), box.yMax() + int(4 / scale))] = PIN
core = block.getCoreArea()
for x1, y1, x2, y2 in ((die.xMin(), die.yMin(), die.xMax(), die.yMin()), (die.xMin(), die.yMax(), die.xMax(), die.yMax()),
                       (die.xMin(), die.yMin(), die.xMin(), die.yMax()), (die.xMax(), die.yMin(), die.xMax(), die.yMax())):
    rows, columns = pixels(x1, y1, x2, y2)
    image[rows, columns] = 0
    image[min(rows.start, height - 1):max(rows.stop, 1), max(columns.start - 1, 0):columns.stop] = 0

# PNG
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.png, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"layout_picture: {args.png}, {width} x {height} pixels")
