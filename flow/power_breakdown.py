#!/usr/bin/env python3
"""Power at the workload by group and by unit, from a sign-off run's power analysis."""
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

CLOCK_PREFIXES = ("clkbuf", "clkload", "memory_clock", "memory_tap", "cts_")
HOLD_PREFIXES = ("hold",)
REPAIR_PREFIXES = ("rebuffer", "load_slew", "input", "output", "wire", "max_cap", "split", "max_length")
REGISTER_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
GATE_MASTER = re.compile(r"^ICG")
MACRO_MASTER = re.compile(r"^fake")
NO_UNIT = "(none: tree, repair, top)"


def unit_of(name):
    head = name.split(".")[0]
    return head if "." in name and head.startswith("u_") else NO_UNIT


def classify(name, master):
    if MACRO_MASTER.match(master):
        return "memories"
    if GATE_MASTER.match(master) or name.startswith(CLOCK_PREFIXES):
        return "clock"
    if REGISTER_MASTER.match(master):
        return "register"
    if name.startswith(HOLD_PREFIXES):
        return "hold"
    if name.startswith(REPAIR_PREFIXES):
        return "repair"
    return "logic"


# A register's clock pin draws the lowest tenth of its master's internal power, where Q scarcely
# toggles, and the rest of its power follows its data.
def clock_pin_floor(rows):
    by_master = defaultdict(list)
    for name, master, internal, _, _ in rows:
        if REGISTER_MASTER.match(master) and internal > 0.0:
            by_master[master].append(internal)
    floor = {}
    for master, values in by_master.items():
        # registers whose clock is gated off draw under a hundredth of the others
        clocked = sorted(value for value in values if value >= 0.01 * max(values))
        floor[master] = clocked[len(clocked) // 10]
    return floor


def macro_estimates(config_path):
    table = {}
    pending = [config_path]
    while pending:
        path = pending.pop()
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        includes = data.get("include", [])
        pending.extend([includes] if isinstance(includes, str) else includes)
        table.update(data.get("power", {}).get("macro_mw", {}))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="a sign-off run's folder (build/signoff/full)")
    parser.add_argument("--config", required=True, help="the run's configuration, for its macro estimates")
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    power_mw = report["figures"].get("power_mw")
    if power_mw is None:
        sys.exit("power_breakdown: the run's report has no power_mw")
    rows = []
    with open(f"{args.run}/power/instances.tsv") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            try:
                values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w")]
            except (KeyError, TypeError, ValueError):
                sys.exit(f"power_breakdown: unparsed line {reader.line_num} of instances.tsv")
            rows.append((row["instance"], row["cell"], *values))
    if not rows:
        sys.exit("power_breakdown: instances.tsv holds no instances")

    estimates = macro_estimates(args.config)
    floor = clock_pin_floor(rows)
    group = defaultdict(float)
    unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    estimate_mw = 0.0
    for name, master, internal, switching, leakage in rows:
        kind = classify(name, master)
        where = unit_of(name)
        dynamic = (internal + switching) * 1e3
        group["leakage"] += leakage * 1e3
        unit[where]["leakage"] += leakage * 1e3
        if kind == "register":
            pin = min(internal, floor.get(master, 0.0)) * 1e3
            group["clock pins"] += pin
            unit[where]["clock"] += pin
            group["register"] += dynamic - pin
            unit[where]["register"] += dynamic - pin
            counts["register"] += 1
            continue
        if kind == "memories":
            fixed = estimates.get(master, 0.0)
            estimate_mw += fixed
            unit[where]["memories"] += fixed
        key = "clock tree" if kind == "clock" else kind
        group[key] += dynamic
        unit[where]["clock" if kind == "clock" else kind] += dynamic
        if dynamic > 0.0 or leakage > 0.0:
            counts[key] += 1
    group["memory estimates"] = estimate_mw

    total = sum(group.values())
    if abs(total - power_mw) > 0.01 * power_mw:
        sys.exit(f"power_breakdown: the groups add up to {total:.2f} mW, the run reports {power_mw:.2f} mW")

    labels = [
        ("memories", "memories, Liberty (clock pins and inputs)"),
        ("memory estimates", "memories, the configuration's fixed estimate"),
        ("clock tree", "clock tree buffers and clock gates"),
        ("clock pins", "registers' clock pins (estimated)"),
        ("register", "registers, the rest"),
        ("logic", "combinational logic"),
        ("hold", "hold cells"),
        ("repair", "repair buffers"),
        ("leakage", "leakage, all cells"),
    ]
    print(f"power at the workload: {power_mw:.2f} mW ({args.run})")
    print(f"{'group':<46} {'mW':>8} {'share':>7} {'cells':>7}")
    for key, label in labels:
        cells = counts.get(key, "")
        print(f"{label:<46} {group[key]:>8.2f} {100.0 * group[key] / power_mw:>6.1f}% {cells:>7}")
    print(f"{'total':<46} {total:>8.2f}")
    print()
    columns = ["memories", "clock", "register", "logic", "hold", "repair", "leakage"]
    print(f"{'unit':<26}" + "".join(f"{c:>10}" for c in columns) + f"{'total':>10}")
    for where, parts in sorted(unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"{where:<26}" + "".join(f"{parts[c]:>10.2f}" for c in columns) + f"{sum(parts.values()):>10.2f}")


if __name__ == "__main__":
    main()
