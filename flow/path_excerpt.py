#!/usr/bin/env python3
"""Prints the worst paths of a sign-off run's timing reports, for the run records: start, end, slack
and the cells with the largest delays on the data path."""
import argparse
import os
import re
import sys


def read_paths(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} is missing")
    paths = []
    for block in open(path).read().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not end or not slack:
            sys.exit(f"FAIL: a path in {path} has no endpoint or slack")
        arrival = block.split("data arrival time")[0]
        launch = arrival.split("/CLK (")[-1] if "/CLK (" in arrival else arrival
        cells = []
        for line in launch.splitlines():
            match = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if match and match.group(3) not in ("in", "out"):
                cells.append((float(match.group(1)), match.group(2), match.group(3)))
        paths.append((float(slack.group(1)), start, end.group(1), cells))
    return sorted(paths)


def endpoints_under(path, margin):
    """Setup and output setup endpoints under the margin, from the timer's table of slacks."""
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} is missing")
    endpoints = set()
    rows = 0
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            rows += 1
            if float(fields[4]) < margin:
                endpoints.add(fields[5])
    if not rows:
        sys.exit(f"FAIL: {path} has no setup slacks")
    return len(endpoints)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--margin-ps", type=float, default=34.0)
    arguments = parser.parse_args()
    under = endpoints_under(os.path.join(arguments.timing, "func", "SS", "sta.tsv"), arguments.margin_ps / 1000)
    print(f"endpoints under {arguments.margin_ps:.0f} ps of setup slack, func, SS: {under}")
    for title, mode, corner, kind, count in (("setup, func, SS", "func", "SS", "setup", arguments.count),
                                             ("hold, func, FF", "func", "FF", "hold", 1),
                                             ("setup, shift, SS", "shift", "SS", "setup", 1),
                                             ("hold, shift, FF", "shift", "FF", "hold", 1)):
        paths = read_paths(os.path.join(arguments.timing, mode, corner, f"{kind}.rpt"))
        if not paths:
            sys.exit(f"FAIL: no {kind} paths in {mode} at {corner}")
        print(title)
        for slack, start, end, cells in paths[:count]:
            largest = sorted(cells, reverse=True)[:3]
            dominant = ", ".join(f"{master} {delay * 1000:.0f}" for delay, name, master in largest)
            print(f"  {slack * 1000:7.1f} ps  {start} -> {end}")
            print(f"             largest delays (ps): {dominant}")


if __name__ == "__main__":
    main()
