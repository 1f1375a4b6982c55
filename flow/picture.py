"""Draws a placed layout from its DEF: cells, macros, hard placement blockages and pins."""
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "checks"))
sys.path.insert(0, here)
from drawing import Drawing, draw_floorplan, run  # noqa: E402
from layout_read import read_def, read_lef  # noqa: E402



def main():
    masters = read_lef()
    layout = read_def(def_path, masters)
    drawing = Drawing()
    draw_floorplan(drawing, layout, masters)
    drawing.save(png_path)


run(main)
