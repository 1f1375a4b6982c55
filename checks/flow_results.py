#!/usr/bin/env python3
"""Holds the routed layout to what CI asks of the flow: every net routed, no router marker, no
unconstrained endpoint, and no negative slack that signoff/pending does not list."""
import argparse
import re
import sys

from layout_read import read_def, read_lef

SUPPLIES = ("VDD", "VSS")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()
    failures = []

    masters = read_lef()
    layout = read_def(arguments.def_file, masters)
    unrouted = [name for name, connections in layout.nets.items()
                if name not in SUPPLIES and len(connections) > 1 and name not in layout.net_layers]
    print(f"nets {len(layout.nets)}, unrouted {len(unrouted)}")
    if unrouted:
        failures.append(f"{len(unrouted)} nets are not routed, such as {', '.join(unrouted[:3])}")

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
    for line in open(arguments.results):
        words = line.split()
        results[" ".join(words[:-1])] = float(words[-1])
    if "unconstrained_endpoints" not in results:
        failures.append("the timing results have no count of unconstrained endpoints")
    elif results["unconstrained_endpoints"]:
        failures.append(f"{results['unconstrained_endpoints']:.0f} endpoints are unconstrained")
    if "endpoints_under_margin" in results:
        print(f"endpoints under the faster revision's margin {results['endpoints_under_margin']:.0f} "
              f"of {results.get('instances', 0):.0f} instances")
    rows = pending_rows(arguments.pending)
    for key, value in results.items():
        if key.startswith(("setup", "hold")):
            print(f"{key} slack {value:.1f} ps")
            if value < 0 and not listed(rows, key.split()[0]):
                failures.append(f"{key} slack is {value:.1f} ps and signoff/pending lists no {key.split()[0]} slack")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
