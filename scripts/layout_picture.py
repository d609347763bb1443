#!/usr/bin/env python3
"""Draws placed cells coloured by unit, or by threshold voltage with --colour vt, and the SRAM macros, as a PNG."""
import argparse
import re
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

VT_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
VT_COLOURS = {
    "SLVT": (214, 39, 40),
    "LVT": (240, 165, 0),
    "RVT": (40, 90, 200),
    "clock": (20, 20, 20),
    "macro": (150, 150, 150),
    "physical": (232, 232, 232),
}
VT_SCALE = 6
TEXT_SCALE = 3
LEGEND_WIDTH = 400

# 5x7 glyphs, one byte per column, least significant bit at the top
GLYPHS = {
    " ": "0000000000", ".": "0060600000", ",": "0050300000", "-": "0808080808", "_": "4040404040",
    "(": "001c224100", ")": "0041221c00", "/": "2010080402", ":": "0036360000", "%": "2313086462",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31", "4": "1814127f10",
    "5": "2745454539", "6": "3c4a494930", "7": "0171090503", "8": "3649494936", "9": "064949291e",
    "A": "7c1211127c", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c", "E": "7f49494941",
    "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f", "I": "00417f4100", "J": "2040413f01",
    "K": "7f08142241", "L": "7f40404040", "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e",
    "P": "7f09090906", "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463", "Y": "0708700807",
    "Z": "6151494543",
}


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


def draw_text(image, text, left, top):
    if left + len(text) * 6 * TEXT_SCALE > image.shape[1]:
        sys.exit("layout_picture: %r is too long for the legend" % text)
    for character in text.upper():
        if character not in GLYPHS:
            sys.exit("layout_picture: no glyph for %r in the legend" % character)
        columns = bytes.fromhex(GLYPHS[character])
        for column, bits in enumerate(columns):
            for row in range(7):
                if bits >> row & 1:
                    y = top + row * TEXT_SCALE
                    x = left + column * TEXT_SCALE
                    image[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = 0
        left += 6 * TEXT_SCALE


def vt_main(boxes_path, png_path, title):
    with open(boxes_path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][0] != "die":
        sys.exit("layout_picture: no die line in " + boxes_path)
    x0, y0, x1, y1 = map(float, lines[0][1:5])

    # class of every instance
    layers = {"physical": [], "macro": [], "cell": [], "clock": []}
    counts = dict.fromkeys(("SLVT", "LVT", "RVT", "clock", "macro", "physical"), 0)
    clock_vt = dict.fromkeys(("SLVT", "LVT", "RVT"), 0)
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != 7 or fields[0] not in layers:
            sys.exit("layout_picture: line %d of %s is not a vt box: %s" % (number, boxes_path, " ".join(fields)))
        kind, name, master = fields[:3]
        box = tuple(map(float, fields[3:]))
        if kind in ("physical", "macro"):
            colour = VT_COLOURS[kind]
            counts[kind] += 1
        else:
            match = VT_PATTERN.search(master)
            if not match:
                sys.exit("layout_picture: %s (%s) has no SLVT, LVT or RVT suffix" % (name, master))
            vt = VT_NAMES[match.group(1)]
            if kind == "clock":
                colour = VT_COLOURS["clock"]
                counts["clock"] += 1
                clock_vt[vt] += 1
            else:
                colour = VT_COLOURS[vt]
                counts[vt] += 1
        layers[kind].append((box, colour))
    logic = counts["SLVT"] + counts["LVT"] + counts["RVT"] + counts["clock"]
    if logic == 0:
        sys.exit("layout_picture: no logic cell in " + boxes_path)

    # die, physical cells faint, clock cells grown by a pixel to stay visible
    die_width = int((x1 - x0) * VT_SCALE) + 1
    height = int((y1 - y0) * VT_SCALE) + 1
    image = np.full((height, die_width + LEGEND_WIDTH, 3), 255, dtype=np.uint8)
    for kind in ("physical", "macro", "cell", "clock"):
        grow = 1 if kind == "clock" else 0
        for (bx0, by0, bx1, by1), colour in layers[kind]:
            left = int((bx0 - x0) * VT_SCALE)
            right = max(left + 1, int((bx1 - x0) * VT_SCALE))
            top = height - max(1, int((by1 - y0) * VT_SCALE))
            bottom = height - int((by0 - y0) * VT_SCALE)
            image[max(0, top - grow):bottom + grow, max(0, left - grow):min(die_width, right + grow)] = colour
    image[:, die_width:die_width + 2] = 0

    # legend
    left = die_width + 24
    top = 24
    if title:
        draw_text(image, title, left, top)
        top += 60
    entries = [
        ("SLVT", "SLVT"),
        ("LVT", "LVT"),
        ("RVT", "RVT"),
        ("clock", "clock network"),
        ("macro", "macro"),
        ("physical", "fill, decap, tap"),
    ]
    for key, label in entries:
        image[top:top + 24, left:left + 24] = 0
        image[top + 2:top + 22, left + 2:left + 22] = VT_COLOURS[key]
        draw_text(image, label, left + 36, top + 2)
        draw_text(image, "{:,}".format(counts[key]), left + 36, top + 32)
        top += 72
    draw_text(image, "logic cells {:,}".format(logic), left, top)

    write_png(png_path, image)
    print("layout_picture: SLVT %d, LVT %d, RVT %d, clock network %d (SLVT %d, LVT %d, RVT %d), macros %d, "
          "physical %d, logic cells %d" % (counts["SLVT"], counts["LVT"], counts["RVT"], counts["clock"],
                                           clock_vt["SLVT"], clock_vt["LVT"], clock_vt["RVT"], counts["macro"],
                                           counts["physical"], logic))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--colour", choices=("unit", "vt"), default="unit")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    if arguments.colour == "vt":
        vt_main(arguments.boxes, arguments.png, arguments.title)
    else:
        main(arguments.boxes, arguments.png)
