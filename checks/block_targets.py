#!/usr/bin/env python3
"""Holds a revision's block figures, as flow/block_figures.tcl writes them, to the release targets.
A missed target passes only where tb/pending has a row named after the figure, or after the
figure less its corner and unit (memory_clock_lead for memory_clock_lead_FF_ps)."""
import argparse
import re
import sys

from flow_results import pending_rows

LINE = re.compile(r"^([a-zA-Z_][a-zA-Z0-9_]*) (-?[0-9.]+(?: -?[0-9.]+)*)$")
CORNER_AND_UNIT = re.compile(r"_(FF|SS|TT)_ps$")


def read_figures(path):
    figures = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        match = LINE.match(line.strip())
        if not match:
            sys.exit(f"FAIL: {path}:{number} is not a figure and its value: '{line}'")
        figures[match.group(1)] = match.group(2)
    if not figures:
        sys.exit(f"FAIL: {path} holds no figures")
    return figures


def target(text):
    name, _, value = text.partition("=")
    try:
        return name, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not figure=value")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--at-most", type=target, action="append", default=[])
    parser.add_argument("--at-least", type=target, action="append", default=[])
    args = parser.parse_args()

    checks = [(name, value, "<=") for name, value in args.at_most]
    checks += [(name, value, ">=") for name, value in args.at_least]
    if not checks:
        sys.exit("FAIL: no target given")
    figures = read_figures(args.figures)
    rows = pending_rows(args.pending)

    faults = []
    print(f"{'figure':<30} {'measured':>12} {'target':>10}  verdict")
    for name, value, sense in checks:
        goal = f"{sense} {value:g}"
        if name not in figures:
            faults.append(f"no figure {name} in {args.figures}")
            print(f"{name:<30} {'-':>12} {goal:>10}  no figure")
            continue
        measured = float(figures[name].split()[0])
        row = next((row for row in rows if row in (name, CORNER_AND_UNIT.sub("", name))), None)
        if (measured <= value) if sense == "<=" else (measured >= value):
            verdict = "met"
        elif row:
            verdict = f"missed, pending row {row}"
        else:
            verdict = "missed"
            faults.append(f"{name} is {measured:g}, target {goal}, and no pending row lists it")
        print(f"{name:<30} {measured:>12g} {goal:>10}  {verdict}")
    named = {name for name, _, _ in checks}
    for name in figures:
        if name not in named:
            print(f"{name:<30} {figures[name]:>12} {'':>10}  reported")

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("PASS: every target met or listed as pending")


if __name__ == "__main__":
    main()
