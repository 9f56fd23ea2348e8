# Routed layout picture

import os

import pya

WIDTH = 1600
HIDDEN = {(80, 0), (85, 0), (90, 0), (95, 0)}

# Load the GDS with the platform's colours
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
view = pya.LayoutView()
view.load_layout(gds, False)  # noqa: F821, set by klayout -rd
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
print(f"loaded {gds}")  # noqa: F821

# Hide the M8 and M9 straps and their vias, which would cover the signal wires
layout = view.cellview(0).layout()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    if info is not None and (info.layer, info.datatype) in HIDDEN:
        node.visible = False
        view.set_layer_properties(layers, node)
    layers.next()

# Save the whole die at a fixed width
view.zoom_fit()
box = view.box()
height = int(WIDTH * box.height() / box.width())
view.save_image(picture, WIDTH, height)  # noqa: F821
print(f"wrote {picture} ({WIDTH} x {height} pixels)")  # noqa: F821
