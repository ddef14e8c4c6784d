#!/usr/bin/env python3
# Worst paths from the sign-off's timing reports

import argparse
import os
import re
import sys


def fail(message):
    print(f"path excerpts: {message}")
    print("FAIL")
    sys.exit(1)


def read_paths(path):
    """Split a report of full clock-expanded paths into start, end, group, slack and the data stages."""
    if not os.path.exists(path):
        fail(f"missing report {path}")
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and slack):
            fail(f"a path in {path} lacks its start, end, group or slack")
        # The data stages run from the startpoint's clock pin to the data arrival line.
        stages = []
        launched = False
        for line in block.splitlines():
            if "data arrival time" in line:
                break
            cell = re.match(r"^(?:\s+\d+\s+[\d.]+)?\s+[\d.]+\s+(-?[\d.]+)\s+[\d.]+ [v^] (\S+) \((\S+)\)", line)
            if not cell:
                continue
            delay, pin, master = float(cell.group(1)), cell.group(2), cell.group(3).replace("sky130_fd_sc_hd__", "")
            if pin.startswith(start.group(1).split("/")[0] + "/"):
                launched = True
            if launched:
                stages.append((delay, pin, master))
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
        required = re.search(r"^\s+(-?[\d.]+)\s+data required time", block, re.M)
        clock = re.search(r"^.*\s(-?[\d.]+) [v^] " + re.escape(start.group(1)) + r"/CLK ", block, re.M)
        paths.append({"start": start.group(1), "end": end.group(1), "group": group.group(1),
                      "slack": float(slack.group(1)), "stages": stages,
                      "arrival": float(arrival.group(1)) if arrival else None,
                      "required": float(required.group(1)) if required else None,
                      "launch": float(clock.group(1)) if clock else None})
    if not paths:
        fail(f"no path in {path}")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Print the worst setup and hold paths of a sign-off run, briefly.")
    parser.add_argument("--signoff", required=True, help="the sign-off run's output folder")
    parser.add_argument("--setup", type=int, default=5, help="setup paths at ss in func")
    parser.add_argument("--hold", type=int, default=3, help="hold paths at ff in each mode")
    parser.add_argument("--dominant", type=int, default=3, help="largest stage delays shown for each path")
    options = parser.parse_args()

    plan = [("func", "ss_100C_1v60", "setup", options.setup), ("func", "ff_n40C_1v95", "hold", options.hold),
            ("shift", "ff_n40C_1v95", "hold", options.hold)]
    for mode, corner, check, count in plan:
        report = os.path.join(options.signoff, "timing", mode, corner, f"{check}.rpt")
        paths = sorted(read_paths(report), key=lambda item: item["slack"])[:count]
        print(f"{check} at {corner} in {mode}, the {len(paths)} worst of {report}")
        for item in paths:
            total = sum(delay for delay, _, _ in item["stages"])
            print(f"  slack {item['slack']:+.3f} ns  {item['group']}  {item['start']} -> {item['end']}  "
                  f"({len(item['stages'])} stages, {total:.3f} ns)")
            times = [(label, item[key]) for label, key in (("launch clock", "launch"), ("arrival", "arrival"),
                                                             ("required", "required")) if item[key] is not None]
            print("      " + ", ".join(f"{label} {value:.3f} ns" for label, value in times))
            for delay, pin, master in sorted(item["stages"], reverse=True)[:options.dominant]:
                print(f"      {delay:6.3f} ns  {pin} ({master})")


if __name__ == "__main__":
    main()
