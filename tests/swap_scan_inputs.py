#!/usr/bin/env python3
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: swap_scan_inputs.py NETLIST COPY")
    text = open(sys.argv[1]).read()
    found = list(SCAN_INPUT.finditer(text))
    if len(found) < 5000:
        sys.exit(f"only {len(found)} scan inputs in {sys.argv[1]}")

    # two flops far apart in the file, so most likely on different chains and at different depths
    first, second = found[1000], found[5000]
    if first.group(1).strip() == second.group(1).strip():
        sys.exit("the two flops share their scan input net")
    swapped = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
               + first.group(1) + text[second.end(1):])
    open(sys.argv[2], "w").write(swapped)
    print(f"exchanged scan inputs {first.group(1).strip()} and {second.group(1).strip()}")


if __name__ == "__main__":
    main()
