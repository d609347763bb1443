#!/usr/bin/env python3
"""Draws the overflow of a global-route congestion report over the die as a PNG."""
import re
import sys

import numpy as np

from layout_picture import write_png

SCALE = 4
ENTRY = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def main(report_path, die_width, die_height, png_path):
    with open(report_path) as handle:
        text = handle.read()
    entries = ENTRY.findall(text)
    if "violation type" in text and not entries:
        sys.exit("congestion_map: no entry of " + report_path + " could be read")
    width = int(die_width * SCALE) + 1
    height = int(die_height * SCALE) + 1
    overflow = np.zeros((height, width))
    totals = {}
    for direction, amount, x0, y0, x1, y1 in entries:
        totals[direction] = totals.get(direction, 0) + int(amount)
        left, right = int(float(x0) * SCALE), max(int(float(x0) * SCALE) + 1, int(float(x1) * SCALE))
        top, bottom = height - max(1, int(float(y1) * SCALE)), height - int(float(y0) * SCALE)
        overflow[top:bottom, left:right] += int(amount)
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    if entries:
        level = np.clip(overflow / max(1.0, np.percentile(overflow[overflow > 0], 95)), 0.0, 1.0)
        image[..., 1] = (255 * (1.0 - level)).astype(np.uint8)
        image[..., 2] = (255 * (1.0 - level)).astype(np.uint8)
    write_png(png_path, image)
    print("congestion_map: %d gcells over capacity, overflow %s" % (len(entries), ", ".join(
        "%s %d" % (direction.lower(), amount) for direction, amount in sorted(totals.items())) or "none"))


if __name__ == "__main__":
    main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4])
