"""Checks the hand-off views of the block against each other and prints FAIL lines for faults."""

import argparse
import bisect
import mmap
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import keepout  # noqa: E402
from layout_read import read_abstract  # noqa: E402

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SUPPLIES = ("VDD", "VSS")
EDGE_PREFIXES = {"west": ("desc_", "fill_"), "east": ("pf_", "hit_")}
EDGE_TOLERANCE = 0.001
FIGURE_PORT = "pf_valid"
FIGURE_LOAD = 5.0
FIGURE_SLEW = 0.0


def expected_edge(port):
    for edge, prefixes in EDGE_PREFIXES.items():
        if port.startswith(prefixes):
            return edge
    return "south"


# LEF

def pin_edge(shapes, size):
    width, height = size
    x1 = min(rect[0] for _, rect in shapes)
    y1 = min(rect[1] for _, rect in shapes)
    x2 = max(rect[2] for _, rect in shapes)
    y2 = max(rect[3] for _, rect in shapes)
    edges = []
    if x1 <= EDGE_TOLERANCE:
        edges.append("west")
    if x2 >= width - EDGE_TOLERANCE:
        edges.append("east")
    if y1 <= EDGE_TOLERANCE:
        edges.append("south")
    if y2 >= height - EDGE_TOLERANCE:
        edges.append("north")
    return edges


def check_lef(path, faults):
    size, pins, obstructions = read_abstract(path)
    if size is None:
        faults.append(f"{path} has no SIZE")
        return {}
    width, height = size
    supply_layers = set()
    for supply in SUPPLIES:
        layers = {layer for layer, _ in pins.get(supply, {"shapes": []})["shapes"]}
        supply_layers |= layers
        for layer in keepout.MESH:
            if layer not in layers:
                faults.append(f"{supply} has no pin on {layer}")
    for layer in keepout.MESH:
        if layer in obstructions:
            faults.append(f"obstruction on {layer}, which holds only the supply pins")
    keepout.check_lef(path, faults)
    ports = {}
    misplaced = []
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        ports[name] = pin["direction"]
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        edges = pin_edge(pin["shapes"], size)
        if edges != [expected_edge(name)]:
            where = " and ".join(edges) if edges else "no"
            misplaced.append(f"{name} lies on the {where} edge, expected {expected_edge(name)}")
    if misplaced:
        faults.append(f"{len(misplaced)} pins off their edge: " + "; ".join(misplaced[:5]))
    print(f"LEF: {width} x {height} um, {len(ports)} signal pins, supply pins on "
          f"{', '.join(sorted(supply_layers))}, obstructions on {', '.join(sorted(obstructions))}")
    return ports


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    header = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": None, "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ";"
        if following == ":":
            end = position + 2
            while tokens[end] not in (";", "}"):
                end += 1
            stack[-1]["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"].setdefault(name, args)
                position = end + 1
        else:
            position += 1
    library = root["groups"][0]
    return library, header.group(1) if header else ""


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(values):
    return [float(value) for item in values for value in item.replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, slew, load):
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = []
    for number in (1, 2):
        key = f"index_{number}"
        source = table["attrs"].get(key, template.get(key))
        if source is not None:
            axes.append(numbers(source))
    values = numbers(table["attrs"]["values"])
    points = [load if variable == "total_output_net_capacitance" else slew for variable in variables]
    if len(axes) == 1:
        return interpolate(axes[0], values, points[0])
    rows = [interpolate(axes[1], values[row * len(axes[1]):(row + 1) * len(axes[1])], points[1])
            for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, points[0])


def clock_to_output(pin, templates):
    """Late and early clock-to-output of an output pin; early times stand in the groups with an sdf_cond."""
    late = []
    early = []
    for timing in groups(pin, "timing"):
        if timing["attrs"].get("timing_type") not in ("rising_edge", "falling_edge"):
            continue
        delays = [table_value(table, templates, FIGURE_SLEW, FIGURE_LOAD)
                  for kind in ("cell_rise", "cell_fall") for table in groups(timing, kind)]
        if delays:
            (early if "sdf_cond" in timing["attrs"] else late).append(max(delays))
    return (max(late) if late else None, min(early) if early else None)


