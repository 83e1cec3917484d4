#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of global-route overflow
# ============================================================================
"""Draws the overflow of a congestion report over the die and its macros.

Usage: congestion_map.py DEF CONGESTION_REPORT PICTURE.png [--width PIXELS]
"""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise RuntimeError("DEF: no UNITS or DIEAREA in " + path)
    scale = float(units.group(1))
    macros = []
    for match in re.finditer(r"-\s+\S+\s+(sky130_sram_\S+)\s+.*?\+\s+(?:FIXED|PLACED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                             text):
        macros.append((match.group(1), int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)))
    return tuple(int(v) / scale for v in die.groups()), macros


SRAM_SIZES = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5),
    "sky130_sram_1kbyte_1rw1r_8x1024_8": (455.3, 446.46),
}


def read_markers(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    markers = re.findall(r"congestion:([0-9]+)\s*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", text)
    if "congestion" in text and not markers:
        raise RuntimeError("congestion report: no marker could be read in " + path)
    return [(int(m[0]), float(m[1]), float(m[2]), float(m[3]), float(m[4])) for m in markers]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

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
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    markers = read_markers(args.report)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    width = args.width
    height = int(round(width * die_height / die_width))
    per_pixel = die_width / width

    # Overflow summed on a pixel grid
    grid = [0.0] * (width * height)
    for over, x0, y0, x1, y1 in markers:
        px = min(width - 1, max(0, int(((x0 + x1) / 2 - die[0]) / per_pixel)))
        py = min(height - 1, max(0, int((die[3] - (y0 + y1) / 2) / per_pixel)))
        grid[py * width + px] += over
    peak = max(grid) if markers else 1.0

    pixels = bytearray([24, 24, 24] * (width * height))

    # Macros in grey, drawn first
    for master, x, y, orient in macros:
        w, h = SRAM_SIZES.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        for py in range(max(0, int((die[3] - y - h) / per_pixel)), min(height, int((die[3] - y) / per_pixel))):
            for px in range(max(0, int((x - die[0]) / per_pixel)), min(width, int((x + w - die[0]) / per_pixel))):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes([90, 90, 110])

    # Overflow from yellow to red, spread over a few pixels for legibility
    spread = 2
    for py in range(height):
        for px in range(width):
            value = grid[py * width + px]
            if value <= 0:
                continue
            level = min(1.0, (value / peak) ** 0.5)
            color = bytes([255, int(230 * (1.0 - level)), 0])
            for dy in range(-spread, spread + 1):
                for dx in range(-spread, spread + 1):
                    qx, qy = px + dx, py + dy
                    if 0 <= qx < width and 0 <= qy < height:
                        pixels[(qy * width + qx) * 3:(qy * width + qx) * 3 + 3] = color

    write_png(args.picture, width, height, pixels)
    print("congestion_map: %d markers, %d tracks over, picture %s (%d x %d)"
          % (len(markers), sum(m[0] for m in markers), args.picture, width, height))


if __name__ == "__main__":
    try:
        main()
    except (OSError, RuntimeError) as error:
        print("congestion_map: " + str(error), file=sys.stderr)
        sys.exit(1)
