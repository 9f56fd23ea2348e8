# Routed layout picture

import os

import pya

WIDTH = 1600
SHOWN = {20, 30, 40, 50, 60, 70, 25, 35, 45, 55, 65, 100, 235}

# Load the GDS with the platform's colours
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821, set by klayout -rd
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
print(f"loaded {gds}")  # noqa: F821

# Show the top cell's wires on M2 to M7, their vias and the outlines, with
# the cells as frames. The M8 and M9 straps and the cells' own layers would
# cover the routing.
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    index = node.layer_index()
    node.visible = index >= 0 and layout.get_info(index).layer in SHOWN
    view.set_layer_properties(layers, node)
    layers.next()

view.min_hier_levels = 0
view.max_hier_levels = 1

# Save the whole die at a fixed width
box = view.cellview(0).cell.dbbox()
height = int(WIDTH * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(picture, WIDTH, height)  # noqa: F821
print(f"wrote {picture} ({WIDTH} x {height} pixels)")  # noqa: F821
