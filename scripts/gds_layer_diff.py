# Mask layers changed between two streams

import argparse
import collections
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

OTHER_SHAPES = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
report_lines = []
report_path = None


def save_report():
    if report_path:
        with open(report_path, "w") as report:
            report.write("\n".join(report_lines) + "\n")


def say(line, keep=True):
    print(line, flush=True)
    if keep:
        report_lines.append(line)


# Stop on anything that would leave a layer uncompared, with the report saying so
def fail(message):
    say(f"mask_diff: FAIL, {message}")
    save_report()
    sys.exit(2)


# Exit with 2 on a crash as well, since 1 means a layer changed outside the allowed list
def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    say(f"mask_diff: FAIL, {kind.__name__}: {value}")
    save_report()
    sys.stdout.flush()
    os._exit(2)


sys.excepthook = crash

parser = argparse.ArgumentParser(description="Compare two GDS streams layer by layer, flattened, with a region XOR.")
parser.add_argument("start", help="GDS of the released layout")
parser.add_argument("changed", help="GDS of the changed layout")
parser.add_argument("--top", default="hoylake_acq", help="top cell in both streams")
parser.add_argument("--allowed", help="layers that may change, as names (M3) or numbers (30/0, or 30 for every datatype)")
parser.add_argument("--report", help="file for a copy of the table")
parser.add_argument("--tech", help="KLayout technology with the stream layer map (default: the ASAP7 one under FLOW_HOME)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=50.0, help="tile size in um")
arguments = parser.parse_args()

# Clear an old report first, so that a run which stops early never leaves one behind
if arguments.report:
    report_path = arguments.report
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    if os.path.exists(report_path):
        os.remove(report_path)

started = time.time()
say(f"mask_diff: {arguments.start} against {arguments.changed}, top cell {arguments.top}")


# Layer names from the layer properties, then from the stream layer map, which wins
def read_names(path):
    names = {}
    if not os.path.isfile(path):
        say(f"mask_diff: no technology file {path}, layers go by number only")
        return names
    technology = ElementTree.parse(path).getroot()
    properties = technology.findtext("layer-properties_file")
    if properties:
        properties = os.path.join(os.path.dirname(path), properties)
    if properties and os.path.isfile(properties):
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name
    stream_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", stream_map):
        names[(int(layer), int(datatype))] = name
    say(f"mask_diff: {len(names)} layer names from {path}")
    return names


tech_path = arguments.tech or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                           "platforms/asap7/KLayout/asap7.lyt")
names = read_names(tech_path)


def number(key):
    return f"{key[0]}/{key[1]}"


def label(key):
    return f"{names[key]} {number(key)}" if key in names else number(key)


# Allowed layers, checked before the long part of the run
allowed = None
if arguments.allowed is not None:
    allowed = set()
    by_name = {name: key for key, name in names.items()}
    for token in re.split(r"[,\s]+", arguments.allowed.strip()):
        if not token:
            continue
        given = re.fullmatch(r"(\d+)(?:/(\d+))?", token)
        if given:
            allowed.add((int(given.group(1)), int(given.group(2)) if given.group(2) else None))
        elif token in by_name:
            allowed.add(by_name[token])
        else:
            fail(f"unknown layer {token} in --allowed")


def is_allowed(key):
    return key in allowed or (key[0], None) in allowed


# Read both streams
def read_stream(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if not os.access(path, os.R_OK):
        fail(f"{path} is not readable")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"{path} has no cell {arguments.top} (top cells: {tops})")
    say(f"mask_diff: read {path}, {layout.cells()} cells, {len(layout.layer_indexes())} layers, dbu {layout.dbu} um")
    return layout, top


phase = time.time()
start_layout, start_top = read_stream(arguments.start)
changed_layout, changed_top = read_stream(arguments.changed)
if abs(start_layout.dbu - changed_layout.dbu) > 1e-12:
    fail(f"the database units differ ({start_layout.dbu} and {changed_layout.dbu} um)")
dbu = start_layout.dbu
read_seconds = time.time() - phase


# Count the placements of every cell under the top, arrays included
def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = counts[index]
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += count * instance.size()
    return counts


# Flat shape and text counts, and the layers holding shapes that a region XOR would drop
def survey(layout, top):
    shapes = collections.Counter()
    texts = collections.Counter()
    problems = collections.defaultdict(set)
    for index, count in placements(layout, top).items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            key = (layout.get_info(layer).layer, layout.get_info(layer).datatype)
            cell_shapes = cell.shapes(layer)
            if cell_shapes.is_empty():
                continue
            shapes[key] += count * cell_shapes.size()
            texts[key] += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            for shape in cell_shapes.each(OTHER_SHAPES):
                kind = "edge" if shape.is_edge() else "edge pair" if shape.is_edge_pair() else \
                    "point" if shape.is_point() else "user object"
                problems[key].add(f"{kind} in {cell.name}")
            for shape in cell_shapes.each(db.Shapes.SPaths):
                if shape.path_width <= 0:
                    problems[key].add(f"path of zero width in {cell.name}")
    return shapes, texts, problems


