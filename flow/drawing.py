"""Boxes and labels drawn on layers of their own and saved as a picture, for the layout pictures."""
import sys

import klayout.db as db
import klayout.lay as lay

SOLID = 0
HOLLOW = 1
HATCHED = 5
KEEPOUT = 30.0

FLOORPLAN = {
    "die": (0xffffff, 0x000000, HOLLOW),
    "cells": (0xb9cbe6, 0xb9cbe6, SOLID),
    "macros": (0x2f4f8f, 0x1a2f5a, SOLID),
    "blockages": (0xd04040, 0xd04040, SOLID),
    "pins": (0x000000, 0x000000, SOLID),
}


class Drawing:
    def __init__(self, name="opuwo_pfe", dbu=0.001):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell(name)
        self.styles = []

    def layer(self, fill, frame, pattern=SOLID, width=1):
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, pattern, width))
        return self.layout.layer(number, 0)

    def box(self, layer, area):
        self.top.shapes(layer).insert(db.DBox(*area))

    def text(self, layer, string, x, y):
        self.top.shapes(layer).insert(db.DText(string, x, y))

    def legend(self, entries, x, y, size, labels):
        """Draws a swatch and its label for each (layer, label, width) entry, left to right from (x, y)."""
        for layer, label, width in entries:
            self.box(layer, (x, y, x + size, y + size))
            self.text(labels, label, x + 1.5 * size, y)
            x += width

    def save(self, png_path, area=None, width=720, height=560, oversampling=1):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        view.set_config("text-visible", "true")
        view.clear_layers()
        for number, fill, frame, pattern, line in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = max(1, line * oversampling)
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        if area is None:
            view.zoom_fit()
        else:
            view.zoom_box(db.DBox(*area))
        view.save_image_with_options(png_path, width, height, 1, oversampling, 0, db.DBox(), False)


def draw_floorplan(drawing, layout, masters, **changes):
    """Die, cells, macros, hard placement blockages and pins of a DEF; a style given as None is left out."""
    styles = dict(FLOORPLAN, **changes)
    layers = {name: drawing.layer(*style) for name, style in styles.items() if style is not None}

    if "die" in layers:
        drawing.box(layers["die"], layout.die)
    for component in layout.components.values():
        if component.x is None:
            continue
        kind = "macros" if masters[component.master].block else "cells"
        if kind in layers:
            drawing.box(layers[kind], layout.box(component, masters))
    if "blockages" in layers:
        for area, soft in layout.blockages:
            if not soft:
                drawing.box(layers["blockages"], area)
    if "pins" in layers:
        for name, (layer, point) in layout.pins.items():
            if point is not None and name not in ("VDD", "VSS"):
                drawing.box(layers["pins"], (point[0] - 0.4, point[1] - 0.4, point[0] + 0.4, point[1] + 0.4))
    return layers


def keepout_area(die):
    return (die[2] - KEEPOUT, die[3] - KEEPOUT, die[2], die[3])


# klayout -zz ends with status 0 on a SystemExit that carries a message, so the message is printed
# here and the status made 1.
def run(main):
    try:
        main()
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code, file=sys.stderr)
            sys.exit(1)
        raise
