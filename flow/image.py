# Loupe-AWB placement picture

import os
import pya

build = os.environ["BUILD"]
colors = {
    "core": 0xe8e8e8, "halo": 0xf0c080, "channel": 0xf8e0b0, "cell": 0x8a8a8a, "tap": 0x404040,
    "macro": 0xc07020, "pin": 0xd02020,
    "u_in": 0x1f77b4, "u_front": 0x17becf, "u_tile": 0x2ca02c, "u_weight": 0xbcbd22, "u_smooth_h": 0x9467bd,
    "u_smooth_v": 0xe377c2, "u_delay": 0x00a087, "u_gain": 0xd62728, "u_out": 0xff7f0e, "u_axi": 0x8c564b,
    "u_regs": 0x393b79,
}
order = ["core", "channel", "halo", "cell", "tap"] + [name for name in colors if name.startswith("u_")] + ["macro", "pin"]

# Read the boxes
layout = pya.Layout()
top = layout.create_cell("loupe_awb")
layers = {}
with open(build + "/place_shapes.txt") as shapes:
    for line in shapes:
        fields = line.split()
        if fields[0] == "dbu":
            layout.dbu = 1.0 / float(fields[1])
            continue
        kind = fields[0] if fields[0] in colors else "cell"
        if fields[0] == "die":
            kind = "core"
        if kind not in layers:
            layers[kind] = layout.layer(pya.LayerInfo(len(layers) + 1, 0, kind))
        top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in fields[1:5]]))

# Draw the layers from back to front
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind in order:
    if kind not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = "%s %d/0@%d" % (kind, list(layers).index(kind) + 1, index + 1)
    props.fill_color = colors[kind]
    props.frame_color = colors[kind]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(build + "/place.png", 1500, 1000)
print("image: wrote " + build + "/place.png")
