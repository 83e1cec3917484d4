#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : placement picture with the spare groups marked
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import numpy

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_([gr]\d+)_")


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells, macros and spare groups of a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    with open(arguments.def_file) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        sys.exit("spare_picture: no units, die area or components in the DEF")
    scale = float(units.group(1))
    die_width = (int(die.group(3)) - int(die.group(1))) / scale
    die_height = (int(die.group(4)) - int(die.group(2))) / scale
    pixel = die_width / arguments.width
    height = int(round(die_height / pixel))

    density = numpy.zeros((height, arguments.width))
    macros = []
    groups = {}
    for line in components.group(1).splitlines():
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            sys.exit(f"spare_picture: {master} is in no LEF")
        width, tall = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        x0, y0 = int(x) / scale, int(y) / scale
        spare = SPARE.match(name.lstrip("\\"))
        if spare:
            box = groups.setdefault(spare.group(1), [x0, y0, x0 + width, y0 + tall])
            box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x0 + width), max(box[3], y0 + tall)]
        elif width * tall > 10000.0:
            macros.append((x0, y0, x0 + width, y0 + tall))
        elif "fill" not in master and "tapvpwrvgnd" not in master:
            column = min(arguments.width - 1, int((x0 + width / 2) / pixel))
            row = min(height - 1, int((die_height - y0 - tall / 2) / pixel))
            density[row, column] += width * tall

    # Cells as shades of grey by their share of a pixel, macros in blue and
    # groups in red, three pixels at least so that each shows
    image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
    shade = numpy.clip(density / (pixel * pixel), 0.0, 1.0)
    image[:, :, :] = (40 + 160 * shade)[:, :, None].astype(numpy.uint8)
    for x0, y0, x1, y1 in macros:
        image[int((die_height - y1) / pixel):int((die_height - y0) / pixel), int(x0 / pixel):int(x1 / pixel)] = (70, 90, 150)
    for x0, y0, x1, y1 in groups.values():
        column = int((x0 + x1) / 2 / pixel)
        row = int((die_height - (y0 + y1) / 2) / pixel)
        half_x = max(3, int((x1 - x0) / pixel / 2) + 1)
        half_y = max(3, int((y1 - y0) / pixel / 2) + 1)
        image[max(0, row - half_y):row + half_y + 1, max(0, column - half_x):column + half_x + 1] = (230, 40, 40)
    write_png(arguments.picture, image)
    print(f"spare_picture: {len(groups)} groups, {len(macros)} macros, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
