# Abstract against the layout

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    import pya as db

USAGE = "usage: check_abstract.py LEF GDS [LYT] [TOLERANCE_UM], or klayout -b -r check_abstract.py -rd lef=... -rd gds=..."
LISTED = 20


def fail(message):
    print(f"check_abstract: FAIL, {message}")
    sys.exit(1)


# Take the inputs from klayout -rd or from the command line
given = globals()
if "lef" in given and "gds" in given:
    lef_path, gds_path = given["lef"], given["gds"]
    lyt_path = given.get("lyt", "")
    tolerance_um = float(given.get("tolerance", "0.001"))
elif len(sys.argv) >= 3:
    lef_path, gds_path = sys.argv[1:3]
    lyt_path = sys.argv[3] if len(sys.argv) > 3 else ""
    tolerance_um = float(sys.argv[4]) if len(sys.argv) > 4 else 0.001
else:
    fail(USAGE)
if not lyt_path:
    lyt_path = os.path.join(os.path.dirname(os.path.abspath(gds_path)), "klayout.lyt")
for path in (lef_path, gds_path, lyt_path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
print(f"check_abstract: {lef_path} against {gds_path}, layers from {lyt_path}, tolerance {tolerance_um} um")


# Layer map of the flow's KLayout technology, as the GDS was streamed with it
def read_layer_map(path):
    root = ElementTree.parse(path).getroot()
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None or lefdef.findtext("layer-map") is None:
        fail(f"{path} has no LEF/DEF layer map")
    entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", lefdef.findtext("layer-map"))
    if not entries:
        fail(f"cannot read the layer map in {path}")
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    suffixes = {}
    for kind in ("pins", "labels"):
        suffixes[kind] = (lefdef.findtext(f"{kind}-suffix") or "", int(lefdef.findtext(f"{kind}-datatype") or -1))
    return layers, suffixes


layer_map, suffixes = read_layer_map(lyt_path)


def gds_layer(name, kind=None):
    if kind is None:
        return layer_map.get(name)
    suffix, datatype = suffixes[kind]
    if name + suffix in layer_map:
        return layer_map[name + suffix]
    if name in layer_map and datatype >= 0:
        return (layer_map[name][0], datatype)
    return None


# Read the abstract: size, pins and obstructions, in microns
def read_lef(path):
    with open(path) as source:
        text = re.sub(r"#[^\n]*", "", source.read())
    tokens = text.replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path} ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def numbers(words, keyword):
        if words and words[0] == "MASK":
            words = words[2:]
        try:
            return [float(word) for word in words]
        except ValueError:
            fail(f"cannot read {keyword} {' '.join(words)} in {path}")

    def geometry(owner):
        shapes = []
        layer = None
        while True:
            keyword = take()
            if keyword == "END":
                return shapes
            words = statement()
            if keyword == "LAYER":
                layer = words[0]
            elif keyword == "RECT":
                x1, y1, x2, y2 = numbers(words, keyword)
                shapes.append((layer, db.DPolygon(db.DBox(x1, y1, x2, y2))))
            elif keyword == "POLYGON":
                values = numbers(words, keyword)
                points = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                shapes.append((layer, db.DPolygon(points)))
            elif keyword not in ("CLASS", "WIDTH"):
                fail(f"cannot read {keyword} {' '.join(words)} in {owner} of {path}")

    macros = {}
    while position < len(tokens):
        keyword = take()
        if keyword == "MACRO":
            name = take()
            macro = {"size": None, "origin": (0.0, 0.0), "foreign": (0.0, 0.0), "pins": {}, "uses": {}, "obstructions": []}
            while (keyword := take()) != "END":
                if keyword == "PIN":
                    pin = take()
                    macro["pins"][pin] = []
                    while (keyword := take()) != "END":
                        if keyword == "PORT":
                            macro["pins"][pin] += geometry(f"pin {pin}")
                        else:
                            words = statement()
                            if keyword == "USE":
                                macro["uses"][pin] = words[0]
                    if take() != pin:
                        fail(f"pin {pin} of {path} does not end with its name")
                elif keyword == "OBS":
                    macro["obstructions"] += geometry("OBS")
                else:
                    words = statement()
                    if keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
                        macro["size"] = (float(words[0]), float(words[2]))
                    elif keyword == "ORIGIN":
                        macro["origin"] = tuple(float(word) for word in words)
                    elif keyword == "FOREIGN":
                        macro["foreign"] = tuple(float(word) for word in words[1:3]) if len(words) >= 3 else (0.0, 0.0)
                    elif keyword not in ("CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "FIXEDMASK", "SOURCE"):
                        fail(f"cannot read {keyword} {' '.join(words)} in macro {name} of {path}")
            if take() != name:
                fail(f"macro {name} of {path} does not end with its name")
            macros[name] = macro
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (take() == "END" and take() == keyword):
                pass
        elif keyword == "END":
            take()
        else:
            statement()
    return macros


start = time.time()
macros = read_lef(lef_path)
if len(macros) != 1:
    fail(f"{lef_path} holds {len(macros)} macros, where the abstract must hold one")
macro_name, macro = next(iter(macros.items()))
if macro["size"] is None:
    fail(f"macro {macro_name} has no SIZE")
if macro["origin"] != (0.0, 0.0):
    fail(f"macro {macro_name} has ORIGIN {macro['origin']}, which this check does not handle")
print(f"check_abstract: macro {macro_name}, {len(macro['pins'])} pins, {len(macro['obstructions'])} obstruction shapes")

# Read the layout and find the macro's cell
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(macro_name)
if top is None:
    fail(f"{gds_path} has no cell {macro_name}")
dbu = layout.dbu
tolerance = int(round(tolerance_um / dbu))
shift = db.DVector(-macro["foreign"][0], -macro["foreign"][1])
print(f"check_abstract: read in {time.time() - start:.0f} s, dbu {dbu} um, cell {macro_name}")


def to_layout(polygon):
    return polygon.moved(shift).to_itype(dbu)


def layer_index(pair):
    return layout.find_layer(pair[0], pair[1]) if pair is not None else None


problems = []


def report(item, passed, text):
    if not passed:
        problems.append(item)
    if passed or problems.count(item) <= LISTED:
        print(f"{'PASS' if passed else 'FAIL'} {item:<12} {text}")


def close(first, second):
    return all(abs(a - b) <= tolerance for a, b in zip(
        (first.left, first.bottom, first.right, first.top), (second.left, second.bottom, second.right, second.top)))


# Size against the die area and the boundary
width, height = macro["size"]
outline = db.DBox(0, 0, width, height).moved(shift).to_itype(dbu)
outlines = 0
for name in ("DIEAREA", "BOUNDARY"):
    index = layer_index(gds_layer(name))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        outlines += 1
        report("size", close(shape.bbox(), outline),
               f"SIZE {width} BY {height} against {name} {shape.dbbox()}")
if outlines == 0:
    report("size", False, f"{gds_path} has no die area or boundary shape in {macro_name}")
report("extent", top.bbox().inside(outline.enlarged(tolerance, tolerance)),
       f"layout extent {top.dbbox()} within SIZE {width} BY {height}")

# Pins: every abstract shape on a layout pin shape of the same layer and place
layout_pins = {}
labels = {}
for layer in sorted({layer for shapes in macro["pins"].values() for layer, _ in shapes}):
    pin_index = layer_index(gds_layer(layer, "pins"))
    label_index = layer_index(gds_layer(layer, "labels"))
    if pin_index is None:
        report("pin", False, f"layer {layer} has no pin layer in the layer map, or no pin shape in {gds_path}")
        continue
    layout_pins[layer] = [[shape.bbox(), None] for shape in top.shapes(pin_index).each() if not shape.is_text()]
    labels[layer] = []
    for index in {pin_index, label_index} - {None}:
        labels[layer] += [(shape.text_string, shape.text_pos) for shape in top.shapes(index).each() if shape.is_text()]

pin_shapes = 0
for pin, shapes in sorted(macro["pins"].items()):
    if not shapes:
        report("pin", False, f"{pin} has no shape in the abstract")
    for layer, polygon in shapes:
        pin_shapes += 1
        box = to_layout(polygon).bbox()
        found = [entry for entry in layout_pins.get(layer, []) if close(entry[0], box)]
        if not found:
            report("pin", False, f"{pin} {layer} {polygon.bbox()} has no layout pin shape there")
            continue
        found[0][1] = pin

    # Its name must label one of its shapes on each of its layers
    for layer in sorted({layer for layer, _ in shapes}):
        boxes = [entry[0] for entry in layout_pins.get(layer, []) if entry[1] == pin]
        named = [position for text, position in labels.get(layer, []) if text == pin]
        if boxes and not any(box.enlarged(tolerance, tolerance).contains(position) for box in boxes for position in named):
            report("pin", False, f"{pin} {layer} carries no label {pin} in the layout")

# Every layout pin shape and label must belong to an abstract pin
for layer, entries in sorted(layout_pins.items()):
    for box, owner in entries:
        if owner is None:
            text = [name for name, position in labels[layer] if box.enlarged(tolerance, tolerance).contains(position)]
            report("pin", False, f"layout pin shape {layer} {box.to_dtype(dbu)} {text} is in no abstract pin")
    for text, position in labels[layer]:
        if text not in macro["pins"]:
            report("pin", False, f"layout label {text} on {layer} at {position.to_dtype(dbu)} names no abstract pin")
failed_pins = problems.count("pin")
print(f"{'PASS' if failed_pins == 0 else 'FAIL'} {'pins':<12} {len(macro['pins'])} pins, {pin_shapes} shapes, "
      f"{failed_pins} mismatched")

# Obstructions must cover the metal on each obstructed layer, pins aside
obstructions = {}
for layer, polygon in macro["obstructions"]:
    obstructions.setdefault(layer, db.Region()).insert(to_layout(polygon))
metals = sorted((name for name in layer_map if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
for layer in sorted(obstructions):
    if layer not in layer_map:
        print(f"NOTE obstruction layer {layer} has no layout layer in the map, and is not metal")
for layer in metals:
    index = layer_index(layer_map[layer])
    if index is None or top.bbox(index).empty():
        continue
    covering = obstructions.get(layer, db.Region()).sized(tolerance)

    # Take an obstruction over the layer's whole extent as covering it, to
    # avoid flattening a million shapes
    extent = top.bbox(index)
    if (db.Region(extent) - covering).is_empty():
        report("obstruction", True, f"{layer} metal extent {extent.to_dtype(dbu)} lies inside the obstructions")
        continue
    pins = db.Region([to_layout(polygon) for pin in macro["pins"].values() for name, polygon in pin if name == layer])
    free = db.Region(top.begin_shapes_rec(index)) - covering - pins.sized(tolerance)
    area = free.area() * dbu * dbu
    where = "" if free.is_empty() else f", within {free.bbox().to_dtype(dbu)}"
    if layer in obstructions:
        report("obstruction", free.is_empty(), f"{layer} has {area:.4f} um2 of metal outside the obstructions and pins{where}")
    else:
        report("obstruction", free.is_empty(), f"{layer} has no obstruction, and {area:.4f} um2 of metal outside the pins{where}")
print(f"check_abstract: compared in {time.time() - start:.0f} s")

if problems:
    fail(f"{len(problems)} mismatched items between {os.path.basename(lef_path)} and {os.path.basename(gds_path)}")
print(f"check_abstract: PASS, {os.path.basename(lef_path)} agrees with {os.path.basename(gds_path)}")
