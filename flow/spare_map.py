#!/usr/bin/env python3
# ============================================================================
# spare_map.py : picture of a layout with its spare islands marked
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for name, master, x, y, orient in pattern.findall(section):
        if master not in sizes:
            sys.exit(f"spare_map: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, float(x) / units, float(y) / units, width, height))
    return die, cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[],
                        help="keep-out box to outline, in um")
    parser.add_argument("--pixels", type=int, default=1400)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, cells = read_def(arguments.def_file, lef_sizes(arguments.lef))
    scale = arguments.pixels / (die[2] - die[0])
    width = arguments.pixels
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = (24, 24, 32)

    def fill(x0, y0, x1, y1, colour):
        left, right = int((x0 - die[0]) * scale), max(int((x0 - die[0]) * scale) + 1, int((x1 - die[0]) * scale))
        bottom, top = int((y0 - die[1]) * scale), max(int((y0 - die[1]) * scale) + 1, int((y1 - die[1]) * scale))
        image[max(bottom, 0):min(top, height), max(left, 0):min(right, width)] = colour

    # macros and partitions, then standard cells, then the islands on top
    spares = []
    for name, master, x, y, w, h in cells:
        if w * h > 100.0:
            fill(x, y, x + w, y + h, (70, 70, 90))
    for name, master, x, y, w, h in cells:
        if w * h <= 100.0 and not name.startswith("spare_"):
            colour = (60, 60, 60) if master.startswith(("TAP", "FILL", "DECAP")) else (150, 150, 150)
            fill(x, y, x + w, y + h, colour)
        elif name.startswith("spare_"):
            spares.append((x + w / 2, y + h / 2))
    if not spares:
        sys.exit(f"spare_map: no spare cell in {arguments.def_file}")
    mark = max(1.0, 3.0 / scale)
    for x, y in spares:
        fill(x - mark, y - mark, x + mark, y + mark, (230, 30, 30))
    for x0, y0, x1, y1 in arguments.box:
        line = 1.0 / scale
        fill(x0, y0, x1, y0 + line, (240, 220, 40))
        fill(x0, y1 - line, x1, y1, (240, 220, 40))
        fill(x0, y0, x0 + line, y1, (240, 220, 40))
        fill(x1 - line, y0, x1, y1, (240, 220, 40))

    write_png(arguments.output, image)
    print(f"spare_map: {len(spares)} spare cells marked of {len(cells)} components, {arguments.output}")


if __name__ == "__main__":
    main()
