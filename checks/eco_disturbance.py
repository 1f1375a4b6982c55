#!/usr/bin/env python3
"""Holds a timing ECO's layout to what it may disturb in the frozen database."""
import argparse
import sys

from layout_read import read_lef, unescape

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
CLOCK_PREFIXES = ("clkbuf_", "clkload")
SUPPLIES = ("VDD", "VSS")
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "RECT", "POLYGON", "VIA")


class Unreadable(Exception):
    pass


class Database:
    def __init__(self):
        self.units = None
        self.components = {}
        self.pins = {}
        self.grid = {supply: None for supply in SUPPLIES}
        self.clock_nets = []
        self.sections = set()
        self.ended = False


def geometry(tokens, scale):
    """Tokens with the coordinates in parentheses turned into microns and every * resolved."""
    result = []
    previous = []
    point = None
    for token in tokens:
        if token == "(":
            point = []
        elif token == ")" and point is not None:
            previous = point + previous[len(point):]
            result.append(tuple(previous))
            point = None
        elif point is not None:
            position = len(point)
            if token == "*":
                point.append(previous[position] if position < len(previous) else None)
            else:
                point.append(round(int(token) * scale, 6))
        else:
            result.append(token)
    return tuple(result)


def shape(tokens, scale):
    if len(tokens) > 1 and tokens[1].isdigit():
        tokens = [tokens[0], str(round(int(tokens[1]) * scale, 6))] + tokens[2:]
    return geometry(tokens, scale)


def wiring_shapes(tokens, scale):
    """Splits the wiring of a special net into its shapes, one per segment or via."""
    shapes = set()
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        starts = token == "NEW" or (index > 0 and tokens[index - 1] == "+" and token in WIRING)
        if starts:
            if current:
                shapes.add(shape(current, scale))
            current = [] if token in ("NEW", "ROUTED", "FIXED", "COVER") else [token]
            if token == "SHIELD":
                index += 1
                current.append(tokens[index])
        elif token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in WIRING \
                and tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
            if current:
                shapes.add(shape(current, scale))
            current = None
        elif current is not None and token != ";":
            current.append(token)
        index += 1
    if current:
        shapes.add(shape(current, scale))
    return shapes


def take_component(database, tokens, scale):
    name, master = unescape(tokens[1]), tokens[2]
    place = None
    for index in range(1, len(tokens) - 5):
        token = tokens[index]
        if token in PLACEMENTS and tokens[index - 1] == "+":
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            place = (token, round(x * scale, 6), round(y * scale, 6), tokens[index + 5])
    database.components[name] = (master, place)


def take_pin(database, tokens, scale):
    start = len(tokens)
    for index, token in enumerate(tokens):
        if tokens[index - 1] == "+" and token in ("PORT", "LAYER", "POLYGON", "VIA") + PLACEMENTS:
            start = index - 1
            break
    database.pins[unescape(tokens[1])] = geometry(tokens[start:], scale)


def take_special(database, tokens, scale):
    name = unescape(tokens[1])
    if name in SUPPLIES:
        database.grid[name] = wiring_shapes(tokens, scale)


def take_net(database, tokens):
    header = []
    for index, token in enumerate(tokens):
        if token == "+":
            if tokens[index + 1:index + 3] == ["USE", "CLOCK"]:
                connections = [(unescape(header[at + 1]), header[at + 2])
                               for at in range(len(header) - 2) if header[at] == "("]
                database.clock_nets.append((unescape(tokens[1]), connections))
            header = None
        elif header is not None:
            header.append(token)


