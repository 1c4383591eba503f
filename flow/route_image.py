# Loupe-AWB routed layout picture

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD"]

# Draw the GDS with the kit's layer colours
view = pya.LayoutView()
view.load_layout(os.path.join(build, "final.gds"), False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "route.png"), 1800, 1200)
print("image: wrote " + os.path.join(build, "route.png"))
