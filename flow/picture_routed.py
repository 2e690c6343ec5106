import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
width = int(os.environ["PICTURE_WIDTH"])

view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["FINAL_GDS"], True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# M3 to M7 only: the cells' own layers, the M1 and M2 rails and the M8 and M9 mesh hide the routing.
shown = (30, 40, 50, 60, 70)
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0

box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 0, 0, box, False)