start_shapes, start_texts, start_problems = survey(start_layout, start_top)
changed_shapes, changed_texts, changed_problems = survey(changed_layout, changed_top)

# Every layer of either stream, made present in both
keys = set()
for layout in (start_layout, changed_layout):
    keys |= {(layout.get_info(layer).layer, layout.get_info(layer).datatype) for layer in layout.layer_indexes()}
keys = sorted(keys)
layers = {}
for key in keys:
    info = db.LayerInfo(*key)
    layers[key] = (start_layout.layer(info), changed_layout.layer(info))

problems = {key: start_problems.get(key, set()) | changed_problems.get(key, set()) for key in keys}
problems = {key: reasons for key, reasons in problems.items() if reasons}

# Note the cells without layout, since nothing of theirs can differ here
for layout, path in ((start_layout, arguments.start), (changed_layout, arguments.changed)):
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0)
    if empty:
        say(f"mask_diff: {len(empty)} empty cells in {os.path.basename(path)} hold no layout, "
            f"so nothing of theirs is compared: {', '.join(empty)}")

# XOR every layer at once, in tiles on several threads
phase = time.time()
say(f"mask_diff: XOR of {len(keys) - len(problems)} layers in tiles of {arguments.tile:g} um on "
    f"{arguments.threads} threads", keep=False)
processor = db.TilingProcessor()
processor.threads = arguments.threads
processor.dbu = dbu
processor.tile_size(arguments.tile, arguments.tile)
results = {}
for index, key in enumerate(keys):
    if key in problems:
        continue
    start_layer, changed_layer = layers[key]
    processor.input(f"a{index}", start_top.begin_shapes_rec(start_layer))
    processor.input(f"b{index}", changed_top.begin_shapes_rec(changed_layer))
    results[key] = db.Region()
    processor.output(f"x{index}", results[key])
    processor.queue(f"_output(x{index}, a{index} ^ b{index})")
try:
    processor.execute("mask_diff XOR")
except RuntimeError as error:
    fail(f"the XOR stopped: {error}")
xor_seconds = time.time() - phase
say(f"mask_diff: XOR in {xor_seconds:.0f} s", keep=False)


# Texts carry no area, so compare them flat as string, place and orientation
def flat_texts(top, layer):
    found = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        found[(text.string, text.x, text.y, text.trans.rot)] += 1
    return found


phase = time.time()
text_differences = {}
for key in keys:
    if key in problems or start_texts[key] + changed_texts[key] == 0:
        continue
    start_layer, changed_layer = layers[key]
    start_found = flat_texts(start_top, start_layer)
    changed_found = flat_texts(changed_top, changed_layer)
    text_differences[key] = sum(((start_found - changed_found) + (changed_found - start_found)).values())
text_seconds = time.time() - phase

# Table of every layer
say(f"{'layer':<9} {'name':<16} {'start':>10} {'changed':>10} {'xor um2':>12} {'polygons':>9} {'texts':>7}  verdict")
changed_keys = []
for key in keys:
    name = names.get(key, "")
    if key in problems:
        say(f"{number(key):<9} {name:<16} {start_shapes[key]:>10} {changed_shapes[key]:>10} "
            f"{'-':>12} {'-':>9} {'-':>7}  error: {'; '.join(sorted(problems[key]))}")
        continue
    merged = results[key].merged()
    area = merged.area() * dbu * dbu
    polygons = merged.count()
    texts = text_differences.get(key, 0)
    verdict = "changed" if polygons or texts else "same"
    if verdict == "changed":
        changed_keys.append(key)
    area_text = f"{area:.6g}" if area else "0"
    say(f"{number(key):<9} {name:<16} {start_shapes[key]:>10} {changed_shapes[key]:>10} "
        f"{area_text:>12} {polygons:>9} {texts:>7}  {verdict}")

say(f"mask_diff: read {read_seconds:.0f} s, XOR {xor_seconds:.0f} s, texts {text_seconds:.0f} s, "
    f"total {time.time() - started:.0f} s")
say("changed layers: " + (", ".join(label(key) for key in changed_keys) or "none"))

if problems:
    fail("cannot compare " + ", ".join(label(key) for key in sorted(problems)))

# Verdict against the allowed list
status = 0
if allowed is not None:
    outside = [key for key in changed_keys if not is_allowed(key)]
    if outside:
        say("FAIL changed outside the allowed list: " + ", ".join(label(key) for key in outside))
        status = 1
    elif changed_keys:
        say("PASS every changed layer is in the allowed list")
    else:
        say("PASS no layer changed")
save_report()
sys.exit(status)
