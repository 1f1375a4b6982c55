"""Plan of the metal-only fix that adds CTRL.degree_hold from spare cells.

Reads a revision's final netlist and DEF, finds the nets that the new logic needs by their
function (eco/net_match.py), picks the spare groups next to the registers that the fix
reaches, checks the patched logic by simulation, and writes the connections as a Tcl list
for eco/metal_fix.tcl.
"""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import net_match  # noqa: E402

HELD_INPUTS = {"scan_en": 0, "test_mode": 0}
# each function must take both values in at least this many states before nets are matched to it
EXERCISED = 8
LEANING = {
    "u_regs.u_mgmt.hold_addr": "low",
    "u_regs.u_core": "high",
    "u_init.done": "high",
    "u_core_reset_sync": "high",
}


def read_places(def_path):
    """Instance name to (master, x um, y um), and the DEF's units."""
    places = {}
    units = 1000
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.search(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def spare_groups(places):
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_g(\d+)_(\w+)$", name)
        if match:
            groups.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, x, y)
    return groups


def centre(group):
    xs = [cell[2] for cell in group.values()]
    ys = [cell[3] for cell in group.values()]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def cells_of(group, function, count=1):
    """The first spares of a function in a group, e.g. 'inv' gives spare_gNNN_inv0."""
    names = sorted(key for key in group if re.fullmatch(function + r"_?\d*", key))
    if len(names) < count:
        raise SystemExit(f"the group has {len(names)} spare {function}, {count} needed: {sorted(group)}")
    return [group[name][0] for name in names[:count]]


def cell_of(group, function):
    return cells_of(group, function)[0]


def nearest_group(groups, point, exclude=()):
    choices = [(distance(centre(cells), point), number) for number, cells in groups.items() if number not in exclude]
    if not choices:
        raise SystemExit("no spare group is left")
    return min(choices)[1]