def read_database(path):
    database = Database()
    scale = None
    section = None
    statement = []
    routing = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path} can not be read ({error.strerror})")
    with handle:
        for line in handle:
            if section == "NETS" and routing and "+" not in line and ";" not in line:
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    database.units = int(words[3])
                    scale = 1.0 / database.units
                elif words[0] in SECTIONS:
                    if scale is None:
                        raise Unreadable(f"{path} gives no units before {words[0]}")
                    section = words[0]
                    database.sections.add(section)
                elif words[:2] == ["END", "DESIGN"]:
                    database.ended = True
                continue
            if words[:2] == ["END", section]:
                section = None
                statement = []
                routing = False
                continue

            # route lines of regular nets carry nothing this check needs
            if section == "NETS":
                if words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and words[1] in ROUTING):
                    routing = True
                elif words[0] in ("-", "+"):
                    routing = False
                if routing:
                    if words[-1] == ";":
                        take_net(database, statement[:-1] if statement[-1:] == [";"] else statement)
                        statement = []
                        routing = False
                    continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            statement.pop()
            if statement and statement[0] == "-" and len(statement) > 2:
                if section == "COMPONENTS":
                    take_component(database, statement, scale)
                elif section == "PINS":
                    take_pin(database, statement, scale)
                elif section == "SPECIALNETS":
                    take_special(database, statement, scale)
                else:
                    take_net(database, statement)
            statement = []
    if not database.ended:
        raise Unreadable(f"{path} ends before END DESIGN")
    if "COMPONENTS" not in database.sections:
        raise Unreadable(f"{path} has no COMPONENTS section")
    return database


def physical(master):
    return master.startswith(PHYSICAL)


# A clock tree cell is any cell that drives a net marked USE CLOCK, which takes in the clock muxes,
# the clock gates and the memory clock taps as well as the builder's buffers. Names with the
# builder's prefixes are added, because a dummy load drives nothing and would be missed otherwise.
def clock_cells(database, masters):
    cells = {name for name in database.components if name.startswith(CLOCK_PREFIXES)}
    for _, connections in database.clock_nets:
        for instance, pin in connections:
            if instance == "PIN" or instance not in database.components:
                continue
            if masters[database.components[instance][0]].pins.get(pin) in ("OUTPUT", "INOUT"):
                cells.add(instance)
    return cells


def describe(place):
    if place is None:
        return "unplaced"
    return f"{place[0]} ({place[1]:.3f} {place[2]:.3f}) {place[3]}"


def change(frozen, eco):
    if frozen[0] != eco[0]:
        return f"master {frozen[0]} -> {eco[0]}"
    return f"{describe(frozen[1])} -> {describe(eco[1])}"


def examples(items):
    return "; ".join(items[:3]) + f" ({len(items)} in all)"


