# ============================================================================
# layout_image.py : small picture of a streamed layout
# ============================================================================

# Run as: klayout -zz -rd gds=IN -rd layers=LYP -rd image=OUT -rd width=800 -r layout_image.py
import pya

width = int(width)  # noqa: F821 - set by klayout -rd

view = pya.LayoutView()
view.load_layout(gds, 0)  # noqa: F821
view.load_layer_props(layers)  # noqa: F821
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(image, width, height)  # noqa: F821
print("layout_image: {} at {} x {} px".format(image, width, height))  # noqa: F821