def nearest_net(netlist, places, nets, point, what):
    """Of the nets with the right function, the one whose driver is nearest to point."""
    ranked = []
    for net in nets:
        driver = netlist.driver[net][0]
        if driver not in places or driver.startswith("spare_"):
            continue
        ranked.append((distance(places[driver][1:], point), net))
    if not ranked:
        raise SystemExit(f"no net carries {what}")
    return min(ranked)[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--even", action="store_true", help="states without leaning, for the check's bad case")
    arguments = parser.parse_args()

    functions, sequential = net_match.read_functions(net_match.library_files(arguments.platform))
    netlist = net_match.Netlist(arguments.netlist, functions, sequential)
    places = read_places(arguments.def_path)
    groups = spare_groups(places)
    if not groups:
        raise SystemExit("the layout holds no spare cells")

    registers = netlist.registers()
    states = net_match.register_states(registers, 1, None if arguments.even else LEANING)
    values = netlist.simulate(states, HELD_INPUTS, 2)
    mask = net_match.MASK

    def state(prefix):
        return states[net_match.register_named(netlist, prefix)]

    def register(prefix):
        return net_match.register_named(netlist, prefix)

    # the register port's terms, from the registers that make them
    address_zero = mask
    for bit in range(2, 12):
        address_zero &= ~state(f"u_regs.u_mgmt.hold_addr[{bit}]") & mask
    running = state("u_core_reset_sync.stage2")
    access = (state("u_regs.u_core.u_request_sync.q") & ~state("u_regs.u_core.acknowledge")
              & state("u_init.done") & running & mask)
    ctrl_write = access & state("u_regs.u_mgmt.hold_we") & address_zero
    data_bit = state("u_regs.u_mgmt.hold_wdata[3]")

    # spare groups: one beside the CTRL and read data registers, and the nearest to each of the
    # degree table's adjustment registers
    ctrl_register = register("u_regs.stride_en")
    read_register = register("u_regs.u_core.read_data[3]")
    adjust_registers = [register(f"u_stride.u_degree_table.adjust_valid[{bit}]") for bit in range(2)]
    port_point = tuple((a + b) / 2 for a, b in zip(places[ctrl_register][1:], places[read_register][1:]))
    port_group = nearest_group(groups, port_point)
    adjust_groups = [nearest_group(groups, places[name][1:], exclude=(port_group,)) for name in adjust_registers]
    port_centre = centre(groups[port_group])

    def net_for(target, inverted, what, point):
        ones = bin(target).count("1")
        if min(ones, net_match.WIDTH - ones) < EXERCISED:
            raise SystemExit(f"{what} is 1 in {ones} of {net_match.WIDTH} states, too few or too many to match nets by")
        equal, complement = net_match.matching_nets(netlist, values, target)
        return nearest_net(netlist, places, complement if inverted else equal, point, what)

    nets = {
        "ctrl_write": net_for(ctrl_write, False, "the CTRL write enable", port_centre),
        "ctrl_write_n": net_for(ctrl_write, True, "the CTRL write enable, inverted", port_centre),
        "data_bit": net_for(data_bit, False, "write data bit 3", port_centre),
        "running": net_for(running, False, "the core reset, inverted", port_centre),
        "access_n": net_for(access, True, "the register access, inverted", port_centre),
        "address_zero": net_for(address_zero, False, "the CTRL address decode", port_centre),
    }
    read_pins = netlist.instances[read_register][1]
    adjust_pins = [netlist.instances[name][1] for name in adjust_registers]
    old_read = read_pins["D"]
    old_adjust = [pins["D"] for pins in adjust_pins]

    # the clock of the CTRL register, an ungated leaf of the core clock
    clock = netlist.instances[ctrl_register][1]["CLK"]

    port = groups[port_group]
    flop = cell_of(port, "sdfh")
    hold_inverter, decode_inverter = cells_of(port, "inv", 2)
    select_nor = cell_of(port, "nor2")
    read_gate = cell_of(port, "ao21")
    mux = cell_of(port, "ao22")
    reset_gate = cell_of(port, "oa21")
    if adjust_groups[0] == adjust_groups[1]:
        adjust_gates = [cell_of(groups[adjust_groups[0]], "ao21"), cell_of(groups[adjust_groups[0]], "oa21")]
    else:
        adjust_gates = [cell_of(groups[adjust_groups[0]], "ao21"), cell_of(groups[adjust_groups[1]], "oa21")]

    new = {name: f"degree_hold_{name}" for name in ("q_n", "q", "next", "mux", "zero_n", "read_select", "read_d", "adjust_0", "adjust_1")}
    # instance, pin, net: the spares' pins leave their tie net, and four register inputs move
    connections = [
        (flop, "CLK", clock), (flop, "D", new["next"]), (flop, "QN", new["q_n"]),
        (hold_inverter, "A", new["q_n"]), (hold_inverter, "Y", new["q"]),
        (mux, "A1", nets["ctrl_write"]), (mux, "A2", nets["data_bit"]),
        (mux, "B1", nets["ctrl_write_n"]), (mux, "B2", new["q"]), (mux, "Y", new["mux"]),
        (reset_gate, "A1", new["mux"]), (reset_gate, "B", nets["running"]), (reset_gate, "Y", new["next"]),
        (decode_inverter, "A", nets["address_zero"]), (decode_inverter, "Y", new["zero_n"]),
        (select_nor, "A", nets["access_n"]), (select_nor, "B", new["zero_n"]), (select_nor, "Y", new["read_select"]),
        (read_gate, "A1", new["read_select"]), (read_gate, "A2", new["q"]), (read_gate, "B", old_read),
        (read_gate, "Y", new["read_d"]), (read_register, "D", new["read_d"]),
        (adjust_gates[0], "A1", old_adjust[0]),
        (adjust_gates[0], "A2" if "ao21" in adjust_gates[0] else "B", new["q_n"]),
        (adjust_gates[0], "Y", new["adjust_0"]), (adjust_registers[0], "D", new["adjust_0"]),
        (adjust_gates[1], "A1", old_adjust[1]),
        (adjust_gates[1], "B" if "oa21" in adjust_gates[1] else "A2", new["q_n"]),
        (adjust_gates[1], "Y", new["adjust_1"]), (adjust_registers[1], "D", new["adjust_1"]),
    ]

    # the patched logic simulated from the same states, with the new register at random
    hold = net_match.random.Random(3).getrandbits(net_match.WIDTH)
    q = hold
    mux_value = (values[nets["ctrl_write"]] & values[nets["data_bit"]]) | (values[nets["ctrl_write_n"]] & q)
    next_value = mux_value & values[nets["running"]]
    read_select = ~(values[nets["access_n"]] | (~values[nets["address_zero"]] & mask)) & mask
    read_value = (read_select & q) | values[old_read]
    adjust_values = [values[old_adjust[bit]] & ~hold & mask for bit in range(2)]
    expected_next = running & ((ctrl_write & data_bit) | (~ctrl_write & mask & hold))
    checks = [
        ("next state of degree_hold", next_value, expected_next),
        ("read data bit 3 at a CTRL read", read_value, values[old_read] | (access & address_zero & hold)),
        ("adjustment up", adjust_values[0], values[old_adjust[0]] & ~hold & mask),
        ("adjustment down", adjust_values[1], values[old_adjust[1]] & ~hold & mask),
    ]
    failed = [what for what, got, expected in checks if got != expected]

    with open(arguments.report, "w") as report:
        print(f"port group {port_group} at {port_centre[0]:.2f} {port_centre[1]:.2f}", file=report)
        for register_name, group in zip(adjust_registers, adjust_groups):
            gx, gy = centre(groups[group])
            print(f"adjust group {group} at {gx:.2f} {gy:.2f} for {register_name}", file=report)
        for role, net in nets.items():
            print(f"net {role} {net}", file=report)
        print(f"net clock {clock}", file=report)
        used = sorted({instance for instance, _, _ in connections if instance.startswith("spare_")})
        for instance in used:
            master, x, y = places[instance]
            print(f"used {instance} {master} {x:.3f} {y:.3f}", file=report)
        for what in failed:
            print(f"FAIL: {what} differs from the patched function in simulation", file=report)
        if not failed:
            print(f"simulated: {len(checks)} functions equal to the patch over {net_match.WIDTH} states", file=report)
    print(Path(arguments.report).read_text(), end="")
    if failed:
        sys.exit(1)

    with open(arguments.plan, "w") as plan:
        plan.write("set fix_connections {\n")
        for instance, pin, net in connections:
            plan.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        plan.write("}\n")


if __name__ == "__main__":
    main()
