#!/usr/bin/env python3
"""Cell counts of a flat netlist by unit, the first level of the instance path."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def main():
    netlist = sys.argv[1]
    cells = Counter()
    registers = Counter()
    slvt = Counter()
    for line in open(netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = match.groups()
        name = name.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        if unit.startswith("_"):
            unit = "(top)"
        cells[unit] += 1
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1
        if master.endswith("_SL"):
            slvt[unit] += 1
    total = sum(cells.values())
    print(f"{'unit':<22} {'cells':>8} {'registers':>10} {'SLVT':>6}")
    for unit, count in cells.most_common():
        print(f"{unit:<22} {count:>8} {registers[unit]:>10} {100.0 * slvt[unit] / count:>5.1f}%")
    print(f"{'total':<22} {total:>8} {sum(registers.values()):>10} {100.0 * sum(slvt.values()) / total:>5.1f}%")


if __name__ == "__main__":
    main()
