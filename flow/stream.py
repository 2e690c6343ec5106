import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "rotuma_crf"
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeram_256x64.lef",
]
cell_gds_files = [
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given whole, because the technology file counts its own from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]
layout = pya.Layout()
layout.read(os.environ["FINAL_DEF"], options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The cells read from LEF hold only pins and outlines. They are emptied and filled from the
# platform's GDS, except the vias that the DEF reader makes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cell_gds_files:
    layout.read(os.path.join(platform, name))

# TOP CELL ALONE
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

# The SRAM macros have no layout in the platform and stay empty, as black boxes.
missing = [cell.name for cell in final.each_cell()
           if cell.is_empty() and not cell.name.startswith("fakeram")]
if missing:
    print("cells without layout: " + " ".join(sorted(missing)))
    sys.exit(1)
final.write(os.environ["FINAL_GDS"])
print("wrote %s with %d cells" % (os.environ["FINAL_GDS"], final.cells()))
