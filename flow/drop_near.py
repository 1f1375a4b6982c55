#!/usr/bin/env python3
"""Worst static drop of each supply inside a box, from sign-off's instance voltages.

usage: drop_near.py IR_DIR X1 Y1 X2 Y2 [NOMINAL_V]
Reads IR_DIR/VDD.voltage.csv and IR_DIR/VSS.voltage.csv and prints, for each, the worst drop in
the box with its instance and place, and the worst drop over the whole layout. Fill and tap cells,
which draw no current, are left out.
"""
import csv
import os
import sys


def worst(path, box, nominal, ground):
    inside = None
    overall = None
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].startswith(("FILLER_", "PHY_")):
                continue
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = volts if ground else nominal - volts
            entry = (drop, row["Instance"], x, y)
            if overall is None or drop > overall[0]:
                overall = entry
            if box[0] <= x <= box[2] and box[1] <= y <= box[3] and (inside is None or drop > inside[0]):
                inside = entry
    return inside, overall


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    folder = sys.argv[1]
    box = [float(value) for value in sys.argv[2:6]]
    nominal = float(sys.argv[6]) if len(sys.argv) == 7 else 0.7
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} is missing")
        inside, overall = worst(path, box, nominal, net == "VSS")
        if inside is None or overall is None:
            sys.exit(f"FAIL: {path} has no instance in the box")
        for label, (drop, name, x, y) in (("box", inside), ("whole", overall)):
            print(f"{net} {label}: {100 * drop / nominal:.2f}% ({1000 * drop:.1f} mV) at {name} ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
