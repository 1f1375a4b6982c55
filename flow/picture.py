"""Draws a placed layout from its DEF: cells, macros, hard placement blockages and pins."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from layout_read import read_def, read_lef  # noqa: E402

masters = read_lef()
layout = read_def(def_path, masters)
drawing = db.Layout()
drawing.dbu = 0.001
top = drawing.create_cell("opuwo_pfe")
styles = [("die", 0xffffff, 0x000000), ("cells", 0xb9cbe6, 0xb9cbe6), ("macros", 0x2f4f8f, 0x1a2f5a),
          ("blockages", 0xd04040, 0xd04040), ("pins", 0x000000, 0x000000)]
layers = {name: drawing.layer(index + 1, 0) for index, (name, fill, frame) in enumerate(styles)}


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


top.shapes(layers["die"]).insert(box(*layout.die))
for component in layout.components.values():
    if component.x is None:
        continue
    kind = "macros" if masters[component.master].block else "cells"
    top.shapes(layers[kind]).insert(box(*layout.box(component, masters)))
for area, soft in layout.blockages:
    if not soft:
        top.shapes(layers["blockages"]).insert(box(*area))
for name, (layer, point) in layout.pins.items():
    if point is not None and name not in ("VDD", "VSS"):
        top.shapes(layers["pins"]).insert(box(point[0] - 0.4, point[1] - 0.4, point[0] + 0.4, point[1] + 0.4))

view = lay.LayoutView()
view.show_layout(drawing, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for index, (name, fill, frame) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 720, 560)