def check_liberty(corner, path, ports, no_arcs, unread, periods, faults):
    library, header = read_liberty(path)
    templates = {group["args"][0]: {**group["attrs"]} for group in groups(library, "lu_table_template")}
    cells = groups(library, "cell")
    if len(cells) != 1:
        faults.append(f"the {corner} Liberty has {len(cells)} cells, expected one")
        return {}
    pins = {}
    for bus_or_pin in cells[0]["groups"]:
        if bus_or_pin["type"] == "pin":
            pins[bus_or_pin["args"][0]] = bus_or_pin
        elif bus_or_pin["type"] == "bus":
            for pin in groups(bus_or_pin, "pin"):
                pins[pin["args"][0]] = pin
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    if missing:
        faults.append(f"{len(missing)} ports missing from the {corner} Liberty: {' '.join(missing[:8])}")
    if extra:
        faults.append(f"{len(extra)} pins of the {corner} Liberty are no ports: {' '.join(extra[:8])}")
    turned = [f"{name} ({ports[name]}, {pin['attrs'].get('direction')})" for name, pin in sorted(pins.items())
              if name in ports and pin["attrs"].get("direction") != ports[name]]
    if turned:
        faults.append(f"{len(turned)} pins of the {corner} Liberty differ in direction from the LEF: "
                      + " ".join(turned[:5]))
    figures = {}
    unclocked = []
    unchecked = []
    for name, pin in sorted(pins.items()):
        kinds = {timing["attrs"].get("timing_type") for timing in groups(pin, "timing")}
        if pin["attrs"].get("direction") == "output":
            try:
                late, early = clock_to_output(pin, templates)
            except (IndexError, KeyError, ValueError, ZeroDivisionError):
                faults.append(f"{name} has a delay table that does not fit its template in the {corner} Liberty")
                continue
            if late is None:
                unclocked.append(name)
            else:
                figures[name] = (late, early)
        elif not kinds & {"setup_rising", "setup_falling", "min_clock_tree_path"}:
            if name not in no_arcs and name not in unread:
                unchecked.append(name)
    for name in unclocked:
        faults.append(f"{name} has no clock-to-output arc in the {corner} Liberty")
    if unchecked:
        faults.append(f"{len(unchecked)} read inputs have no setup check in the {corner} Liberty: "
                      + " ".join(unchecked[:8]))
    for clock, period in periods.items():
        found = re.search(rf"\b{re.escape(clock)} ([0-9.]+) ps", header)
        if not found or abs(float(found.group(1)) - period) > 0.05:
            given = found.group(1) if found else "none"
            faults.append(f"{clock} period of {given} ps in the {corner} Liberty, expected {period}")
    derates = "derate" in header.lower()
    if not derates:
        faults.append(f"the {corner} Liberty does not state its derates in its header")
    if FIGURE_PORT in figures:
        late, early = figures[FIGURE_PORT]
        early_text = f"{early:.1f}" if early is not None else "none"
        print(f"Liberty {corner}: {len(pins)} pins, {len(figures)} outputs with clock-to-output; "
              f"{FIGURE_PORT} late {late:.1f} ps, early {early_text} ps "
              f"(clock slew {FIGURE_SLEW:g} ps, load {FIGURE_LOAD:g} fF)")
    return figures


# netlist

def read_netlist(path, design):
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None, set()
    body = module.group(1)
    ports = {}
    for direction, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                            body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if bus:
                high, low = (int(value) for value in re.findall(r"\d+", bus))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    connected = {name.strip() for name in re.findall(r"\.\w+\(\s*([^()]+?)\s*\)", body)}
    unread = {name for name, direction in ports.items() if direction == "input" and name not in connected}
    return ports, unread


# other files

def check_spef(corner, path, design, faults):
    with open(path, "rb") as spef:
        head = spef.read(4096).decode(errors="replace")
        spef.seek(max(os.path.getsize(path) - 65536, 0))
        tail = spef.read().decode(errors="replace")
    found = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    if not found or found.group(1) != design:
        faults.append(f"the {corner} SPEF describes {found.group(1) if found else 'no design'}, not {design}")
    elif "*D_NET" not in tail or not tail.rstrip().endswith("*END"):
        faults.append(f"the {corner} SPEF ends before its last net")


def check_gds(path, design, faults):
    name = design.encode()
    if len(name) % 2:
        name += b"\0"
    record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    with open(path, "rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            faults.append(f"{path} is no GDS file")
        elif data.find(record) < 0:
            faults.append(f"the GDS has no cell {design}")


def check_sdc(mode, path, periods, faults):
    with open(path) as sdc:
        text = sdc.read()
    clocks = dict(re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M))
    if mode == "func":
        for clock, period in periods.items():
            if clock not in clocks or abs(float(clocks[clock]) - period) > 0.05:
                faults.append(f"func constraints give {clock} a period of {clocks.get(clock, 'none')} ps, expected {period}")
    if "-reference_pin" not in text:
        faults.append(f"{mode} constraints have no port budget referred to the clock tree")


