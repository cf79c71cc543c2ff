#!/usr/bin/env python3
# ============================================================
# congestion_map.py  PNG of a global-route congestion heat map
# ============================================================
#
# Usage: congestion_map.py HEATMAP.csv LAYOUT.def OUT.png
#
# The heat map gives each gcell's routing usage in percent. Macros are
# drawn grey, since the map counts their blocked layers as full.

import os
import re
import struct
import sys
import zlib

WIDTH = 600


def read_heatmap(path):
    cells = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            x0, y0, x1, y1, value = (float(field) for field in line.split(","))
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"congestion_map.py: {path} holds no gcell")
    return cells


def macro_size(name):
    # The kit's LEF of the macro gives its size.
    lef = os.path.join(os.environ["SRAM_DIR"], "lef", name + ".lef")
    with open(lef) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not match:
        sys.exit(f"congestion_map.py: {lef} gives no size")
    return float(match.group(1)), float(match.group(2))


def read_macros(path):
    sizes = {}
    units = 1000.0
    die = None
    boxes = []
    component = re.compile(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = component.match(line)
            if match:
                if match.group(1) not in sizes:
                    sizes[match.group(1)] = macro_size(match.group(1))
                width, height = sizes[match.group(1)]
                x, y = float(match.group(2)) / units, float(match.group(3)) / units
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
    if die is None or len(boxes) != 8:
        sys.exit(f"congestion_map.py: {path} gives no die or not eight macros")
    return die, boxes


def colour(value):
    # Blue below half, green to yellow to red from 50% to 100%, white above.
    if value > 100.0:
        return (255, 255, 255)
    if value < 50.0:
        return (30, 40, 120)
    share = (value - 50.0) / 50.0
    if share < 0.5:
        return (int(510 * share), 200, 40)
    return (255, int(200 * (2.0 - 2.0 * share)), 40)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__ or "usage: congestion_map.py HEATMAP.csv LAYOUT.def OUT.png")
    cells = read_heatmap(sys.argv[1])
    (die_width, die_height), macros = read_macros(sys.argv[2])
    scale = WIDTH / die_width
    height = int(die_height * scale) + 1
    pixels = [[(0, 0, 0)] * WIDTH for _ in range(height)]

    def fill(box, rgb):
        x0, y0, x1, y1 = box
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(WIDTH, int(x1 * scale) + 1)):
                line[column] = rgb

    for x0, y0, x1, y1, value in cells:
        fill((x0, y0, x1, y1), colour(value))
    for box in macros:
        fill(box, (110, 110, 110))

    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(sys.argv[3], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    hot = sum(1 for cell in cells if cell[4] > 100.0)
    print(f"congestion_map.py: {len(cells)} gcells, {hot} above 100%, picture {WIDTH} x {height} px")


if __name__ == "__main__":
    main()
