#!/usr/bin/env python3
"""Holds the spare cells of a layout to their groups, their fixed places, their ties and their open outputs."""
import argparse
import math
import re
import sys

from layout_read import read_def, read_lef

# a group's cells: cell, name, count
PALETTE = [
    ("SDFHx1_ASAP7_75t_L", "sdfh", 1),
    ("AO22x1_ASAP7_75t_L", "ao22", 1),
    ("NAND2x1_ASAP7_75t_L", "nand2", 2),
    ("TIELOx1_ASAP7_75t_L", "tielo", 1),
    ("NOR2x1_ASAP7_75t_L", "nor2", 2),
    ("AO21x1_ASAP7_75t_L", "ao21", 1),
    ("OA21x2_ASAP7_75t_L", "oa21", 1),
    ("INVx1_ASAP7_75t_L", "inv", 2),
    ("BUFx2_ASAP7_75t_L", "buf", 1),
]
SPARE = re.compile(r"spare_g(\d{3})_(\w+)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def group_members():
    """Instance name suffixes of one group and the cell each must be."""
    members = {}
    for master, function, count in PALETTE:
        if function == "tielo":
            members["tielo"] = master
            continue
        for index in range(count):
            members[f"{function}_{index}"] = master
    return members


def pin_direction(layout, masters, inst, pin):
    component = layout.components.get(inst)
    master = masters.get(component.master) if component else None
    return master.pins.get(pin) if master else None


def names_from(values):
    names = set()
    for value in values or []:
        names.update(name for name in re.split(r"[,\s]+", value) if name)
    return names


def spares_of(layout):
    groups = {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = component
    return groups


def largest_distance(layout, masters, groups):
    """From every standard cell's centre to the nearest group's centre, in um."""
    centres = []
    for members in groups.values():
        boxes = [layout.box(component, masters) for component in members.values() if component.x is not None]
        if boxes:
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    if not centres:
        return None
    # groups by tile, searched outwards ring by ring until no nearer group can lie further out
    tile = 10.0
    tiles = {}
    for x, y in centres:
        tiles.setdefault((int(x // tile), int(y // tile)), []).append((x, y))
    worst = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        if master.block or component.x is None or component.master.startswith(PHYSICAL) or SPARE.match(component.name):
            continue
        box = layout.box(component, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        column, row = int(x // tile), int(y // tile)
        nearest = math.inf
        ring = 0
        while nearest > (ring - 1) * tile and ring <= 100:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for group_x, group_y in tiles.get((i, j), []):
                        nearest = min(nearest, math.hypot(x - group_x, y - group_y))
            ring += 1
        worst = max(worst, nearest)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--groups", type=int, help="the number of groups the layout must hold")
    parser.add_argument("--used", action="append", help="spare instances that an ECO connected, by comma or space")
    parser.add_argument("--frozen", help="a layout whose spares must keep their cells and places")
    arguments = parser.parse_args()
    masters = read_lef()
    layout = read_def(arguments.def_file, masters)
    used = names_from(arguments.used)
    failures = []

    groups = spares_of(layout)
    members = group_members()
    if not groups:
        failures.append("the layout holds no spare cells (spare_g*)")
    expected = arguments.groups if arguments.groups is not None else (max(groups) + 1 if groups else 0)
    missing_groups = sorted(set(range(expected)) - set(groups))
    if len(groups) != expected or missing_groups:
        failures.append(f"{len(groups)} groups found, {expected} expected"
                        + (f", spare_g{missing_groups[0]:03d} missing" if missing_groups else ""))
    for name in sorted(used):
        if not SPARE.match(name) or name not in layout.components:
            failures.append(f"the used spare {name} is not in the layout")

    # cells of each group and their places
    for number, found in sorted(groups.items()):
        prefix = f"spare_g{number:03d}"
        for suffix, master in members.items():
            component = found.get(suffix)
            if component is None:
                failures.append(f"group {prefix} lacks {prefix}_{suffix} ({master})")
            elif component.master != master:
                failures.append(f"{prefix}_{suffix} is {component.master}, not {master}")
        for suffix, component in found.items():
            if suffix not in members:
                failures.append(f"{component.name} ({component.master}) is not a cell of the group")
            if component.status != "FIXED":
                failures.append(f"{component.name} is {component.status}, not FIXED")
            if component.master not in masters:
                failures.append(f"{component.name} is {component.master}, which no LEF holds")

    # ties and open outputs, by pin
    pin_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    for number, found in sorted(groups.items()):
        prefix = f"spare_g{number:03d}"
        tie = pin_net.get((f"{prefix}_tielo", "L"))
        if tie is None and f"{prefix}_tielo" in found and f"{prefix}_tielo" not in used:
            failures.append(f"{prefix}_tielo drives no net")
        if tie is not None and tie != f"{prefix}_tie0":
            failures.append(f"the tie net of {prefix} is {tie}, not {prefix}_tie0")
        if tie is not None and f"{prefix}_tielo" not in used:
            strangers = [f"{inst}/{pin}" for inst, pin in layout.nets[tie]
                         if (inst, pin) != (f"{prefix}_tielo", "L") and not (
                             inst.startswith(prefix + "_") and pin_direction(layout, masters, inst, pin) == "INPUT")]
            if strangers:
                failures.append(f"the tie net {tie} of {prefix} also reaches {', '.join(strangers[:3])}")
        for suffix, component in sorted(found.items()):
            if component.name in used or component.master not in masters:
                continue
            for pin, direction in sorted(masters[component.master].pins.items()):
                net = pin_net.get((component.name, pin))
                if direction == "INPUT" and (tie is None or net != tie):
                    failures.append(f"{component.name}/{pin} is on {net or 'no net'}, not on the group's tie")
                if direction == "OUTPUT" and suffix != "tielo" and net is not None and len(layout.nets[net]) > 1:
                    failures.append(f"{component.name}/{pin} drives {net}")

    # against the frozen layout
    if arguments.frozen:
        frozen = read_def(arguments.frozen, masters)
        for name, before in sorted(frozen.components.items()):
            if not SPARE.match(name):
                continue
            after = layout.components.get(name)
            if after is None:
                failures.append(f"{name} was removed")
            elif after.master != before.master:
                failures.append(f"{name} was {before.master} and is {after.master}")
            elif (after.x, after.y, after.orient) != (before.x, before.y, before.orient):
                failures.append(f"{name} moved from ({before.x:.3f}, {before.y:.3f}) {before.orient} "
                                f"to ({after.x:.3f}, {after.y:.3f}) {after.orient}")
        for name in sorted(set(layout.components) - set(frozen.components)):
            if SPARE.match(name):
                failures.append(f"{name} is not in the frozen layout")

    cells = sum(len(found) for found in groups.values())
    area = sum(masters[component.master].area for found in groups.values() for component in found.values()
               if component.master in masters)
    print(f"groups {len(groups)}, cells {cells}, area {area:.1f} um2, used {len(used)}")
    distance = largest_distance(layout, masters, groups)
    if distance is not None:
        print(f"largest distance from a cell to a group {distance:.2f} um")
    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
