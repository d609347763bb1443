#!/usr/bin/env python3
"""Draws placed cells coloured by unit, and the SRAM macros, as a PNG."""
import struct
import sys
import zlib

import numpy as np

UNITS = {
    "u_framer": (230, 159, 0),
    "u_fft": (86, 180, 233),
    "u_bin_mapper": (0, 158, 115),
    "u_ramp": (240, 228, 66),
    "u_ifft": (0, 114, 178),
    "u_out_reorder": (213, 94, 0),
    "u_gearbox": (204, 121, 167),
    "u_phase_return": (120, 60, 140),
    "u_regs": (150, 150, 150),
    "u_clocks": (200, 0, 0),
}
OTHER = (190, 190, 190)
MACRO = (40, 40, 40)
SCALE = 4


def unit_colour(name):
    name = name.lstrip("\\")
    for unit, colour in UNITS.items():
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return colour
    return OTHER


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(boxes_path, png_path):
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "die":
        sys.exit("layout_picture: no die line in " + boxes_path)
    x0, y0, x1, y1 = map(float, lines[0][1:5])
    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    cells = 0
    for kind, name, *box in lines[1:]:
        bx0, by0, bx1, by1 = map(float, box)
        left = int((bx0 - x0) * SCALE)
        right = max(left + 1, int((bx1 - x0) * SCALE))
        top = height - max(1, int((by1 - y0) * SCALE))
        bottom = height - int((by0 - y0) * SCALE)
        image[top:bottom, left:right] = MACRO if kind == "macro" else unit_colour(name)
        cells += 1
    if cells == 0:
        sys.exit("layout_picture: no placed instance")
    write_png(png_path, image)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
