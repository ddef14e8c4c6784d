#!/usr/bin/env python3
# Die and core from the synthesised area

import json
import math
import os
import re
import sys

PDK_CELLS = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
CELL_PREFIX = "sky130_fd_sc_hd__"
UTILISATION = 0.45
ASPECT = 4.0
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
GCELL = 6.9
BANK_HEIGHT = 416.54
EDGE_MARGIN = 10.0
SIDE_MARGIN = 10.0

# Release 2.0 keeps release 1.1.1's outline and pins, so the core is held at its rows and sites and the area only
# reports the utilisation that they give.
CORE_ROWS = 455
CORE_SITES = 10740
UTILISATION_CEILING = 0.50


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+) ;", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path):
    text = open(path).read()
    return re.findall(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", text, re.M)


def residue(value):
    return value % GCELL


def align_to_gcell(value, wanted, tolerance):
    offset = residue(value) - wanted
    return abs(offset) <= tolerance


def main():
    flow_dir = sys.argv[1]
    macro_dir = os.path.join(flow_dir, "macros")
    sizes = lef_sizes([PDK_CELLS] + [os.path.join(macro_dir, f) for f in os.listdir(macro_dir) if f.endswith(".lef")])

    # sum cells, with each flop at its scan twin's size
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, _ in netlist_masters(os.path.join(flow_dir, "synth.v")):
        if master not in sizes:
            continue
        scan_twin = CELL_PREFIX + "s" + master[len(CELL_PREFIX):]
        if master.startswith(CELL_PREFIX) and scan_twin in sizes and not master.startswith(CELL_PREFIX + "s"):
            master = scan_twin
            flops += 1
        width, height = sizes[master]
        if master.startswith(CELL_PREFIX):
            cell_area += width * height
        else:
            macro_area += width * height
    core_area = (cell_area + macro_area) / UTILISATION
    print(f"floorplan: cells {cell_area:.0f} um2 ({flops} scan flops), macros {macro_area:.0f} um2, core {core_area:.0f} um2")

    # Put the core's bottom edge where the south banks' top edges, whole routing cells above it, fall just above a routing
    # cell boundary, about 0.8 um.
    bottom_rows = round(EDGE_MARGIN / ROW_HEIGHT)
    candidates = [k for k in range(bottom_rows - 4, bottom_rows + 5) if align_to_gcell(k * ROW_HEIGHT + BANK_HEIGHT, 0.8, 0.4)]
    if not candidates:
        sys.exit("floorplan: no bottom margin puts the south banks on the routing grid")
    bottom_rows = min(candidates, key=lambda k: abs(k * ROW_HEIGHT - EDGE_MARGIN))
    core_bottom = round(bottom_rows * ROW_HEIGHT, 3)

    # Pick the row count nearest the height that gives a 4:1 die around the core that puts the core's top edge on the
    # same grid, and with it the north banks' outer edges, whole routing cells below.
    core_left = math.ceil(SIDE_MARGIN / SITE_WIDTH) * SITE_WIDTH
    linear = 2 * ASPECT * core_bottom - 2 * core_left
    height = (-linear + math.sqrt(linear * linear + 4 * ASPECT * core_area)) / (2 * ASPECT)
    target_rows = round(height / ROW_HEIGHT)
    candidates = [n for n in range(target_rows - 3, target_rows + 4) if align_to_gcell(core_bottom + n * ROW_HEIGHT, 0.95, 0.65)]
    rows = min(candidates, key=lambda n: abs(n - target_rows)) if candidates else target_rows
    sites = math.ceil(core_area / (rows * ROW_HEIGHT) / SITE_WIDTH)
    print(f"floorplan: the synthesised area asks for {rows} rows of {sites} sites; the outline keeps "
          f"{CORE_ROWS} rows of {CORE_SITES}")
    rows, sites = CORE_ROWS, CORE_SITES
    if not align_to_gcell(core_bottom + rows * ROW_HEIGHT, 0.95, 0.65):
        sys.exit("floorplan: the held rows leave the north banks off the routing grid")
    print(f"floorplan: north banks' outer edge {residue(core_bottom + rows * ROW_HEIGHT):.2f} um above a routing cell boundary")
    core_height = rows * ROW_HEIGHT
    start_utilisation = (cell_area + macro_area) / (core_height * sites * SITE_WIDTH)
    print(f"floorplan: starting utilisation {100 * start_utilisation:.1f}%")
    if start_utilisation > UTILISATION_CEILING:
        sys.exit(f"floorplan: the cells and macros fill {100 * start_utilisation:.1f}% of the held core, "
                 f"over {100 * UTILISATION_CEILING:.0f}%")
    core_width = sites * SITE_WIDTH

    core = [round(core_left, 3), core_bottom, round(core_left + core_width, 3), round(core_bottom + core_height, 3)]
    die = [0.0, 0.0, round(core[2] + core_left, 3), round(core[3] + core_bottom, 3)]
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {core_width:.2f} x {core_height:.2f} um "
          f"({rows} rows of {sites} sites), aspect {die[2] / die[3]:.2f}")

    # outputs for the stage scripts and the checks
    plan = {"die": die, "core": core, "rows": rows, "sites": sites, "utilisation": UTILISATION,
            "cell_area_um2": cell_area, "macro_area_um2": macro_area}
    json.dump(plan, open(os.path.join(flow_dir, "floorplan.json"), "w"), indent=1)
    with open(os.path.join(flow_dir, "die.tcl"), "w") as out:
        out.write(f"set die_area {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set core_area {{{' '.join(f'{v:.3f}' for v in core)}}}\n")


if __name__ == "__main__":
    main()
