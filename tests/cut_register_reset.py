#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
RESET_FLOP = "u_core_reset_sync.stage2"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_register_reset.py NETLIST REGISTER COPY")
    netlist, register, copy = sys.argv[1:]
    text = open(netlist).read()

    cells = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins, match))

    # nets of the core reset tree, with 1 where the net is high in reset
    sync = [cell for cell in cells if cell[1].startswith(RESET_FLOP)]
    if len(sync) != 1 or "QN" not in sync[0][2]:
        sys.exit(f"no single {RESET_FLOP} flop with a QN pin")
    active_level = {sync[0][2]["QN"]: 1}
    by_input = {}
    for cell in cells:
        if re.match(r"(CK)?(BUF|INV|HB)", cell[0]) and "A" in cell[2] and "Y" in cell[2]:
            by_input.setdefault(cell[2]["A"], []).append(cell)
    pending = list(active_level)
    while pending:
        net = pending.pop()
        for kind, _, pins, _ in by_input.get(net, []):
            level = active_level[net] ^ (1 if "INV" in kind else 0)
            if pins["Y"] not in active_level:
                active_level[pins["Y"]] = level
                pending.append(pins["Y"])

    # the gate in front of the register's D pin takes its inactive level in place of the reset
    flops = [cell for cell in cells if cell[1].startswith(register + "$") and "D" in cell[2]]
    if len(flops) != 1:
        sys.exit(f"{len(flops)} registers named {register}")
    data_net = flops[0][2]["D"]
    drivers = [cell for cell in cells if cell[2].get("Y") == data_net]
    if len(drivers) != 1:
        sys.exit(f"no single gate drives {data_net}")
    kind, name, pins, match = drivers[0]
    cut = [(pin, net) for pin, net in pins.items() if pin != "Y" and net in active_level]
    if not cut:
        sys.exit(f"{name} ({kind}) in front of {register} takes no reset net")
    body = match.group(0)
    for pin, net in cut:
        inactive = "1'b0" if active_level[net] else "1'b1"
        body = body.replace(f".{pin}({net})", f".{pin}({inactive})", 1)
        print(f"{register}: pin {pin} of {name} ({kind}) tied to {inactive} in place of reset net {net}")
    open(copy, "w").write(text[:match.start()] + body + text[match.end():])


if __name__ == "__main__":
    main()
