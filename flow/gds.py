# Loupe-AWB GDS from the final DEF

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD"]
top = os.environ["TOP"]
# The final stage's files, unless GDS_DEF and GDS_OUT name others, as for the repair stage's check
in_def = os.environ.get("GDS_DEF", os.path.join(build, "final.def"))
out_gds = os.environ.get("GDS_OUT", os.path.join(build, "final.gds"))

# Read the DEF with the kit's LEFs by absolute path
# The technology file names its LEF relative to the DEF's folder, which would drop every via without an error.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef")]
for lef in lefs:
    if not os.path.exists(lef):
        sys.exit("gds: missing " + lef)
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Replace the cells' abstracts by their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# Check the cells and vias
# The kit ships no layout for its SRAM models, so those cells stay empty.
errors = 0
vias = 0
for cell in final.each_cell():
    if cell.name.startswith("VIA_"):
        vias += 1
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print("gds: cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print("gds: orphan cell %s" % cell.name)
        errors += 1
if vias == 0:
    print("gds: no via cells, so the LEFs were not read")
    errors += 1
if errors:
    sys.exit("gds: %d errors" % errors)
final.write(out_gds)
print("gds: wrote %s with %d cells, %d via cells" % (out_gds, final.cells(), vias))