def check_readback(path, faults):
    with open(path, errors="replace") as log:
        lines = log.read().splitlines()
    begin = next((index for index, line in enumerate(lines) if re.match(r"readback \w+ begin", line)), None)
    if begin is None:
        faults.append(f"{path} has no read-back of constraints")
        return None
    mode = lines[begin].split()[1]
    end = next((index for index in range(begin, len(lines)) if lines[index].startswith(f"readback {mode} end")), None)
    if end is None:
        faults.append(f"{mode} constraints do not read back: the session ended during read_sdc")
        return mode
    complaints = [line for line in lines[begin + 1:end] if re.search(r"WARNING|ERROR|error", line)]
    if complaints:
        faults.append(f"{mode} constraints do not read back cleanly, {len(complaints)} complaints: {complaints[0]}")
    else:
        print(f"SDC {mode}: read back on the final database without warnings; {lines[end].split(': ', 1)[-1]}")
    return mode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--no-arcs", default="", help="comma-separated inputs that may have no arc")
    parser.add_argument("--period", action="append", default=[], help="CLOCK=PS of the functional constraints")
    parser.add_argument("--lef", help="in place of the folder's LEF")
    parser.add_argument("--netlist", help="in place of the folder's netlist")
    parser.add_argument("--gds", help="in place of the folder's GDS")
    parser.add_argument("--liberty", action="append", default=[], help="in place of the folder's view of its corner")
    parser.add_argument("--spef", action="append", default=[], help="in place of the folder's SPEF of its corner")
    parser.add_argument("--sdc", action="append", default=[], help="in place of the folder's constraints of its mode")
    parser.add_argument("--readback", action="append", default=[], help="in place of the folder's read-back log of its mode")
    args = parser.parse_args()

    design = args.design
    folder = args.views
    periods = {clock: float(value) for clock, value in (item.split("=") for item in args.period)}
    no_arcs = set(filter(None, args.no_arcs.split(",")))

    def replaced(given, pattern):
        found = {}
        for path in given:
            with open(path, errors="replace") as view:
                match = re.search(pattern, view.read(1 << 16))
            if match:
                found[match.group(1)] = path
        return found

    libraries = {corner: os.path.join(folder, f"{design}_{corner}.lib") for corner in CORNERS}
    libraries.update(replaced(args.liberty, rf"library\s*\(\s*\"?{re.escape(design)}_(\w+)"))
    spefs = {corner: os.path.join(folder, f"{design}_{corner}.spef") for corner in CORNERS}
    spefs.update({os.path.basename(path).rsplit("_", 1)[-1].split(".")[0]: path for path in args.spef})
    sdcs = {mode: os.path.join(folder, f"{design}_{mode}.sdc") for mode in MODES}
    sdcs.update({os.path.basename(path).rsplit("_", 1)[-1].split(".")[0]: path for path in args.sdc})
    readbacks = {mode: os.path.join(folder, f"readback_{mode}.log") for mode in MODES}
    readbacks.update(replaced(args.readback, r"readback (\w+) begin"))
    lef = args.lef or os.path.join(folder, f"{design}.lef")
    netlist = args.netlist or os.path.join(folder, f"{design}.v")
    gds = args.gds or os.path.join(folder, f"{design}.gds")

    faults = []
    needed = [lef, netlist, gds, *libraries.values(), *spefs.values(), *sdcs.values(), *readbacks.values()]
    absent = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in absent:
        faults.append(f"{path} is missing or empty")

    if lef not in absent:
        ports = check_lef(lef, faults)
    else:
        ports = {}
    unread = set()
    if netlist not in absent:
        netlist_ports, unread = read_netlist(netlist, design)
        if netlist_ports is None:
            faults.append(f"the netlist has no module {design}")
        elif ports and netlist_ports != ports:
            differing = sorted(set(netlist_ports.items()) ^ set(ports.items()))
            faults.append(f"ports differ between the LEF and the netlist: "
                          + " ".join(f"{name} {direction}" for name, direction in differing[:6]))
        else:
            print(f"netlist: {len(netlist_ports)} ports as in the LEF, {len(unread)} inputs unread")
    figures = {}
    for corner, path in libraries.items():
        if path not in absent and ports:
            figures[corner] = check_liberty(corner, path, ports, no_arcs, unread, periods, faults)
    if "slow" in figures and "fast" in figures:
        slower = [(name, figures["fast"][name][0], late) for name, (late, _) in sorted(figures["slow"].items())
                  if name in figures["fast"] and figures["fast"][name][0] >= late]
        for name, fast, slow in slower[:5]:
            faults.append(f"fast clock-to-output of {name} ({fast:.1f} ps) is not below the slow one ({slow:.1f} ps)")
        if len(slower) > 5:
            faults.append(f"{len(slower) - 5} more outputs are not faster at the fast corner")
    for corner, path in spefs.items():
        if path not in absent:
            check_spef(corner, path, design, faults)
    if gds not in absent:
        check_gds(gds, design, faults)
    for mode, path in sdcs.items():
        if path not in absent:
            check_sdc(mode, path, periods, faults)
    for path in readbacks.values():
        if path not in absent:
            check_readback(path, faults)

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    print(f"PASS: views of {design} in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
