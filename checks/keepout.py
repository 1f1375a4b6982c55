#!/usr/bin/env python3
"""Holds a layout to the monitor's corner: nothing of the block on M1 to M7 or V1 to V7 there.

The corner is the 30 x 30 um square at the die's northeast corner, grown by the clearance of the
specification's floorplan section. A routed or placed DEF, a GDS and an abstract LEF can each be
given, and each must show the open area empty on M1 to M7 and V1 to V7. The DEF and the GDS must
also show the M8 and M9 supply mesh over the corner, from which the monitor takes its supply.
"""
import argparse
import os
import sys

import klayout.db as db

from layout_read import LEF_FILES, PLATFORM_DIR, read_abstract

KEEPOUT = 30.0
CLEARANCE = 0.072
# stream numbers of the kit's layers, as its layer map gives them
LAYERS = {"M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
          "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90}
CLOSED = [name for name in LAYERS if name not in ("M8", "V8", "M9")]
MESH = ("M8", "M9")
OBSTRUCTED = [f"M{index}" for index in range(1, 8)]


def open_area(die_width, die_height):
    """The corner and its clearance, in um: left, bottom, right, top."""
    return (die_width - KEEPOUT - CLEARANCE, die_height - KEEPOUT - CLEARANCE, die_width, die_height)


def um_box(layout, area):
    return db.Box(*(round(value / layout.dbu) for value in area))


def shapes_in(layout, top, area, layer_numbers):
    """Shapes of every datatype on the given stream layers that overlap the open area's inside."""
    found = {}
    box = um_box(layout, area)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layer_numbers:
            continue
        region = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        if not region.is_empty():
            found.setdefault(layer_numbers[info.layer], []).extend(region.each())
    return found


def layout_faults(layout, kind, faults, die_size=None):
    """The die comes from the outline on layer 235, or for a GDS without one from the DEF."""
    top = layout.top_cell()
    outline = [index for index in layout.layer_indexes() if layout.get_info(index).layer == 235]
    if outline:
        die = top.bbox_per_layer(outline[0])
        if die.left != 0 or die.bottom != 0:
            faults.append(f"{kind}: the die is {die}, not a box from the origin")
            return None
        width, height = die.right * layout.dbu, die.top * layout.dbu
    elif die_size:
        width, height = die_size
    else:
        faults.append(f"{kind}: no die outline on layer 235, and no DEF to take the die from")
        return None
    if width < KEEPOUT or height < KEEPOUT:
        faults.append(f"{kind}: the die, {width} x {height} um, is smaller than the corner")
        return None
    area = open_area(width, height)
    numbers = {LAYERS[name]: name for name in CLOSED}
    for name, polygons in sorted(shapes_in(layout, top, area, numbers).items()):
        first = polygons[0].bbox()
        faults.append(f"{kind}: {len(polygons)} shapes on {name} in the corner, such as "
                      f"({first.left * layout.dbu:.3f} {first.bottom * layout.dbu:.3f})"
                      f"-({first.right * layout.dbu:.3f} {first.top * layout.dbu:.3f})")
    corner = (width - KEEPOUT, height - KEEPOUT, width, height)
    mesh = shapes_in(layout, top, corner, {LAYERS[name]: name for name in MESH})
    for name in MESH:
        if name not in mesh:
            faults.append(f"{kind}: no {name} supply strap crosses the corner")
    return area


def def_layout(path):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = db.LayerMap.from_string("\n".join(
        [f"{name} : {number}/0" for name, number in LAYERS.items()]
        + [f"{name}.PIN : {number}/251" for name, number in LAYERS.items()]
        + [f"{name}.LABEL : {number}/2" for name, number in LAYERS.items()]
        + ["DIEAREA : 235/0"]))
    config.create_other_layers = False
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.join(PLATFORM_DIR, "lef", name) for name in LEF_FILES]
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_obstructions = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA : 235/0"
    config.produce_pins = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_labels = False
    config.produce_inst_names = True
    config.instance_property_name = 1
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(path, options)
    return layout


def check_def(path, faults):
    """Wires, vias, straps, pins and the cells' LEF views, and every placed instance's outline.
    Gives the die's size."""
    layout = def_layout(path)
    area = layout_faults(layout, "DEF", faults)
    if area is None:
        return None
    box = um_box(layout, area)
    top = layout.top_cell()
    for instance in top.each_inst():
        # components carry their name; the vias' cells do not, and their shapes are judged by layer
        if instance.property(1) is not None and instance.bbox().overlaps(box):
            faults.append(f"DEF: instance {instance.cell.name} at {instance.bbox()} reaches into the corner")
    return area[2], area[3]


def check_gds(path, faults, die_size=None):
    layout = db.Layout()
    layout.read(path)
    layout_faults(layout, "GDS", faults, die_size)


def check_lef(path, faults):
    """M1 to M7 obstructed over the whole block but the open area, which holds no obstruction on any
    layer and no pin shape on M1 to M7 or V1 to V7."""
    size, named_pins, obstructions = read_abstract(path)
    if size is None:
        faults.append("LEF: no SIZE")
        return
    pins = {}
    for pin in named_pins.values():
        for layer, rect in pin["shapes"]:
            pins.setdefault(layer, []).append(rect)
    scale = 1000
    area = db.Region(db.Box(*(round(value * scale) for value in open_area(*size))))
    block = db.Region(db.Box(0, 0, round(size[0] * scale), round(size[1] * scale)))
    wanted = block - area
    for kind, shapes in (("obstruction", obstructions), ("pin", pins)):
        for layer, rects in sorted(shapes.items()):
            region = db.Region()
            for rect in rects:
                region.insert(db.Box(*(round(value * scale) for value in rect)))
            if (kind == "obstruction" or layer in CLOSED) and not (region & area).is_empty():
                faults.append(f"LEF: {kind} on {layer} in the corner")
            if kind == "obstruction" and layer in OBSTRUCTED and not (wanted - region).is_empty():
                faults.append(f"LEF: the {layer} obstruction leaves part of the block open outside the corner")
    for layer in OBSTRUCTED:
        if layer not in obstructions:
            faults.append(f"LEF: no obstruction on {layer}")
    for net in MESH:
        if net not in pins:
            faults.append(f"LEF: no supply pin on {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    arguments = parser.parse_args()
    if not (arguments.def_file or arguments.gds or arguments.lef):
        parser.error("give a DEF, a GDS or a LEF")
    faults = []
    die_size = None
    for path, kind in ((arguments.def_file, "def"), (arguments.gds, "gds"), (arguments.lef, "lef")):
        if path is None:
            continue
        if not os.path.exists(path):
            faults.append(f"{path} is missing")
        elif kind == "def":
            die_size = check_def(path, faults)
        elif kind == "gds":
            check_gds(path, faults, die_size)
        else:
            check_lef(path, faults)
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if faults:
        print(f"{len(faults)} faults")
        sys.exit(1)
    read = ", ".join(name for name, path in (("DEF", arguments.def_file), ("GDS", arguments.gds),
                                              ("LEF", arguments.lef)) if path)
    print(f"PASS: the corner and its {CLEARANCE * 1000:.0f} nm clearance are empty on M1 to M7 and V1 to V7 ({read})")


if __name__ == "__main__":
    main()
