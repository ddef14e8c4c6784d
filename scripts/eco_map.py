#!/usr/bin/env python3
# Map of a metal-only ECO

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (245, 245, 245)
CELL = (200, 200, 200)
MACRO = (150, 150, 170)
USED = (220, 30, 30)
SPARE = (120, 120, 120)
LAYERS = {"met1": (40, 160, 60), "met2": (40, 90, 220), "met3": (230, 140, 20), "met4": (150, 40, 180)}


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


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                                re.S | re.M):
            sizes[master] = (float(width), float(height))
    return sizes


def net_wires(text, names, units):
    """Give each named net's routed segments as (layer, x1, y1, x2, y2) in um."""
    section = text[text.index("\nNETS"):text.index("END NETS")]
    wires = {}
    for statement in section.split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in names:
            continue
        segments = []
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(met\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)",
                                        statement):
            previous = None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = previous[0] if x == "*" else int(x) / units
                y = previous[1] if y == "*" else int(y) / units
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y))
                previous = (x, y)
        wires[head.group(1)] = segments
    return wires


def main():
    parser = argparse.ArgumentParser(description="Draw the cells and wires of a metal-only ECO on its part of the die.")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the ECO'd layout")
    parser.add_argument("--log", required=True, help="the ECO's log, whose 'nets to route' line names the nets")
    parser.add_argument("--used-spares", required=True, help="the spare cells that the ECO used")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell or macro sizes")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        default=(4480.0, 420.0, 4960.0, 920.0), help="part of the die drawn, in um")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    found = re.search(r"^eco: \d+ nets to route: (.*)$", open(options.log).read(), re.M)
    if not found:
        fail(f"no 'nets to route' line in {options.log}")
    nets = set(name.replace("\\", "") for name in found.group(1).split())
    used = [line.split("\t")[0] for line in open(options.used_spares).read().splitlines() if line.strip()]
    sizes = read_sizes(options.lef)
    text = open(options.layout).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wires = net_wires(text.replace("\\", ""), nets, units)
    missing = sorted(nets - set(wires))
    if missing:
        fail(f"nets not in the layout: {', '.join(missing)}")

    x1, y1, x2, y2 = options.window
    scale = options.um_per_pixel
    width = int((x2 - x1) / scale) + 1
    height = int((y2 - y1) / scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(left, bottom, right, top, colour):
        for y in range(max(0, int((bottom - y1) / scale)), min(height, int((top - y1) / scale) + 1)):
            row = (height - 1 - y) * width
            for x in range(max(0, int((left - x1) / scale)), min(width, int((right - x1) / scale) + 1)):
                pixels[row + x] = colour

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    drawn = {"used": 0, "spare": 0}
    used_boxes = []
    for statement in section.split(";")[1:]:
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        place = re.search(r"\( (-?\d+) (-?\d+) \)", statement)
        if place is None or master not in sizes or re.search(r"__(fill|tap|decap)", master):
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        size = sizes[master]
        if x + size[0] < x1 or x > x2 or y + size[1] < y1 or y > y2:
            continue
        colour = MACRO if master.startswith("sky130_sram") else CELL
        if name in used:
            colour = USED
            drawn["used"] += 1
            used_boxes.append((x, y, x + size[0], y + size[1]))
        elif name.startswith("spare_"):
            colour = SPARE
            drawn["spare"] += 1
        margin = 2.0 if colour == USED else 0.0
        fill(x - margin, y - margin, x + size[0] + margin, y + size[1] + margin, colour)
    if drawn["used"] != len(used):
        fail(f"{drawn['used']} of {len(used)} used spares inside the window")

    segments = 0
    for net in sorted(wires):
        for layer, ax, ay, bx, by in wires[net]:
            half = scale
            fill(min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half, LAYERS[layer])
            segments += 1
    for left, bottom, right, top in used_boxes:
        fill(left - 2.0, bottom - 2.0, right + 2.0, top + 2.0, USED)
    write_png(options.out, width, height, pixels)
    print(f"eco map: {len(wires)} nets with {segments} wire segments, {drawn['used']} used and {drawn['spare']} free "
          f"spare cells drawn into {options.out} ({width} x {height})")


if __name__ == "__main__":
    main()
