# Metal change picture

import os
import re

import pya

WIDTH = 1600
LINE = 0.6
COLOURS = {"M1": 0xFFFFFF, "M2": 0x00C0FF, "M3": 0xFF40FF, "M4": 0xFFFF00, "M5": 0x40FF40,
           "M6": 0xFF8000, "M7": 0xFF0000, "spare": 0xFF3030}


# Read the changed nets from the net report and their wiring from the DEF
def changed_nets(path):
    names = []
    with open(path) as file:
        next(file)
        for line in file:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "NETS":
                names.append(fields[1])
    if not names:
        raise SystemExit(f"metal_picture: no changed net in {path}")
    return set(names)


def net_wiring(path, names):
    segments = []
    units = 1000
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
            if current is None:
                continue
            for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)", line):
                previous = None
                for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        segments.append((layer, previous, (x, y)))
                    previous = (x, y)
    return segments, units


def spare_boxes(path, names):
    boxes = []
    pattern = re.compile(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(path) as file:
        for line in file:
            match = pattern.match(line)
            if match and match.group(1) in names:
                boxes.append((match.group(1), int(match.group(3)), int(match.group(4))))
    return boxes


names = changed_nets(report)  # noqa: F821, set by klayout -rd
segments, units = net_wiring(def_file, names)  # noqa: F821
with open(patch) as file:  # noqa: F821
    used = {line.split()[1] for line in file if line.startswith("connect ")}
spares = spare_boxes(def_file, {name for name in used if name.startswith("spare_")})  # noqa: F821
print(f"metal_picture: {len(names)} changed nets, {len(segments)} wire segments, {len(spares)} used spares")

# Load the changed block with the platform's layer names, cells as outlines
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#000000")
view.set_config("cell-box-color", "#303030")
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Show the macros' outlines only, dimmed
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    index = node.layer_index()
    node.visible = index >= 0 and layout.get_info(index).layer == 235
    if node.visible:
        node.fill_color = 0x606060
        node.frame_color = 0x606060
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()

# Draw the changed wiring and the used spares on layers of their own
scale = 1.0 / units
drawn = {}
for layer, start, end in segments:
    if layer not in drawn:
        drawn[layer] = layout.layer(pya.LayerInfo(1000 + int(layer[1:]), 0, f"changed {layer}"))
    path = pya.DPath([pya.DPoint(start[0] * scale, start[1] * scale), pya.DPoint(end[0] * scale, end[1] * scale)], LINE)
    top.shapes(drawn[layer]).insert(path)
drawn["spare"] = layout.layer(pya.LayerInfo(1100, 0, "used spares"))
for name, x, y in spares:
    top.shapes(drawn["spare"]).insert(pya.DBox(x * scale - 0.8, y * scale - 0.8, x * scale + 1.6, y * scale + 1.1))
for name, index in drawn.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.fill_color = COLOURS[name]
    node.frame_color = COLOURS[name]
    node.dither_pattern = 0
    node.name = f"changed {name}" if name != "spare" else "used spares"
    view.insert_layer(view.end_layers(), node)
view.min_hier_levels = 0
view.max_hier_levels = 1

# Save the whole die, and the north-east corner around the used spares
box = top.dbbox()
height = int(WIDTH * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(picture, WIDTH, height)  # noqa: F821
print(f"metal_picture: wrote {picture} ({WIDTH} x {height} pixels)")  # noqa: F821
corner = pya.DBox(box.right - 75, box.top - 40, box.right, box.top)
view.zoom_box(corner)
view.save_image(picture.replace(".png", "_zoom.png"), WIDTH, int(WIDTH * corner.height() / corner.width()))  # noqa: F821
print(f"metal_picture: wrote {picture.replace('.png', '_zoom.png')}")  # noqa: F821
print("metal_picture: legend " + ", ".join(f"{name} #{COLOURS[name]:06X}" for name in drawn))
