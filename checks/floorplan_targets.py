#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

from keepout import open_area
from layout_read import overlaps, read_def, read_lef

START_UTILIZATION = (62.0, 64.0)
SCAN_CHAINS = 16
SIDES = [("left", ("desc_", "fill_")), ("right", ("pf_", "hit_"))]
FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")


def side_of(point, die):
    x, y = point
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def wanted_side(name):
    for side, prefixes in SIDES:
        if name.startswith(prefixes):
            return side
    return "bottom"


def start_utilization(layout, masters):
    """Cells and macros over the core as synthesized: scan flops count at their plain twin's size."""
    area = 0.0
    for component in layout.components.values():
        name = component.master
        if name.startswith("TAPCELL"):
            continue
        match = re.match(r"SDFHx(\d)_ASAP7_75t_(L|SL)$", name)
        if match:
            name = f"DFFHQNx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        area += masters[name].area
    core = layout.core()
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def clock_domain(net, layout, masters, drivers, pin_nets, seen=None):
    """The functional clock port behind a clock net, through buffers, clock gates and the clock mux."""
    seen = seen or set()
    if net in ("core_clk", "mgmt_clk"):
        return net
    if net in seen or net not in drivers:
        return "unknown"
    seen.add(net)
    inst, _ = drivers[net]
    master = layout.components[inst].master
    if master.startswith("ICG"):
        follow = ["CLK"]
    elif re.match(r"(BUF|INV|CKINV|HB)", master):
        follow = ["A"]
    else:
        follow = [pin for pin, direction in masters[master].pins.items() if direction == "INPUT"]
    for pin in follow:
        if (inst, pin) in pin_nets:
            domain = clock_domain(pin_nets[(inst, pin)], layout, masters, drivers, pin_nets, seen)
            if domain != "unknown":
                return domain
    return "unknown"


def scan_loads(net, layout, pin_nets, chain):
    """Scan inputs and the chain's scan output fed by a net, also behind buffers and inverter pairs that repair put in."""
    loads = []
    for inst, pin in layout.nets[net]:
        if inst == "PIN" and pin == f"scan_out[{chain}]":
            return [], net
        if pin == "SI":
            loads.append(inst)
        elif inst != "PIN" and pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", layout.components[inst].master):
            behind = pin_nets.get((inst, "Y"))
            if behind and behind != net:
                more, end = scan_loads(behind, layout, pin_nets, chain)
                if end:
                    return [], end
                loads += more
    return loads, None


def check_chains(layout, masters, failures):
    drivers = {}
    pin_nets = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_nets[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = masters.get(layout.components[inst].master)
            if master and master.pins.get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    port_net = {pin: net for net, connections in layout.nets.items() for inst, pin in connections if inst == "PIN"}
    found = 0
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        domains = set()
        length = 0
        visited = set()
        while net and net not in visited:
            visited.add(net)
            following, net_end = scan_loads(net, layout, pin_nets, chain)
            if net_end:
                net = net_end
                break
            if len(following) != 1:
                net = None
                break
            inst = following[0]
            length += 1
            domains.add(clock_domain(pin_nets.get((inst, "CLK")), layout, masters, drivers, pin_nets))
            net = pin_nets.get((inst, "QN"))
        if not net or ("PIN", f"scan_out[{chain}]") not in layout.nets.get(net, []):
            failures.append(f"scan chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
            continue
        if len(domains) != 1 or "unknown" in domains:
            failures.append(f"scan chain {chain} has clock domains {sorted(domains)}")
        found += 1
        print(f"chain {chain:2d}: {length:5d} flops, {', '.join(sorted(domains))}")
    if found != SCAN_CHAINS:
        failures.append(f"{found} scan chains stitched, {SCAN_CHAINS} expected")


def check_settings(failures):
    text = ""
    for name in ("place.tcl", "floorplan.tcl", "grid.tcl"):
        path = os.path.join(FLOW_DIR, name)
        if not os.path.exists(path):
            failures.append(f"{path} is missing")
            continue
        text += open(path).read()
    if "set_routing_layers -signal M2-M7" not in text:
        failures.append("the flow does not keep signals on M1 to M7")
    if "-pins M9" not in text:
        failures.append("the grid's supply pins are not on M9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains", action="store_true", help="also trace the scan chains")
    arguments = parser.parse_args()
    masters = read_lef()
    layout = read_def(arguments.def_file, masters)
    failures = []
    die = layout.die

    # the monitor's corner and its clearance
    keepout = open_area(die[2], die[3])
    for component in layout.components.values():
        if component.x is not None and overlaps(layout.box(component, masters), keepout):
            failures.append(f"{component.name} lies in the keep-out")
    if not any(not soft and box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]
               for box, soft in layout.blockages):
        failures.append("no hard placement blockage covers the keep-out")

    for name, (layer, point) in layout.pins.items():
        if point is None or name in ("VDD", "VSS"):
            continue
        if point[0] >= keepout[0] and point[1] >= keepout[1]:
            failures.append(f"pin {name} lies in the keep-out")
        side = side_of(point, die)
        if side != wanted_side(name):
            failures.append(f"pin {name} is on the {side} side, not {wanted_side(name)}")

    macros = [c for c in layout.components.values() if masters[c.master].block]
    for macro in macros:
        if macro.orient not in ("N", "FN"):
            failures.append(f"macro {macro.name} is turned ({macro.orient})")
            continue
        box = layout.box(macro, masters)
        partner = None
        for other in macros:
            other_box = layout.box(other, masters)
            if other is macro or not overlaps((-1e9, box[1], 1e9, box[3]), other_box):
                continue
            if macro.orient == "N" and other.orient == "FN" and 0 < box[0] - other_box[2] < 20:
                partner = other
            if macro.orient == "FN" and other.orient == "N" and 0 < other_box[0] - box[2] < 20:
                partner = other
        if partner is None:
            failures.append(f"macro {macro.name} has no partner whose pins face its own across a channel")

    if arguments.floorplan_def:
        start = start_utilization(read_def(arguments.floorplan_def, masters), masters)
        print(f"starting utilization {start:.1f}%")
        if not START_UTILIZATION[0] <= start <= START_UTILIZATION[1]:
            failures.append(f"starting utilization {start:.1f}% is outside {START_UTILIZATION}")

    if arguments.chains:
        check_chains(layout, masters, failures)
    check_settings(failures)
    supply_layers = {shape[0] for shape in layout.special}
    if not {"M8", "M9"} <= supply_layers:
        failures.append(f"the supply mesh lacks M8 or M9 (found {sorted(supply_layers)})")
    signal_layers = set().union(*layout.net_layers.values()) if layout.net_layers else set()
    if signal_layers - {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}:
        failures.append(f"signals are routed on {sorted(signal_layers)}")

    for failure in failures[:50]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)
    print(f"PASS: {len(macros)} macros, {len(layout.pins)} pins, keep-out clear")


if __name__ == "__main__":
    main()
