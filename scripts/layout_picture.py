"""Small PNG of a routed level from its GDS, for the run records.

klayout -b -r scripts/layout_picture.py -rd gds=GDS -rd out=PNG [-rd width=800] [-rd layers=L/D,...]

Draws the routing layers (by default IHP SG13G2's Metal2 to Metal5) with klayout's default
colours, every other layer hidden, the whole top cell fitted to the picture. Fails when the GDS
has no top cell, none of the layers, or the picture is not written.
"""
import os

import klayout.db as db
import klayout.lay as lay

gds = globals().get("gds")
out = globals().get("out")
width = int(globals().get("width", "800"))
# Metal2, Metal3, Metal4, Metal5
shown = globals().get("layers", "10/0,30/0,50/0,67/0").split(",")
if not gds or not out:
    raise RuntimeError("layout_picture: give -rd gds=... and -rd out=...")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    raise RuntimeError(f"layout_picture: no top cell in {gds}")
view.max_hier()
view.add_missing_layers()
found = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    visible = f"{node.source_layer}/{node.source_datatype}" in shown
    node.visible = visible
    found += visible
    iterator.next()
if found == 0:
    raise RuntimeError(f"layout_picture: none of the layers {shown} in {gds}")
view.zoom_fit()
box = layout.top_cell().bbox()
height = max(1, int(width * box.height() / max(1, box.width())))
view.save_image(out, width, height)
if not os.path.exists(out) or os.path.getsize(out) == 0:
    raise RuntimeError(f"layout_picture: {out} not written")
print(f"layout_picture: {out} ({width} x {height}) from {gds}")
