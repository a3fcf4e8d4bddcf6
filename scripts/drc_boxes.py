#!/usr/bin/env python3
"""Detailed-routing violations as a box list for the layout picture.

drc_boxes.py REPORT BOXES > OUT
REPORT is the detailed router's violation report (-output_drc), BOXES the
box list of the same stage from scripts/layout_boxes.tcl. OUT holds the
core and the macros of BOXES, and one 'overflow' box (drawn in the marker
colour) for each violation. Counts by type, by layer and by 20 um slice of
the width go to stderr.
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
    blocks = text.count("violation type:")
    entries = re.findall(
        r"violation type: ([^\n]+)\n.*?bbox = \( *([-\d.]+), *([-\d.]+) *\) - "
        r"\( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)", text, re.S)
    if len(entries) != blocks:
        sys.exit(f"drc boxes: {blocks} violations in the report, {len(entries)} read")
    if not entries and text.strip():
        sys.exit("drc boxes: the report is not empty but holds no violation")
    kinds = collections.Counter()
    layers = collections.Counter()
    slices = collections.Counter()
    for kind, x0, y0, x1, y1, layer in entries:
        corners = [round(float(value) * 1000) for value in (x0, y0, x1, y1)]
        # a marker of at least 0.5 um, so that it shows at the picture's scale
        middle_x, middle_y = (corners[0] + corners[2]) // 2, (corners[1] + corners[3]) // 2
        half_x = max(250, (corners[2] - corners[0]) // 2)
        half_y = max(250, (corners[3] - corners[1]) // 2)
        print("overflow", middle_x - half_x, middle_y - half_y, middle_x + half_x, middle_y + half_y)
        kinds[kind.strip()] += 1
        layers[layer] += 1
        slices[int(float(x0) // 20) * 20] += 1
    sys.stderr.write(f"drc boxes: {len(entries)} violations\n")
    for kind, count in kinds.most_common():
        sys.stderr.write(f"drc boxes: type {kind}: {count}\n")
    for layer, count in sorted(layers.items()):
        sys.stderr.write(f"drc boxes: layer {layer}: {count}\n")
    for x, count in sorted(slices.items()):
        sys.stderr.write(f"drc boxes: x {x}-{x + 20} um: {count}\n")


if __name__ == "__main__":
    main()
