#!/usr/bin/env python3
# Cells and routed wire of the worst path into the presum macro's read registers

import argparse
import os
import re
import subprocess
import sys


def routed_length(def_path, names):
    """Return the routed length in um of each named net, from the DEF's wiring."""
    wanted = set(names)
    lengths = {}
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in wanted:
            continue
        total = 0
        for segment in re.findall(r"(?:ROUTED|NEW)\s+\S+(.*?)(?=\n|NEW|;)", block):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    total += abs(x - last[0]) + abs(y - last[1])
                else:
                    x, y = int(x), int(y)
                last = (x, y)
        lengths[name] = total / units
    missing = wanted - set(lengths)
    if missing:
        raise RuntimeError(f"no wiring in {def_path} for {', '.join(sorted(missing))}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Report the worst path into the presum read registers.")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True, help="parasitics extracted with the max rules")
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    log = os.path.join(options.out, "read_path.log")
    environment = dict(os.environ, FLOW_DIR=options.flow_dir, LAYOUT_DEF=options.layout, SPEF=options.spef)
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-threads", "2", "-exit", "-no_init", "scripts/read_path.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800).returncode
    lines = open(log).read().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("Startpoint")), None)
    end = next((i for i, line in enumerate(lines) if start is not None and i > start and "slack" in line), None)
    arrival = next((i for i, line in enumerate(lines) if start is not None and i > start and "data arrival time" in line),
                   None)
    nets = [] if arrival is None else \
        [line.split()[-2] for line in lines[start:arrival] if line.rstrip().endswith("(net)")]
    if status != 0 or not nets or end is None:
        print(f"read path: the timer failed, see {log}")
        print("FAIL")
        sys.exit(1)
    lengths = routed_length(options.layout, nets)
    for line in lines[start:end + 1]:
        print(line)
    cells = sum(1 for line in lines[start:arrival] if re.search(r"\(sky130_fd_sc_hd__\w+\)", line))
    for name in nets:
        print(f"wire {name}: {lengths[name]:.1f} um")
    print(f"figure read_path_cells {cells}")
    print(f"figure read_path_wire_um {sum(lengths.values()):.1f}")


if __name__ == "__main__":
    main()
