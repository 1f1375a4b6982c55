"""Writes a bad input for the fix's own check: the netlist with the gate that drives the inverted
CTRL write enable, as a fix report names it, given the dual function (AND2 and OR2, NAND2 and
NOR2 swapped), so that no net carries the enable."""

import argparse
import re
from pathlib import Path

DUALS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\?\S+)(\s*\()(.*?)\);", re.MULTILINE | re.DOTALL)


def plain(name):
    """A net or instance name without the escape and the space that ends it."""
    return name.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the final netlist that the fix read")
    parser.add_argument("--report", required=True, help="the fix's report on that netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    nets = {}
    for line in Path(arguments.report).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "net":
            nets[fields[1]] = fields[2]
    if "ctrl_write_n" not in nets:
        raise SystemExit(f"{arguments.report} names no net ctrl_write_n")
    target = nets["ctrl_write_n"]

    text = Path(arguments.netlist).read_text()
    drivers = []
    for match in INSTANCE.finditer(text):
        pins = re.findall(r"\.(\w+)\(([^()]*)\)", match.group(6))
        if any(pin == "Y" and plain(net) == target for pin, net in pins):
            drivers.append(match)
    if len(drivers) != 1:
        raise SystemExit(f"{len(drivers)} cells drive {target}, expected one")
    driver = drivers[0]
    cell = driver.group(2)
    kind = re.match(r"[A-Z]+2", cell)
    if not kind or kind.group(0) not in DUALS:
        raise SystemExit(f"{plain(driver.group(4))} is {cell}, which has no dual here")
    dual = DUALS[kind.group(0)] + cell[len(kind.group(0)):]
    broken = text[:driver.start(2)] + dual + text[driver.end(2):]
    Path(arguments.out).write_text(broken)
    print(f"{plain(driver.group(4))}: {cell} made {dual}, driving {target}")


if __name__ == "__main__":
    main()
