"""Draws the routed layout from the final GDS: signal routing on M2 to M7 over the macros.

With view=corner, draws a close-up of the monitor's corner instead: cells, M1 to M7 routing and
supply, the M8 and M9 mesh, the corner and the edge of its clearance.
"""
import os
import re
import sys
import time

import klayout.db as db

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "checks"))
sys.path.insert(0, here)
from drawing import HATCHED, HOLLOW, SOLID, Drawing, keepout_area, run  # noqa: E402
from keepout import open_area  # noqa: E402
from layout_read import read_def, read_lef  # noqa: E402

CORNER_SPAN = 40.0
MESH = [("M8", 0x8c564b), ("M9", 0xe377c2)]
ROUTING = [("M2", 0x17becf), ("M3", 0x1f77b4), ("M4", 0x2ca02c),
           ("M5", 0xff7f0e), ("M6", 0x9467bd), ("M7", 0xd62728)]
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def layer_numbers():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: {path} is missing")
    numbers = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", open(path).read())}
    missing = [name for name in METALS if name not in numbers]
    if missing:
        raise SystemExit(f"FAIL: {path} gives no layer for {', '.join(missing)}")
    return numbers


def main():
    started = time.time()
    numbers = layer_numbers()
    corner = globals().get("view", "die") == "corner"

    if not os.path.exists(gds_path):
        raise SystemExit(f"FAIL: {gds_path} is missing")
    gds = db.Layout()
    gds.read(gds_path)
    gds_top = gds.top_cell()

    # die, macros and supply wiring
    masters = read_lef()
    layout = read_def(def_path, masters)
    if not layout.special:
        raise SystemExit(f"FAIL: {def_path} has no supply wiring")

    drawing = Drawing(gds_top.name, gds.dbu)
    die = drawing.layer(0xffffff, 0x000000, HOLLOW)
    macros = drawing.layer(0xf3ead8, 0x000000, SOLID, 2)
    supply = drawing.layer(0xe2e2e2, 0xe2e2e2, SOLID, 0)
    signal = {name: drawing.layer(colour, colour, SOLID, 0) for name, colour in ROUTING}
    keepout = drawing.layer(0xffffff, 0x000000, HOLLOW, 2)
    labels = drawing.layer(0x000000, 0x000000)

    cells = drawing.layer(0xdfe6f0, 0xb9c6da, SOLID, 1)
    mesh = {name: drawing.layer(colour, colour, HATCHED, 1) for name, colour in MESH}
    clearance = drawing.layer(0xffffff, 0xd62728, HOLLOW, 1)

    drawing.box(die, layout.die)
    for component in layout.components.values():
        if component.x is None:
            continue
        if masters[component.master].block:
            drawing.box(macros, layout.box(component, masters))
        elif corner:
            drawing.box(cells, layout.box(component, masters))

    # Wires and supply straps share a layer in the GDS, so a top-level shape that lies inside a special
    # wire of the DEF is taken as supply. The M2 rails would otherwise cover the rows completely.
    wires = 0
    for name in METALS:
        straps = db.Region()
        for layer, width, x1, y1, x2, y2 in layout.special:
            if layer == name:
                half = width / 2
                area = db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                straps.insert(area.to_itype(gds.dbu))
        metal = db.Region(gds_top.shapes(gds.layer(*numbers[name])))
        metal.merged_semantics = False
        if name in mesh:
            if corner:
                drawing.top.shapes(mesh[name]).insert(metal.inside(straps))
            continue
        drawing.top.shapes(supply).insert(metal.inside(straps))
        if name in signal:
            routes = metal.not_inside(straps)
            wires += routes.count()
            drawing.top.shapes(signal[name]).insert(routes)
    if wires == 0:
        raise SystemExit(f"FAIL: {gds_path} has no signal routing on M2 to M7")

    drawing.box(keepout, keepout_area(layout.die))
    if corner:
        drawing.box(clearance, open_area(layout.die[2], layout.die[3]))

    if corner:
        # the last 40 um of the die to the northeast; the documents that show it give the colours
        area = (layout.die[2] - CORNER_SPAN, layout.die[3] - CORNER_SPAN, layout.die[2] + 0.5, layout.die[3] + 0.5)
        drawing.save(png_path, area, width=720, height=720, oversampling=3)
    else:
        # legend below the die
        entries = [(signal[name], name, 16.0) for name, colour in ROUTING]
        entries += [(supply, "supply", 24.0), (macros, "macro", 22.0), (keepout, "keep-out", 0.0)]
        drawing.legend(entries, layout.die[0] + 2.0, layout.die[1] - 11.0, 3.0, labels)

        # Thin wires would fill whole pixels and hide the layers below, so the picture is drawn at three
        # times the size and scaled down.
        area = (layout.die[0] - 3.0, layout.die[1] - 14.0, layout.die[2] + 3.0, layout.die[3] + 3.0)
        drawing.save(png_path, area, oversampling=3)
    print(f"layout_picture: {png_path}, {wires} wires, {time.time() - started:.0f} s")


run(main)
