#!/usr/bin/env python3
"""Global-routing overflow as a box list for the layout picture.

congestion_boxes.py REPORT BOXES > OUT
REPORT is a congestion report of the global router, BOXES the box list of
the same stage from scripts/layout_boxes.tcl. OUT holds the core and the
macros of BOXES, and one 'overflow' box for each g-cell edge over its
capacity. The total overflow by 20 um slice of the width goes to stderr.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, boxes = sys.argv[1], sys.argv[2]
    with open(boxes) as stage:
        for line in stage:
            if line.split()[0] in ("core", "macro"):
                sys.stdout.write(line)
    text = open(report).read()
    entries = re.findall(
        r"violation type: (\w+) congestion.*?overflow:(\d+).*?"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not entries:
        sys.exit("congestion boxes: no entry of the report could be read")
    slices = collections.Counter()
    for kind, overflow, x0, y0, x1, y1 in entries:
        corners = [round(float(value) * 1000) for value in (x0, y0, x1, y1)]
        print("overflow", *corners)
        slices[(kind, int(float(x0) // 20) * 20)] += int(overflow)
    total = sum(slices.values())
    sys.stderr.write(f"congestion boxes: {len(entries)} edges, overflow {total}\n")
    for (kind, x), overflow in sorted(slices.items()):
        sys.stderr.write(f"congestion boxes: {kind.lower()} x {x}-{x + 20} um: {overflow}\n")


if __name__ == "__main__":
    main()
