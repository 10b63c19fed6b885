#!/usr/bin/env python3
"""Draw a block's static drop, from sign-off's per-pin voltage file, as a PNG and list the worst pins."""

import argparse
import csv
import re
import struct
import sys
import zlib

# Colour scale from no drop (white) through yellow to the top of the scale (dark red)
STOPS = [(0.0, (255, 255, 255)), (0.25, (255, 240, 150)), (0.5, (250, 170, 60)),
         (0.75, (220, 60, 30)), (1.0, (110, 0, 0))]
MACRO = (200, 200, 200)
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_pins(path, supply):
    """Drop in mV at every pin: its distance from the net's nominal voltage."""
    pins = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            sys.exit(f"drop_map: {path} does not start with the voltage file's header")
        for number, row in enumerate(rows, 2):
            if len(row) != len(HEADER):
                sys.exit(f"drop_map: {path}:{number}: unparsed line: {','.join(row)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                sys.exit(f"drop_map: {path}:{number}: unparsed line: {','.join(row)}")
            pins.append((row[0], x, y, volts))
    if not pins:
        sys.exit(f"drop_map: {path} lists no pin")
    return [(name, x, y, abs(volts - supply) * 1000.0) for name, x, y, volts in pins]


def macro_boxes(def_path, lef_paths):
    """Outlines (um) of the placed instances of every macro that a LEF sizes."""
    sizes = {}
    for lef in lef_paths:
        with open(lef) as handle:
            name = None
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("drop_map: the LEFs size no macro")
    boxes = []
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"drop_map: {def_path} has no units")
    dbu = float(units.group(1))
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)",
                                          text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height))
    if not boxes:
        sys.exit(f"drop_map: {def_path} places no macro that the LEFs size")
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[row * width:(row + 1) * width] for v in rgb)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--supply", type=float, required=True, help="the net's nominal voltage, 0 for ground")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--pixel-um", type=float, default=0.54, help="edge of one pixel in um")
    parser.add_argument("--worst", type=int, default=8, help="pins to list")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--def", dest="def_path", help="the layout's DEF, to draw its macros grey")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that size the macros")
    args = parser.parse_args()

    pins = read_pins(args.voltages, args.supply)
    width = int(args.die[0] / args.pixel_um) + 1
    height = int(args.die[1] / args.pixel_um) + 1
    worst = [0.0] * (width * height)
    for _, x, y, drop in pins:
        column, row = int(x / args.pixel_um), int(y / args.pixel_um)
        if not (0 <= column < width and 0 <= row < height):
            sys.exit(f"drop_map: a pin at ({x}, {y}) lies outside the die")
        index = (height - 1 - row) * width + column
        worst[index] = max(worst[index], drop)
    if args.png:
        pixels = [colour(drop / args.scale_mv) for drop in worst]
        for x1, y1, x2, y2 in macro_boxes(args.def_path, args.lef) if args.def_path else []:
            for row in range(int(y1 / args.pixel_um), min(height, int(y2 / args.pixel_um))):
                for column in range(int(x1 / args.pixel_um), min(width, int(x2 / args.pixel_um))):
                    pixels[(height - 1 - row) * width + column] = MACRO
        write_png(args.png, pixels, width, height)

    drops = sorted(drop for _, _, _, drop in pins)
    print(f"{args.voltages}: {len(pins)} pins, worst {drops[-1]:.3f} mV, "
          f"median {drops[len(drops) // 2]:.4f} mV, {sum(d > 1.0 for d in drops)} pins above 1 mV")
    listed = set()
    for name, x, y, drop in sorted(pins, key=lambda pin: -pin[3]):
        if name.startswith(("FILLER", "PHY_EDGE", "TAP")) or name in listed:
            continue
        listed.add(name)
        print(f"  {drop:6.3f} mV  ({x:8.3f}, {y:7.3f})  {name}")
        if len(listed) == args.worst:
            break


if __name__ == "__main__":
    main()
