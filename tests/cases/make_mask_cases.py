# Layouts for the negative tests of scripts/gds_layer_diff.py

import os
import sys

import klayout.db as db

USAGE = "usage: make_mask_cases.py tiny FOLDER, or make_mask_cases.py plant SOURCE TARGET [TOP]"
M3 = db.LayerInfo(30, 0)
V2 = db.LayerInfo(25, 0)


def fail(message):
    print(f"make_mask_cases: FAIL, {message}")
    sys.exit(1)


# Add one M3 bar where the top has no M3 yet
def add_m3_bar(layout, top):
    m3 = layout.layer(M3)
    width, length = round(0.072 / layout.dbu), round(0.576 / layout.dbu)
    area = top.bbox()
    step = round(1.0 / layout.dbu)
    for y in range(area.bottom + step, area.top - length, step):
        for x in range(area.left + step, area.right - width, step):
            bar = db.Box(x, y, x + width, y + length)
            if db.Region(top.begin_shapes_rec_touching(m3, bar.enlarged(step // 4, step // 4))).is_empty():
                top.shapes(m3).insert(bar)
                return bar.to_dtype(layout.dbu)
    fail(f"no free place for an M3 bar in {top.name}")


# Replace one single-cut V2 via by its two metal shapes, which takes out exactly one cut
def remove_v2_cut(layout, top):
    v2 = layout.layer(V2)
    for cell in layout.each_cell():
        if cell.shapes(v2).size() != 1 or cell.child_cells() > 0:
            continue
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            if parent.parent_cell_index() != top.cell_index() or instance.size() != 1:
                continue
            for layer in layout.layer_indexes():
                if layer != v2:
                    for shape in cell.shapes(layer).each():
                        top.shapes(layer).insert(shape, instance.cplx_trans)
            cut = next(iter(cell.shapes(v2).each())).bbox().transformed(instance.cplx_trans)
            instance.delete()
            return cell.name, cut.to_dtype(layout.dbu)
    fail(f"no single-cut V2 via placed in {top.name}")


def plant(source, target, top_name):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{source} has no cell {top_name}")
    bar = add_m3_bar(layout, top)
    via, cut = remove_v2_cut(layout, top)
    layout.write(target)
    print(f"make_mask_cases: {target}, M3 30/0 bar added at {bar}, V2 25/0 cut of {via} removed at {cut}")


# Build a small block: standard cells in an array, M2 and M3 wires, V2 vias,
# a pin with its label and an empty macro
def tiny_block(split=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = {name: layout.layer(*number) for name, number in {
        "well": (1, 0), "gate": (7, 0), "V0": (18, 0), "M1": (19, 0), "M1.PIN": (19, 251), "M2": (20, 0),
        "V2": (25, 0), "M3": (30, 0), "M5": (50, 0), "M5.PIN": (50, 251), "M5.LABEL": (50, 2),
        "BOUNDARY": (100, 0), "DIEAREA": (235, 0)}.items()}

    def box(cell, name, x1, y1, x2, y2):
        cell.shapes(layer[name]).insert(db.DBox(x1, y1, x2, y2))

    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    box(inverter, "well", 0, 0, 0.324, 0.270)
    box(inverter, "gate", 0.153, 0, 0.171, 0.270)
    box(inverter, "V0", 0.144, 0.126, 0.180, 0.144)
    box(inverter, "M1", 0.144, 0.036, 0.180, 0.234)
    box(inverter, "BOUNDARY", 0, 0, 0.324, 0.270)
    inverter.shapes(layer["M1.PIN"]).insert(db.DText("A", db.DTrans(0.162, 0.135)))

    via = layout.create_cell("VIA_VIA23")
    box(via, "M2", -0.036, -0.018, 0.036, 0.018)
    box(via, "V2", -0.018, -0.018, 0.018, 0.018)
    box(via, "M3", -0.018, -0.036, 0.018, 0.036)

    macro = layout.create_cell("fakeram_256x64")
    top = layout.create_cell("hoylake_acq")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(1.0, 1.0), db.DVector(0.324, 0), db.DVector(0, 0.270),
                                 8, 4))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(6.0, 6.0)))
    for x in (1.5, 2.5, 3.5):
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(x, 2.0)))
    box(top, "M2", 1.0, 1.982, 4.0, 2.018)
    if split:
        box(top, "M3", 1.482, 1.5, 1.518, 3.0)
        box(top, "M3", 1.482, 2.9, 1.518, 4.0)
    else:
        box(top, "M3", 1.482, 1.5, 1.518, 4.0)
    top.shapes(layer["M2"]).insert(db.DPath([db.DPoint(1.0, 3.0), db.DPoint(4.0, 3.0)], 0.036))
    box(top, "M5", 0, 4.5, 0.5, 4.6)
    box(top, "M5.PIN", 0, 4.5, 0.5, 4.6)
    top.shapes(layer["M5.LABEL"]).insert(db.DText("ahb_hready", db.DTrans(0.25, 4.55)))
    box(top, "DIEAREA", 0, 0, 10, 10)
    return layout, top


def write(layout, path, dates):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = dates
    layout.write(path, options)
    print(f"make_mask_cases: {path}")


def tiny(folder):
    os.makedirs(folder, exist_ok=True)

    # Same block, its M3 wire in two pieces and written with dates
    layout, top = tiny_block()
    write(layout, f"{folder}/start.gds", False)
    layout, top = tiny_block(split=True)
    write(layout, f"{folder}/restream.gds", True)

    # One M3 bar added and one V2 cut removed
    layout, top = tiny_block()
    bar = add_m3_bar(layout, top)
    via, cut = remove_v2_cut(layout, top)
    write(layout, f"{folder}/changed.gds", True)
    print(f"make_mask_cases: changed.gds has an M3 bar at {bar} and no V2 cut of {via} at {cut}")

    # Top cell under another name
    layout, top = tiny_block()
    top.name = "hoylake_acq_old"
    write(layout, f"{folder}/no_top.gds", True)

    # M4 path of zero width, which a region drops
    layout, top = tiny_block()
    top.shapes(layout.layer(40, 0)).insert(db.DPath([db.DPoint(1.0, 5.0), db.DPoint(4.0, 5.0)], 0))
    write(layout, f"{folder}/zero_path.gds", True)

    # Text in place of a stream, and a stream cut short
    with open(f"{folder}/garbage.gds", "w") as garbage:
        garbage.write("not a GDS stream\n")
    print(f"make_mask_cases: {folder}/garbage.gds")
    with open(f"{folder}/start.gds", "rb") as whole, open(f"{folder}/truncated.gds", "wb") as cut:
        cut.write(whole.read()[:300])
    print(f"make_mask_cases: {folder}/truncated.gds")


if len(sys.argv) == 3 and sys.argv[1] == "tiny":
    tiny(sys.argv[2])
elif len(sys.argv) in (4, 5) and sys.argv[1] == "plant":
    plant(sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else "hoylake_acq")
else:
    fail(USAGE)
