# ============================================================================
# layout_picture.py : PNG picture of a placed or routed DEF
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="a.lef b.lef" -rd png=X.png

import pya

width = int(globals().get("width", "900"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print("layout_picture: wrote", png, width, "x", height)
