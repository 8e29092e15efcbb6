# ============================================================================
# cluster_picture.py : small layout picture of the cluster
# ============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

technology_file, layout_file, picture = sys.argv[1:4]

# The DEF is read with the LEFs that the technology file names, so the tiles show as their
# abstracts whether or not their GDS is merged yet.
technology = db.Technology()
technology.load(technology_file)
layout = db.Layout()
layout.read(layout_file, technology.load_layout_options)

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, 330)
