# Placed layout picture

import os
import struct
import zlib

import numpy
import odb

SCALE = 4
LEGEND = 28
COLORS = {
    "background": (255, 255, 255),
    "die": (228, 228, 228),
    "core": (246, 246, 246),
    "cell": (150, 150, 150),
    "tap": (205, 205, 205),
    "correlation": (59, 111, 182),
    "pilot": (58, 154, 91),
    "equalizer": (190, 60, 150),
    "macro": (70, 74, 82),
    "macro_pins": (214, 64, 64),
    "spare": (245, 170, 0),
    "text": (20, 20, 20),
    "text_light": (255, 255, 255),
}
PIN_COLORS = [
    ("fft_", (230, 140, 30)),
    ("eq_", (140, 70, 170)),
    ("clk_", (214, 40, 40)),
    ("rst_", (214, 40, 40)),
    ("ahb_", (20, 150, 150)),
    ("irq", (20, 150, 150)),
    ("scan_", (120, 85, 50)),
]
MACRO_LABELS = {
    "spectrum/store/copy_a_x_macro/macro": "COPY A X",
    "spectrum/store/copy_a_y_macro/macro": "COPY A Y",
    "spectrum/store/copy_b_x_macro/macro": "COPY B X",
    "spectrum/store/copy_b_y_macro/macro": "COPY B Y",
    "spectrum/accumulators/accumulator_0/macro": "ACC 0",
    "spectrum/accumulators/accumulator_1/macro": "ACC 1",
    "pilot/store_x/macro": "PILOT X",
    "pilot/store_y/macro": "PILOT Y",
    "pilot/templates/macro": "TPL",
}

# 5x7 glyphs, one row of five pixels a word
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "%": "11001 11010 00010 00100 01000 01011 10011",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
}


def text(image, x, y, string, color):
    for index, char in enumerate(string):
        rows = GLYPHS[char].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row, x + 6 * index + column] = color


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


build = os.environ["FLOW_BUILD"]
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(build, "3_place.odb"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_height = die.yMax() / dbu
width = int(die.xMax() / dbu * SCALE) + 1
height = int(die_height * SCALE) + 1
image = numpy.full((height + LEGEND, width, 3), COLORS["background"], dtype=numpy.uint8)


# Boxes in microns, rows counted from the top
def fill(box, color):
    x0, y0, x1, y1 = box
    left, right = int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1)
    top, bottom = int((die_height - y1) * SCALE), max(int((die_height - y0) * SCALE), int((die_height - y1) * SCALE) + 1)
    image[top:bottom, left:right] = color


def outline(box, color, thickness=2):
    x0, y0, x1, y1 = box
    step = thickness / SCALE
    fill((x0, y0, x1, y0 + step), color)
    fill((x0, y1 - step, x1, y1), color)
    fill((x0, y0, x0 + step, y1), color)
    fill((x1 - step, y0, x1, y1), color)


def microns(rect):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# Die and core
print("drawing die and core")
fill(microns(die), COLORS["die"])
fill(microns(block.getCoreArea()), COLORS["core"])

# Standard cells, coloured by region
print("drawing cells")
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    group = inst.getGroup()
    if group is not None:
        color = COLORS[group.getName()]
    elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        color = COLORS["tap"]
    else:
        color = COLORS["cell"]
    fill(microns(inst.getBBox()), color)

# Regions, from each array group's box, with their densities
print("drawing regions")
for group in block.getGroups():
    box = odb.dbStringProperty.find(group, "box")
    if box is None:
        continue
    box = [int(value) / dbu for value in box.getValue().split()]
    cells = [cell for cell in group.getInsts()
             if box[0] <= cell.getLocation()[0] / dbu < box[2] and box[1] <= cell.getLocation()[1] / dbu < box[3]]
    area = sum(cell.getMaster().getWidth() * cell.getMaster().getHeight() for cell in cells) / dbu / dbu
    density = 100 * area / ((box[2] - box[0]) * (box[3] - box[1]))
    outline(box, COLORS[group.getName()])
    label = f"{group.getName().upper()} {density:.0f}%"
    text(image, int(box[0] * SCALE) + 4, int((die_height - box[1]) * SCALE) - 12, label, COLORS["text"])
    print(f"region {group.getName()}: {len(cells)} cells, density {density:.1f}%")

# Spare cells over the rest
print("drawing spare cells")
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
for inst in spares:
    fill(microns(inst.getBBox()), COLORS["spare"])
print(f"spare cells: {len(spares)}")

# Macros, with their pin edge in red
print("drawing macros")
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = microns(inst.getBBox())
    fill(box, COLORS["macro"])
    outline(box, COLORS["die"], 1)
    pin_x = box[2] - 0.6 if inst.getOrient() == "MY" else box[0]
    fill((pin_x, box[1], pin_x + 0.6, box[3]), COLORS["macro_pins"])
    label = MACRO_LABELS.get(inst.getName(), "")
    text(image, int(box[0] * SCALE) + 6, int((die_height - box[3]) * SCALE) + 6, label, COLORS["text_light"])

# Pins, coloured by interface
print("drawing pins")
for bterm in block.getBTerms():
    color = next((color for prefix, color in PIN_COLORS if bterm.getName().startswith(prefix)), COLORS["text"])
    for bpin in bterm.getBPins():
        x0, y0, x1, y1 = microns(bpin.getBBox())
        center = (x0 + x1) / 2
        north = y1 >= die_height - 0.01
        fill((center - 0.12, die_height - 1.5 if north else 0, center + 0.12, die_height if north else 1.5), color)

# Legend
print("drawing legend")
x = 6
y = height + 10
for label, color in [("CORRELATION", COLORS["correlation"]), ("PILOT", COLORS["pilot"]),
                     ("EQ PORT FLOPS", COLORS["equalizer"]), ("SPARE", COLORS["spare"]), ("OTHER", COLORS["cell"]),
                     ("MACRO", COLORS["macro"]), ("PIN EDGE", COLORS["macro_pins"]), ("FFT", PIN_COLORS[0][1]),
                     ("EQ", PIN_COLORS[1][1]), ("CLK RST", PIN_COLORS[2][1]), ("AHB IRQ", PIN_COLORS[4][1]),
                     ("SCAN", PIN_COLORS[6][1])]:
    image[y:y + 7, x:x + 7] = color
    text(image, x + 10, y, label, COLORS["text"])
    x += 10 + 6 * len(label) + 12

path = os.path.join(build, "3_place.png")
write_png(path, image)
print(f"wrote {path} ({width} x {height + LEGEND} pixels)")
