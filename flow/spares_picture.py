"""Draws the spare cells of a layout over a light floorplan, and the spares that an ECO used."""
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "checks"))
sys.path.insert(0, here)
from drawing import HATCHED, HOLLOW, SOLID, Drawing, draw_floorplan, run  # noqa: E402
from layout_read import read_def, read_lef  # noqa: E402

SPARE = re.compile(r"(spare_g\d{3})_\w+$")
# A group is 4.6 x 0.27 um, a few pixels on the whole die, so each is also framed by a larger box.
FRAME = (1.5, 1.2)


def main():
    masters = read_lef()
    layout = read_def(def_path, masters)
    used = {name for name in re.split(r"[,\s]+", globals().get("used", "")) if name}
    unknown = sorted(used - set(layout.components))
    if unknown:
        raise SystemExit(f"FAIL: the used spares {', '.join(unknown[:3])} are not in {def_path}")

    drawing = Drawing()
    draw_floorplan(drawing, layout, masters, cells=(0xe8edf5, 0xe8edf5, SOLID),
                   macros=(0xc4cad6, 0xa8b0c0, SOLID), blockages=(0xd8d8d8, 0xb0b0b0, HATCHED), pins=None)
    spares = drawing.layer(0xd0106a, 0xd0106a)
    frames = drawing.layer(0xd0106a, 0xd0106a, HOLLOW, 2)
    taken = drawing.layer(0x1f9e3a, 0x1f9e3a)
    taken_frames = drawing.layer(0x1f9e3a, 0x1f9e3a, HATCHED, 3)
    labels = drawing.layer(0x000000, 0x000000)

    groups = {}
    groups_used = set()
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if not match or component.x is None:
            continue
        box = layout.box(component, masters)
        drawing.box(taken if name in used else spares, box)
        if name in used:
            groups_used.add(match.group(1))
        extent = groups.get(match.group(1), box)
        groups[match.group(1)] = (min(extent[0], box[0]), min(extent[1], box[1]),
                                  max(extent[2], box[2]), max(extent[3], box[3]))
    if not groups:
        raise SystemExit(f"FAIL: {def_path} holds no spare cells")
    for group, (x1, y1, x2, y2) in groups.items():
        drawing.box(taken_frames if group in groups_used else frames,
                    (x1 - FRAME[0], y1 - FRAME[1], x2 + FRAME[0], y2 + FRAME[1]))

    # legend below the die
    die = layout.die
    entries = [(spares, f"{len(groups)} spare groups", 60.0), (taken, f"{len(used)} spares used, in {len(groups_used)} groups", 80.0)]
    drawing.legend(entries, die[0] + 2.0, die[1] - 11.0, 3.0, labels)
    drawing.save(png_path, (die[0] - 3.0, die[1] - 14.0, die[2] + 3.0, die[3] + 3.0))


run(main)
