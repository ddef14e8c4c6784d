#!/usr/bin/env python3
# Map of the cells that an ECO added

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (235, 235, 235)
OUTLINE = (60, 60, 60)
MACRO = (150, 150, 170)
GATE = (220, 30, 30)
REGISTER = (30, 60, 220)


def fail(message):
    print(f"eco map: {message}")
    print("FAIL")
    sys.exit(1)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the die, its macros and the cells that an ECO added.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the ECO'd layout")
    parser.add_argument("--released", required=True, help="list of the released layout's cells")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, for its size")
    parser.add_argument("--um-per-pixel", type=float, default=5.0)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    released = set(open(options.released).read().split())
    text = open(options.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = {}
    for path in options.macro_lef:
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[master] = (float(width), float(height))
    if len(sizes) < len(options.macro_lef):
        fail("a macro LEF gives no size")
    if "COMPONENTS" not in text:
        fail("the DEF has no COMPONENTS section")
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    scale = options.um_per_pixel
    width = int(die[2] / scale) + 1
    height = int(die[3] / scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(0, int(y1 / scale)), min(height, int(y2 / scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int(x1 / scale)), min(width, int(x2 / scale) + 1)):
                pixels[row + x] = colour

    added = []
    for statement in section.split(";")[1:]:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        place = re.search(r"\( (-?\d+) (-?\d+) \)", statement)
        if place is None:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        if master in sizes:
            fill(x, y, x + sizes[master][0], y + sizes[master][1], MACRO)
        elif name not in released and "fill_" not in master:
            added.append((x, y, re.search(r"__s?e?df", master) is not None))
    for x, y, register in added:
        reach = 12 if register else 6
        fill(x - reach, y - reach, x + reach, y + reach, REGISTER if register else GATE)
    fill(0, 0, die[2], scale, OUTLINE)
    fill(0, die[3] - scale, die[2], die[3], OUTLINE)
    fill(0, 0, scale, die[3], OUTLINE)
    fill(die[2] - scale, 0, die[2], die[3], OUTLINE)
    write_png(options.out, width, height, pixels)
    print(f"eco map: {len(added)} added cells drawn, {sum(1 for item in added if item[2])} of them registers, "
          f"into {options.out} ({width} x {height})")


if __name__ == "__main__":
    main()
