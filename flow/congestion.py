# Global-route congestion picture

import os
import struct
import zlib

import numpy
import odb

SCALE = 4


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                   + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Colour a usage ratio: white when empty, through yellow to red at full, and
# magenta where a gcell overflows
def colour(ratio):
    if ratio > 1.0:
        return (200, 0, 200)
    if ratio < 0.5:
        level = ratio / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (ratio - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


build = os.environ["FLOW_BUILD"]
stage = os.environ.get("CONGESTION_STAGE", "5_grt")
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(build, f"{stage}.odb"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_height = die.yMax() / dbu
width = int(die.xMax() / dbu * SCALE) + 1
height = int(die_height * SCALE) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# Add up each gcell's usage and capacity over the signal layers
grid = block.getGCellGrid()
if grid is None:
    raise SystemExit(f"{stage}.odb has no gcell grid")
grid_x = list(grid.getGridX()) + [die.xMax()]
grid_y = list(grid.getGridY()) + [die.yMax()]
layers = [database.getTech().findLayer(f"M{index}") for index in range(2, 8)]
worst = 0.0
overflowing = 0
for column in range(len(grid_x) - 1):
    left, right = int(grid_x[column] / dbu * SCALE), int(grid_x[column + 1] / dbu * SCALE)
    for row in range(len(grid_y) - 1):
        usage = sum(grid.getUsage(layer, column, row) for layer in layers)
        capacity = sum(grid.getCapacity(layer, column, row) for layer in layers)
        ratio = usage / capacity if capacity > 0 else 0.0
        worst = max(worst, ratio)
        overflowing += ratio > 1.0
        top, bottom = int((die_height - grid_y[row + 1] / dbu) * SCALE), int((die_height - grid_y[row] / dbu) * SCALE)
        image[top:bottom, left:right] = colour(ratio)
print(f"gcells: {len(grid_x) - 1} x {len(grid_y) - 1}, fullest at {100 * worst:.0f}% of M2 to M7, "
      f"{overflowing} gcells over capacity")

# Outline the macros
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    left, right = int(box.xMin() / dbu * SCALE), int(box.xMax() / dbu * SCALE)
    top, bottom = int((die_height - box.yMax() / dbu) * SCALE), int((die_height - box.yMin() / dbu) * SCALE)
    image[top:bottom, left:left + 2] = (40, 40, 40)
    image[top:bottom, right - 2:right] = (40, 40, 40)
    image[top:top + 2, left:right] = (40, 40, 40)
    image[bottom - 2:bottom, left:right] = (40, 40, 40)

path = os.path.join(build, f"{stage}_congestion.png")
write_png(path, image)
print(f"wrote {path} ({width} x {height} pixels)")
