# ============================================================================
# layout_picture.py : units, macros and clock tree as a picture
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd shapes=X.shapes -rd png=X.png -rd width=640

import re
import struct
import zlib

import pya

width = int(globals().get("width", "640"))

# ============================================================================
# Groups and colours
# ============================================================================

# Cells are grouped by the first level of their hierarchical name. Cells that the flow added at
# the top of the netlist (port, hold, repair and tree buffers) belong to no unit.
tile_units = [
    ("u_core", "RV32E core", "#0072b2"),
    ("u_mac", "MAC", "#d55e00"),
    ("u_bufmgr", "buffer manager", "#009e73"),
    ("u_router", "router", "#e69f00"),
    ("u_ring_node", "ring node", "#cc79a7"),
    ("u_bank", "bank logic", "#56b4e9"),
    ("u_regs", "register block", "#8c6d1f"),
]
cluster_units = [
    ("u_ingress", "ingress", "#0072b2"),
    ("u_egress", "egress", "#009e73"),
    ("u_ring_master", "ring master", "#cc79a7"),
    ("u_regs", "regs, barrier, reset", "#e69f00"),
    ("u_barrier", "regs, barrier, reset", "#e69f00"),
    ("u_reset", "regs, barrier, reset", "#e69f00"),
]
flow_group = ("flow buffers", "#b4b4b4")
clock_group = ("clock tree", "#e41a1c")
wire_colour = "#f3a6a6"
macro_colour = "#e4e4e4"
outline_colour = "#404040"

macro_roles = [
    ("u_imem", "I\nM\nE\nM"),
    ("u_sram_a0", "A0"),
    ("u_sram_a1", "A1"),
    ("u_sram_w0", "W0"),
    ("u_sram_w1", "W1"),
]

# ============================================================================
# Shapes
# ============================================================================

database = None
die = None
blocks = []
cells = []
wires = []
with open(shapes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "source":
            database = fields[1]
        elif fields[0] == "die":
            die = pya.DBox(*map(float, fields[1:5]))
        elif fields[0] == "block":
            blocks.append((fields[1], fields[2], pya.DBox(*map(float, fields[3:7]))))
        elif fields[0] == "cell":
            cells.append((fields[1], fields[2] == "1", pya.DBox(*map(float, fields[3:7]))))
        elif fields[0] == "wire":
            wires.append(pya.DBox(*map(float, fields[2:6])))
        else:
            raise RuntimeError("layout_picture: unread line in {}: {}".format(shapes, line.strip()))
if die is None:
    raise RuntimeError("layout_picture: no die area in " + shapes)

# A level whose macros are hardened blocks (the tiles) is drawn as the cluster, with its clock
# tree; the tile's own tree would hide its units.
cluster = any(not master.startswith("fakeram") for name, master, box in blocks)
units = cluster_units if cluster else tile_units

groups = []
for prefix, title, colour in units:
    if (title, colour) not in groups:
        groups.append((title, colour))
groups.append(flow_group)
if cluster:
    groups.append(clock_group)


def cell_group(name, clock):
    if cluster and clock:
        return clock_group
    first = re.split(r"(?<!\\)/", name)[0]
    for prefix, title, colour in units:
        if first == prefix:
            return (title, colour)
    return flow_group


# ============================================================================
# Layout
# ============================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def shapes_of(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return top.shapes(layers[key])


def label(key, text, x, y, valign):
    shape = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
    shape.halign = pya.HAlign.HAlignLeft
    shape.valign = valign
    shapes_of(key).insert(shape)


pixel = die.width() / width

for name, clock, box in cells:
    shapes_of(cell_group(name, clock)).insert(box)

# Wires are widened to a pixel, so that the tree reads at the picture's scale.
if cluster:
    for box in wires:
        shapes_of("wires").insert(box.enlarged(max(0, pixel - box.width()) / 2, max(0, pixel - box.height()) / 2))

for name, master, box in blocks:
    text = name
    for instance, role in macro_roles:
        if instance in re.split(r"(?<!\\)/", name):
            text = role
    shapes_of("tiles" if cluster else "macros").insert(box)
    label("macro labels", text, box.left + 3 * pixel, box.top - 3 * pixel, pya.VAlign.VAlignTop)

shapes_of("outline").insert(die)

# ============================================================================
# Legend
# ============================================================================

# Rows of three entries below the die
entries = [(group, group[0]) for group in groups]
entries.append(("tiles", "tile") if cluster else ("macros", "SRAM macro"))
columns = 3
row_height = 15 * pixel
column_width = die.width() / columns
legend_top = die.bottom - 5 * pixel
for index, (key, title) in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = legend_top - (index // columns) * row_height
    shapes_of(key).insert(pya.DBox(x, y - 10 * pixel, x + 10 * pixel, y))
    label("legend labels", title, x + 14 * pixel, y - 5 * pixel, pya.VAlign.VAlignCenter)
rows = (len(entries) + columns - 1) // columns
picture = pya.DBox(die.left, legend_top - rows * row_height, die.right, die.top).enlarged(pixel, pixel)

# ============================================================================
# View
# ============================================================================

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")


# Layers are painted in the order listed, each over the ones before. A label layer's own colour
# marks each text's origin with a dot, so it is given the colour of the ground beneath the text.
def show(key, colour, solid=True):
    if key not in layers:
        return
    info = layout.get_info(layers[key])
    node = pya.LayerPropertiesNode()
    node.source = "{}/{}@1".format(info.layer, info.datatype)
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)


show("macros", macro_colour)
show("tiles", outline_colour, solid=False)
show("wires", wire_colour)
for group in groups:
    show(group, group[1])
show("outline", outline_colour, solid=False)
show("macro labels", "#ffffff" if cluster else macro_colour)
show("legend labels", "#ffffff")

view.max_hier()
height = int(round(picture.height() / pixel))
view.save_image_with_options(png, width, height, 0, 1, 0, picture, False)
# The picture names its generator and database in a PNG text chunk after the header.
note = "Comment\0Generated by scripts/layout_shapes.tcl and scripts/layout_picture.py from {}".format(database)
chunk = note.encode("latin-1")
chunk = struct.pack(">I", len(chunk)) + b"tEXt" + chunk + struct.pack(">I", zlib.crc32(b"tEXt" + chunk))
with open(png, "rb") as image:
    data = image.read()
with open(png, "wb") as image:
    image.write(data[:33] + chunk + data[33:])

print("layout_picture: {} at {} x {} px, {} cells, {} blocks, {} clock wire shapes".format(
    png, width, height, len(cells), len(blocks), len(wires) if cluster else 0))
