#!/usr/bin/env python3
"""Holds the routed layout to what CI asks of the flow: every net routed, no router marker, legal
macros and placement, a buffer at every port, both supplies connected, every endpoint constrained,
no constraint that names nothing, and no negative slack that tb/pending does not list."""
import argparse
import re
import sys

from keepout import open_area
from layout_read import read_def, read_lef

SUPPLIES = ("VDD", "VSS")
# bank rows must start on an M4 track, so that the memories' pins sit on tracks
M4_PITCH = 0.048
BUFFERS = ("BUF", "HB")


def overlaps(a, b, tolerance=1e-6):
    """Boxes that share more than an edge; abutting banks are legal."""
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


def pending_rows(path):
    rows = []
    try:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                rows.append(line.split()[0])
    except FileNotFoundError:
        pass
    return rows


def listed(rows, kind):
    """A pending row for slack of this kind (setup or hold), in any mode and corner."""
    for key in rows:
        parts = key.split(":")
        if len(parts) >= 2 and parts[1] == "slack" and (len(parts) == 2 or parts[2].startswith((kind, "*"))):
            return key
    return None


def macro_faults(layout, masters):
    faults = []
    die = layout.die
    keepout = open_area(die[2], die[3])
    macros = [component for component in layout.components.values() if masters[component.master].block]
    for macro in macros:
        if macro.x is None or macro.status != "FIXED":
            faults.append(f"{macro.name} is not fixed in place")
            continue
        box = layout.box(macro, masters)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{macro.name} reaches outside the die")
        if overlaps(box, keepout):
            faults.append(f"{macro.name} lies in the keep-out")
        if abs(macro.y / M4_PITCH - round(macro.y / M4_PITCH)) > 1e-6:
            faults.append(f"{macro.name} stands off the M4 tracks at y {macro.y:.3f}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if first.x is not None and second.x is not None and \
                    overlaps(layout.box(first, masters), layout.box(second, masters)):
                faults.append(f"{first.name} overlaps {second.name}")
    return len(macros), faults


def unbuffered_ports(layout, clock_ports):
    """Ports whose net meets a cell other than a buffer. Clock inputs go straight to the clock muxes."""
    found = []
    for name, connections in layout.nets.items():
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if name in SUPPLIES or not ports or set(ports) & clock_ports:
            continue
        cells = [inst for inst, pin in connections if inst != "PIN"]
        if any(cell not in layout.components or not layout.components[cell].master.startswith(BUFFERS)
               for cell in cells):
            found.append(ports[0])
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--clock-ports", default="", help="comma-separated clock inputs, which need no buffer")
    arguments = parser.parse_args()
    failures = []

    masters = read_lef()
    layout = read_def(arguments.def_file, masters)
    unrouted = [name for name, connections in layout.nets.items()
                if name not in SUPPLIES and len(connections) > 1 and name not in layout.net_layers]
    print(f"nets {len(layout.nets)}, unrouted {len(unrouted)}")
    if unrouted:
        failures.append(f"{len(unrouted)} nets are not routed, such as {', '.join(unrouted[:3])}")
    count, faults = macro_faults(layout, masters)
    print(f"macros {count}, illegal {len(faults)}")
    if faults:
        failures.append(f"{len(faults)} macro faults: {'; '.join(faults[:3])}")

    ports = unbuffered_ports(layout, set(filter(None, arguments.clock_ports.split(","))))
    print(f"ports without a buffer {len(ports)}")
    if ports:
        failures.append(f"{len(ports)} ports meet logic with no buffer, such as {', '.join(ports[:3])}")

    try:
        markers = len(re.findall(r"^\s*violation type", open(arguments.drc).read(), re.M))
    except FileNotFoundError:
        markers = None
    print(f"router markers {markers}")
    if markers is None:
        failures.append(f"{arguments.drc} is missing")
    elif markers:
        failures.append(f"the router left {markers} markers")

    results = {}
    try:
        for line in open(arguments.results):
            words = line.split()
            if words:
                results[" ".join(words[:-1])] = float(words[-1])
    except FileNotFoundError:
        failures.append(f"{arguments.results} is missing")
    for key, message in (("unconstrained_endpoints", "endpoints are unconstrained"),
                         ("unmatched_constraints", "constraints match nothing")):
        if key not in results:
            failures.append(f"the timing results have no count of {key.replace('_', ' ')}")
        elif results[key]:
            failures.append(f"{results[key]:.0f} {message}")
    if results.get("placement_legal") != 1:
        failures.append("the placement is not legal, or was not checked")
    for supply in SUPPLIES:
        if results.get(f"supply_connected {supply}") != 1:
            failures.append(f"the {supply} grid leaves shapes or pins unconnected, or was not checked")
    if "endpoints_under_margin" in results:
        print(f"endpoints under the faster revision's margin {results['endpoints_under_margin']:.0f} "
              f"of {results.get('instances', 0):.0f} instances")
    rows = pending_rows(arguments.pending)
    slacks = [key for key in results if key.startswith(("setup", "hold"))]
    if not slacks:
        failures.append("the timing results have no slack")
    for key in slacks:
        value = results[key]
        print(f"{key} slack {value:.1f} ps")
        if value < 0 and not listed(rows, key.split()[0]):
            failures.append(f"{key} slack is {value:.1f} ps and tb/pending lists no {key.split()[0]} slack")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
