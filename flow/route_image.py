# Loupe-AWB routed layout picture

import os

import pya

build = os.environ["BUILD"]

# Draw the routing layers, lowest first
# The kit's GDS numbers: M2 20, M3 30, M4 40, M5 50, M6 60, M7 70, M8 80, M9 90, cell outlines 235. M8 and M9 are
# drawn as outlines, so that the power straps do not hide the signal wires below them.
layers = [
    ("M2", 20, 0x9ec5e8, True), ("M3", 30, 0x7fbf7f, True), ("M4", 40, 0xf0a050, True),
    ("M5", 50, 0xd05050, True), ("M6", 60, 0x9060c0, True), ("M7", 70, 0x202020, True),
    ("M8", 80, 0x808080, False), ("M9", 90, 0x404040, False), ("boundary", 235, 0x000000, False),
]

view = pya.LayoutView()
index = view.load_layout(os.path.join(build, "final.gds"), False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, number, color, filled in layers:
    props = pya.LayerPropertiesNode()
    props.name = name
    props.source = "%d/0@%d" % (number, index + 1)
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = 0 if filled else 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "route.png"), 1200, 800)
print("image: wrote " + os.path.join(build, "route.png"))
