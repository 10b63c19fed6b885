#!/usr/bin/env python3
"""Draw the top's global-routing overflow over its floorplan as a PNG."""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
DIE = (232, 232, 232)
TILE = (170, 190, 215)
BAND = (245, 230, 200)
OVERFLOW = (200, 0, 0)


def geometry(path):
    values = {}
    with open(path) as text:
        for line in text:
            match = re.fullmatch(r"set (\w+) (-?[0-9.]+)\s*", line)
            if not match:
                sys.exit(f"congestion_map: unreadable line in {path}: {line.strip()}")
            values[match.group(1)] = float(match.group(2))
    for name in ("die_width", "die_height", "tile_width", "tile_height", "tile_x0", "tile_step",
                 "south_y", "north_y", "spine_y0", "spine_y1"):
        if name not in values:
            sys.exit(f"congestion_map: {path} has no {name}")
    return values


def overflow_boxes(path):
    with open(path) as text:
        report = text.read()
    boxes = []
    for block in report.split("violation type:")[1:]:
        usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if not usage or not box:
            sys.exit(f"congestion_map: unreadable entry in {path}: {block.strip()[:80]}")
        boxes.append(tuple(float(value) for value in box.groups()) + (int(usage.group(2)) - int(usage.group(1)),))
    return boxes


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True, help="floorplan_geometry.tcl of the top")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    plan = geometry(args.geometry)
    boxes = overflow_boxes(args.report)
    scale = args.scale
    width = int(plan["die_width"] * scale) + 1
    height = int(plan["die_height"] * scale) + 1
    pixels = [[DIE] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, grow=0):
        left = max(0, int(x0 * scale) - grow)
        right = min(width - 1, int(x1 * scale) + grow)
        low = max(0, int(y0 * scale) - grow)
        high = min(height - 1, int(y1 * scale) + grow)
        for y in range(low, high + 1):
            row = pixels[height - 1 - y]
            for x in range(left, right + 1):
                row[x] = colour

    fill(0, plan["spine_y0"], plan["die_width"], plan["spine_y1"], BAND)
    for column in range(4):
        x = plan["tile_x0"] + column * plan["tile_step"]
        for y in (plan["south_y"], plan["north_y"]):
            fill(x, y, x + plan["tile_width"], y + plan["tile_height"], TILE)
    for x0, y0, x1, y1, _ in boxes:
        fill(x0, y0, x1, y1, OVERFLOW, grow=2)
    write_png(args.out, width, height, pixels)
    total = sum(box[4] for box in boxes)
    print(f"congestion_map: {len(boxes)} gcells over capacity by {total} tracks in all, drawn in {args.out}")


if __name__ == "__main__":
    main()