def pin_place(ports):
    for index, token in enumerate(ports[:-1]):
        if token in PLACEMENTS:
            return ports[index + 1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--budget-pct", type=float, default=4.0)
    parser.add_argument("--max-move-um", type=float, default=5.0)
    arguments = parser.parse_args()

    masters = read_lef()
    databases = []
    for path in (arguments.frozen, arguments.eco):
        try:
            databases.append(read_database(path))
        except Unreadable as error:
            print(f"FAIL: {error}")
            sys.exit(2)
        except (ValueError, IndexError) as error:
            print(f"FAIL: {path} can not be read ({error})")
            sys.exit(2)
    frozen, eco = databases
    unknown = sorted({master for database in (frozen, eco)
                      for master, _ in database.components.values() if master not in masters})
    if unknown:
        print(f"FAIL: masters missing from the kit's LEF: {', '.join(unknown[:5])}")
        sys.exit(2)
    failures = []

    # instances changed or added
    counted = {name for name, (master, _) in frozen.components.items() if not physical(master)}
    counted_eco = {name for name, (master, _) in eco.components.items() if not physical(master)}
    added = counted_eco - counted
    # A removed instance counts as touched, like a resized one, because the frozen netlist changed there.
    removed = counted - counted_eco
    resized = {name for name in counted & counted_eco if frozen.components[name][0] != eco.components[name][0]}
    touched = len(added) + len(removed) + len(resized)
    share = 100.0 * touched / len(counted) if counted else 0.0
    print(f"instances_frozen {len(counted)}")
    print(f"instances_touched {touched}")
    print(f"touched_pct {share:.3f}")
    if not counted:
        failures.append(f"{arguments.frozen} holds no instance to measure the budget against")
    if share > arguments.budget_pct:
        failures.append(f"{touched} instances touched ({len(added)} added, {len(resized)} changed, "
                        f"{len(removed)} removed) are {share:.3f}% of the frozen database, over {arguments.budget_pct}%")

    # moves, as Manhattan distance between the placed origins
    largest = 0.0
    largest_name = None
    far = []
    unplaced = []
    for name in sorted(counted & counted_eco):
        before, after = frozen.components[name][1], eco.components[name][1]
        if before is None:
            continue
        if after is None:
            unplaced.append(name)
            continue
        move = abs(after[1] - before[1]) + abs(after[2] - before[2])
        if move > largest:
            largest, largest_name = move, name
        if move >= arguments.max_move_um:
            far.append(f"{name} by {move:.3f} um")
    print(f"largest_move_um {largest:.3f}" + (f" {largest_name}" if largest_name else ""))
    if far:
        failures.append(f"cells moved {arguments.max_move_um} um or more: {examples(far)}")
    if unplaced:
        failures.append(f"placed cells left unplaced by the ECO: {examples(unplaced)}")

    # power grid
    missing = [supply for supply in SUPPLIES if frozen.grid[supply] is None]
    same = not missing and all(frozen.grid[supply] == eco.grid[supply] for supply in SUPPLIES)
    print(f"grid_unchanged {1 if same else 0}")
    if missing:
        failures.append(f"{arguments.frozen} has no special net {' or '.join(missing)} to compare")
    for supply in SUPPLIES:
        if missing:
            break
        if eco.grid[supply] is None:
            failures.append(f"the ECO has no {supply} special net")
            continue
        lost = frozen.grid[supply] - eco.grid[supply]
        gained = eco.grid[supply] - frozen.grid[supply]
        if lost or gained:
            example = " ".join(str(word) for word in min(lost or gained, key=str))
            failures.append(f"the {supply} grid lost {len(lost)} and gained {len(gained)} shapes, such as {example}")

    # macros
    macros = []
    for name, (master, place) in frozen.components.items():
        if masters[master].block and eco.components.get(name) != (master, place):
            after = eco.components.get(name)
            macros.append(f"{name} {change((master, place), after) if after else 'removed'}")
    for name, (master, place) in eco.components.items():
        if masters[master].block and name not in frozen.components:
            macros.append(f"{name} added")
    print(f"macros_changed {len(macros)}")
    if macros:
        failures.append(f"macros moved or changed: {examples(macros)}")

    # ports
    pins = []
    for name, ports in sorted(frozen.pins.items()):
        after = eco.pins.get(name)
        if after is None:
            pins.append(f"{name} removed")
        elif pin_place(after) != pin_place(ports):
            pins.append(f"{name} {pin_place(ports)} -> {pin_place(after)}")
        elif after != ports:
            pins.append(f"{name} port shapes changed")
    pins += [f"{name} added" for name in sorted(set(eco.pins) - set(frozen.pins))]
    print(f"pins_changed {len(pins)}")
    if pins:
        failures.append(f"pins moved or changed: {examples(pins)}")

    # clock tree
    tree = clock_cells(frozen, masters)
    tree_eco = clock_cells(eco, masters)
    clocks = []
    for name in sorted(tree):
        after = eco.components.get(name)
        if after is None:
            clocks.append(f"{name} removed")
        elif after != frozen.components[name]:
            clocks.append(f"{name} {change(frozen.components[name], after)}")
    clocks += [f"{name} {'now drives a clock net' if name in frozen.components else 'added'}"
               for name in sorted(tree_eco - tree)]
    print(f"clock_cells {len(tree)}")
    print(f"clock_cells_changed {len(clocks)}")
    if not tree:
        failures.append(f"{arguments.frozen} shows no clock tree cell")
    if clocks:
        failures.append(f"clock tree cells changed master or place: {examples(clocks)}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
