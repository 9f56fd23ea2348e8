# Routed wiring picture

import os

import pya

WIDTH = 1600

# Signal and strap layers M4 to M7, each in a colour of its own, and the
# outlines in grey, over a black background. M2 and M3 are left out, since at
# this density they hide the rest. The macros have no layout and show as
# their labels.
COLOURS = {40: 0xFF8000, 50: 0x00C0FF, 60: 0xFF40FF, 70: 0x40FF40, 235: 0x505050}

# Load the GDS with the platform's layer names
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821, set by klayout -rd
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#000000")
view.set_config("cell-box-color", "#404040")
print(f"loaded {gds}")  # noqa: F821

# Show the chosen layers hollow in their colours
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    index = node.layer_index()
    layer = layout.get_info(index).layer if index >= 0 else -1
    node.visible = layer in COLOURS
    if node.visible:
        node.fill_color = COLOURS[layer]
        node.frame_color = COLOURS[layer]
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()
view.min_hier_levels = 0
view.max_hier_levels = 2

# Save the whole die at a fixed width
box = view.cellview(0).cell.dbbox()
height = int(WIDTH * box.height() / box.width())
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(picture, WIDTH, height)  # noqa: F821
print(f"wrote {picture} ({WIDTH} x {height} pixels)")  # noqa: F821
