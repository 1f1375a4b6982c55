"""Draws the router's crowded areas over the floorplan and prints their violations summed by tile."""
import math
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "checks"))
sys.path.insert(0, here)
from drawing import HATCHED, SOLID, Drawing, draw_floorplan, run  # noqa: E402
from layout_read import read_def, read_lef  # noqa: E402

TILE = 20.0
BINS = [(1, "1 to 4", 0xf2c12e), (5, "5 to 19", 0xf07818), (20, "20 or more", 0xc81e1e)]
ENTRY = re.compile(r"violation type: (\S+)\s+srcs:[^\n]*\n\s*comment: (\d+) violations, (\d+) nets\s+"
                   r"bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)")


def read_report(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: {path} is missing")
    text = open(path).read()
    matches = list(ENTRY.finditer(text))

    # an entry that the pattern misses would drop out of the picture unnoticed
    entries = text.count("violation type:")
    if entries != len(matches):
        raise SystemExit(f"FAIL: {path} has {entries} entries, of which {len(matches)} could be read")
    return [(int(match.group(2)), tuple(float(value) for value in match.groups()[3:]))
            for match in matches if match.group(1) == "Crowded"]


def print_tiles(areas, die, total):
    columns = math.ceil((die[2] - die[0]) / TILE)
    rows = math.ceil((die[3] - die[1]) / TILE)
    tiles = [[0] * columns for row in range(rows)]
    for count, (x1, y1, x2, y2) in areas:
        column = min(int(((x1 + x2) / 2 - die[0]) / TILE), columns - 1)
        row = min(int(((y1 + y2) / 2 - die[1]) / TILE), rows - 1)
        tiles[row][column] += count
    print(f"crowded areas: {len(areas)}, violations: {total}, "
          f"summed in {TILE:.0f} um tiles by the centre of each area")
    print("    y \\ x" + "".join(f"{die[0] + column * TILE:6.0f}" for column in range(columns)))
    for row in reversed(range(rows)):
        values = "".join(f"{value:6d}" if value else f"{'.':>6}" for value in tiles[row])
        print(f"{die[1] + row * TILE:9.0f}" + values)


def main():
    areas = read_report(report_path)
    total = sum(count for count, area in areas)

    masters = read_lef()
    layout = read_def(def_path, masters)
    drawing = Drawing()
    draw_floorplan(drawing, layout, masters, cells=(0xe8edf5, 0xe8edf5, SOLID),
                   blockages=(0xb0b0b0, 0x909090, HATCHED), pins=None)
    bins = [(lowest, label, drawing.layer(colour, 0x000000)) for lowest, label, colour in BINS]
    labels = drawing.layer(0x000000, 0x000000)

    for count, area in areas:
        layer = [layer for lowest, label, layer in bins if count >= lowest][-1]
        drawing.box(layer, area)

    # legend and total below the die
    die = layout.die
    entries = [(layer, label, 42.0) for lowest, label, layer in bins]
    drawing.legend(entries, die[0] + 2.0, die[1] - 11.0, 3.0, labels)
    drawing.text(labels, f"{len(areas)} crowded areas, {total} violations", die[0] + 130.0, die[1] - 11.0)
    drawing.save(png_path, (die[0] - 3.0, die[1] - 14.0, die[2] + 3.0, die[3] + 3.0))

    print_tiles(areas, die, total)


run(main)
