#!/usr/bin/env python3
# Pin edges from the port list

import fnmatch
import json
import os
import re
import sys

WEST = ["clk_core", "rst_core_n", "smp_*", "scan_en", "test_mode", "scan_core_*"]
EAST = ["pclk", "presetn", "apb_*", "irq", "clk_fab", "rst_fab_n", "axis_*", "scan_pclk_*", "scan_fab_*"]
HELD_PINS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "footprint_release_1_1_1.txt")


def ports(netlist):
    text = open(netlist).read()
    header = re.search(r"module dph_top\s*\((.*?)\);", text, re.S).group(1)
    names = [name.strip() for name in header.split(",")]
    widths = dict((name, (int(high), int(low))) for high, low, name in
                  re.findall(r"^\s*(?:input|output)\s*\[(\d+):(\d+)\]\s*(\w+)\s*;", text, re.M))
    return names, widths


def bits(name, widths):
    if name not in widths:
        return [name]
    high, low = widths[name]
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def held_pins(path):
    """Return each signal pin's layer and rectangle from a footprint reference."""
    held = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["pin"]:
            name = words[1] if words[3] == "SIGNAL" else None
        elif words[:1] == ["rect"] and name:
            if name in held:
                sys.exit(f"pins: {name} has more than one shape in {path}")
            held[name] = (words[1], *[float(value) for value in words[2:6]])
    if not held:
        sys.exit(f"pins: no signal pin read from {path}")
    return held


def main():
    flow_dir = sys.argv[1]
    plan = json.load(open(os.path.join(flow_dir, "floorplan.json")))
    names, widths = ports(os.path.join(flow_dir, "synth.v"))
    west = [name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in WEST)]
    east = [name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in EAST)]
    stray = sorted(set(names) - set(west) - set(east))
    if stray:
        sys.exit(f"pins: no edge for {' '.join(stray)}")

    print(f"pins: {len(west)} ports on the west edge, {len(east)} on the east edge")

    # Hold every signal pin where release 1.1.1 put it, on the edges above, so that the block keeps its footprint in
    # the chip. Release 1.1.1 placed them with the clocks in short windows at mid-height.
    held = held_pins(HELD_PINS)
    signals = [bit for name in west + east for bit in bits(name, widths)]
    missing = sorted(set(signals) - set(held))
    extra = sorted(set(held) - set(signals))
    if missing or extra:
        sys.exit(f"pins: the held footprint lacks {' '.join(missing)} and has no port for {' '.join(extra)}")
    die = plan["die"]
    with open(os.path.join(flow_dir, "pin_places.tcl"), "w") as out:
        out.write("set held_pins {\n")
        for name in signals:
            layer, x1, y1, x2, y2 = held[name]
            if not (x1 == die[0] or x2 == die[2]):
                sys.exit(f"pins: the held pin {name} is not on the west or east edge")
            out.write(f"  {{{name} {layer} {(x1 + x2) / 2:.3f} {(y1 + y2) / 2:.3f} {x2 - x1:.3f} {y2 - y1:.3f}}}\n")
        out.write("}\n")
    plan["pins"] = {"west": west, "east": east}
    json.dump(plan, open(os.path.join(flow_dir, "floorplan.json"), "w"), indent=1)


if __name__ == "__main__":
    main()
