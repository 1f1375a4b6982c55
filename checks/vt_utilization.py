#!/usr/bin/env python3
"""SLVT share of the standard cells and utilization of the core."""
import sys

from layout_read import read_def, read_lef

SLVT_LIMIT = 32.0
SLVT_AIM = 27.0
UTILIZATION_LIMIT = 72.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: vt_utilization.py LAYOUT.def")
    masters = read_lef()
    layout = read_def(sys.argv[1], masters)
    cells = slvt = 0
    area = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        area += master.area
        if master.block or component.master.startswith(PHYSICAL):
            continue
        cells += 1
        if component.master.endswith("_SL"):
            slvt += 1
    core = layout.core()
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    share = 100.0 * slvt / cells if cells else 0.0
    print(f"standard cells {cells}, SLVT {slvt} ({share:.1f}%), utilization {utilization:.1f}%")
    failures = []
    if share > SLVT_LIMIT:
        failures.append(f"SLVT share {share:.1f}% is over {SLVT_LIMIT}%")
    elif share > SLVT_AIM:
        print(f"note: SLVT share {share:.1f}% leaves less than the ECO's 4 points under {SLVT_LIMIT}%")
    if utilization > UTILIZATION_LIMIT:
        failures.append(f"utilization {utilization:.1f}% is over {UTILIZATION_LIMIT}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
