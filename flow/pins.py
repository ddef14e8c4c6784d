#!/usr/bin/env python3
# Pin edges from the port list

import fnmatch
import json
import os
import re
import sys

WEST = ["clk_core", "rst_core_n", "smp_*", "scan_en", "test_mode", "scan_core_*"]
EAST = ["pclk", "presetn", "apb_*", "irq", "clk_fab", "rst_fab_n", "axis_*", "scan_pclk_*", "scan_fab_*"]
CLOCK_WINDOW = 10.0
CLOCK_SPACING = 40.0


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


def main():
    flow_dir = sys.argv[1]
    plan = json.load(open(os.path.join(flow_dir, "floorplan.json")))
    names, widths = ports(os.path.join(flow_dir, "synth.v"))
    west = [name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in WEST)]
    east = [name for name in names if any(fnmatch.fnmatch(name, pattern) for pattern in EAST)]
    stray = sorted(set(names) - set(west) - set(east))
    if stray:
        sys.exit(f"pins: no edge for {' '.join(stray)}")

    # Keep each clock in a short window at mid-height, in line with the centre channel and its gate.
    middle = (plan["die"][1] + plan["die"][3]) / 2
    clocks = {"clk_core": ("left", middle), "clk_fab": ("right", middle + CLOCK_SPACING / 2),
              "pclk": ("right", middle - CLOCK_SPACING / 2)}
    print(f"pins: {len(west)} ports on the west edge, {len(east)} on the east edge")

    with open(os.path.join(flow_dir, "pin_places.tcl"), "w") as out:
        for clock, (edge, y) in clocks.items():
            out.write(f"set_io_pin_constraint -region {edge}:{y - CLOCK_WINDOW / 2:.2f}-{y + CLOCK_WINDOW / 2:.2f} "
                      f"-pin_names {{{clock}}}\n")
        for edge, group in (("left", west), ("right", east)):
            others = [bit for name in group if name not in clocks for bit in bits(name, widths)]
            out.write(f"set_io_pin_constraint -region {edge}:* -pin_names {{{' '.join(others)}}}\n")
    plan["pins"] = {"west": west, "east": east}
    json.dump(plan, open(os.path.join(flow_dir, "floorplan.json"), "w"), indent=1)


if __name__ == "__main__":
    main()
