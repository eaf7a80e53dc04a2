# ------------------------------------------------------------------------------
#  picture.py : layout picture with cells coloured by unit
# ------------------------------------------------------------------------------
#
#  python3 flow/picture.py SHAPES DEF PNG

import re
import sys

import klayout.db as db
import klayout.lay as lay

shapes_path, def_path, png_path = sys.argv[1:4]

# ------------------------------------------------------------------------------
#  Colours
# ------------------------------------------------------------------------------

# Drawn in this order, so the trunks lie on top
kinds = [
    ("other",    0xc8c8c8, "other, clock, fill"),
    ("u_port_a", 0x1f77b4, "u_port_a"),
    ("u_port_b", 0x17becf, "u_port_b"),
    ("u_xchg",   0xd62728, "u_xchg"),
    ("u_seq",    0xff7f0e, "u_seq"),
    ("u_bufmgr", 0x8c564b, "u_bufmgr"),
    ("u_store",  0x2ca02c, "u_store"),
    ("u_dstore", 0xbcbd22, "u_dstore"),
    ("u_host",   0x9467bd, "u_host"),
    ("u_apb",    0xe377c2, "u_apb"),
    ("macro",    0x505050, "SRAM macros"),
    ("spare",    0x00c000, "spare cell clusters"),
    ("added",    0xff00ff, "cells added by the ECO"),
    ("trunk",    0x000000, "clock trunks (Metal4, Metal5)"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("fcrx")
layers = {kind: layout.layer(index + 1, 0) for index, (kind, _, _) in enumerate(kinds)}
outline = layout.layer(100, 0)

def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)

# ------------------------------------------------------------------------------
#  Cells and macros
# ------------------------------------------------------------------------------

die = None
with open(shapes_path) as text:
    for line in text:
        kind, *values = line.split()
        if kind == "die":
            die = box(values)
            top.shapes(outline).insert(die)
        elif kind in ("spare", "added"):
            # A cluster is a few microns wide, so each spare or added cell is
            # drawn 8 um larger on every side to show at the picture's scale
            top.shapes(layers[kind]).insert(box(values).enlarged(8.0, 8.0))
        elif kind in layers:
            top.shapes(layers[kind]).insert(box(values))
        else:
            sys.exit(f"picture: unknown kind {kind} in {shapes_path}")
if die is None:
    sys.exit(f"picture: no die in {shapes_path}")

# ------------------------------------------------------------------------------
#  Clock trunks: Metal4 and Metal5 wires of the nets with the trunk rule
# ------------------------------------------------------------------------------

units = 1000.0
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
trunk_wires = 0
with open(def_path) as text:
    in_nets = False
    statement = []
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            net, statement = "".join(statement), []
            if "NONDEFAULTRULE clock_trunk" not in net:
                continue
            for piece in re.split(r"\b(?:ROUTED|NEW)\b", net)[1:]:
                fields = piece.split()
                if not fields or fields[0] not in ("Metal4", "Metal5") or "RECT" in piece:
                    continue
                corners = point.findall(piece)
                if len(corners) < 2:
                    continue
                x, y = corners[0]
                for next_x, next_y in corners[1:]:
                    next_x = x if next_x == "*" else next_x
                    next_y = y if next_y == "*" else next_y
                    start = db.DPoint(int(x) / units, int(y) / units)
                    end = db.DPoint(int(next_x) / units, int(next_y) / units)
                    top.shapes(layers["trunk"]).insert(db.DPath([start, end], 3.0))
                    trunk_wires += 1
                    x, y = next_x, next_y
if trunk_wires == 0:
    sys.exit(f"picture: no clock trunk wires in {def_path}")

# ------------------------------------------------------------------------------
#  Legend east of the die
# ------------------------------------------------------------------------------

legend = layout.layer(101, 0)
step = die.height() / 14
left = die.right + 0.04 * die.width()
shown = [(kind, label) for kind, _, label in kinds if kind != "added" or not top.shapes(layers[kind]).is_empty()]
for index, (kind, label) in enumerate(shown):
    y = die.top - (index + 1) * step
    top.shapes(layers[kind]).insert(db.DBox(left, y, left + 0.6 * step, y + 0.6 * step))
    text = db.DText(label, left + step, y + 0.3 * step)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(legend).insert(text)

# ------------------------------------------------------------------------------
#  Image
# ------------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "fcrx"

for kind, colour, _ in kinds:
    node = lay.LayerPropertiesNode()
    node.source = f"{kinds.index((kind, colour, _)) + 1}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for source, colour in (("100/0", 0x000000), ("101/0", 0x000000)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
width = die.width() * 1.5
view.zoom_box(db.DBox(die.left - 10, die.bottom - 10, die.left + width, die.top + 10))
pixels_x = 900
pixels_y = int(pixels_x * (die.height() + 20) / width)
view.save_image(png_path, pixels_x, pixels_y)
print(f"picture: {trunk_wires} trunk wires, {pixels_x} x {pixels_y} pixels, written to {png_path}")
