#!/usr/bin/env python3
"""Channel-density bound for the channels between facing macros.

"Channel Routing" (Cong), section on the channel routing problem: a channel needs at least as
many tracks as nets cross its busiest column. A channel between two macros whose pins face each
other is closed at one end by the core edge or another macro, so every net with a pin in it
crosses the cut at its open end. The tracks counted are those of the layers that run along the
channel (M3, M5 and M7 for the upright channels here), less what the supply straps take.
"""
import sys

from layout_read import read_def, read_lef

ALONG = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
MAX_WIDTH = 20.0


def channels(layout, masters):
    macros = [c for c in layout.components.values() if masters[c.master].block]
    found = []
    for left in macros:
        if left.orient != "FN":
            continue
        left_box = layout.box(left, masters)
        for right in macros:
            right_box = layout.box(right, masters)
            if right.orient != "N" or not 0 < right_box[0] - left_box[2] < MAX_WIDTH:
                continue
            if right_box[1] >= left_box[3] or left_box[1] >= right_box[3]:
                continue
            found.append([[left, right], left_box[2], right_box[0], max(left_box[1], right_box[1]), min(left_box[3], right_box[3])])
    # pairs stacked in one column share their channel
    found.sort(key=lambda channel: (channel[1], channel[3]))
    merged = []
    for channel in found:
        last = merged[-1] if merged else None
        if last and abs(last[1] - channel[1]) < 0.01 and abs(last[2] - channel[2]) < 0.01 and channel[3] - last[4] < 1.0:
            last[0] += channel[0]
            last[4] = max(last[4], channel[4])
        else:
            merged.append(channel)
    return merged


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: channel_density.py LAYOUT.def")
    masters = read_lef()
    layout = read_def(sys.argv[1], masters)
    macro_nets = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst in layout.components and masters[layout.components[inst].master].block:
                macro_nets.setdefault(inst, set()).add(net)
    found = channels(layout, masters)
    if not found:
        print("FAIL: no channel between facing macros")
        sys.exit(1)
    failures = 0
    print(f"{'channel':<48} {'width':>6} {'nets':>5} {'tracks':>6} {'use':>5}")
    for macros, x1, x2, y1, y2 in found:
        width = x2 - x1
        nets = set()
        for macro in macros:
            nets |= macro_nets.get(macro.name, set())
        tracks = sum(int(width / pitch) for pitch in ALONG.values())
        for layer, strap, sx1, sy1, sx2, sy2 in layout.special:
            if layer in ALONG and sx1 == sx2 and x1 < sx1 < x2 and sy1 < y2 and sy2 > y1:
                tracks -= int(strap / ALONG[layer]) + 1
        name = f"x {x1:.1f}-{x2:.1f}, y {y1:.1f}-{y2:.1f} ({', '.join(sorted({m.name.split('.')[0] for m in macros}))})"
        use = len(nets) / tracks if tracks > 0 else float("inf")
        print(f"{name:<48} {width:6.2f} {len(nets):5d} {tracks:6d} {100 * use:4.0f}%")
        if len(nets) > tracks:
            print(f"FAIL: {len(macros)} macros bring {len(nets)} nets into a channel of {tracks} tracks at x {x1:.2f}")
            failures += 1
    if failures:
        sys.exit(1)
    print(f"PASS: {len(found)} channels within their density bound")


if __name__ == "__main__":
    main()
