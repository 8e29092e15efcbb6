# ============================================================================
# layout_image.py : small picture of a streamed layout
# ============================================================================

import pya

# gds, layers, image and width are given by klayout's -rd options
width = int(width)

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.cellview(0).cell.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(image, width, height)
print("layout_image: {} at {} x {} px".format(image, width, height))
