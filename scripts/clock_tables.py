#!/usr/bin/env python3
# Clock plan tables from a clock report

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
BUDGET_ROW = re.compile(r"^(.*?)\s+(\S+)\s+(rise|fall)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$")
TRACE_ROW = re.compile(r"^(\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+)?\s*([\d.]+)$")


def fail(message):
    print(f"clock tables: {message}")
    print("FAIL")
    sys.exit(1)


def budget_rows():
    done = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "clock_budget.py")], cwd=ROOT,
                          capture_output=True, text=True)
    if done.returncode != 0:
        fail(f"the budget script stopped: {done.stdout[-400:]} {done.stderr[-400:]}")
    rows = [BUDGET_ROW.match(line) for line in done.stdout.splitlines()]
    rows = [(row.group(1).strip(), row.group(2), float(row.group(6))) for row in rows if row]
    if len(rows) < 8:
        fail(f"only {len(rows)} budget rows read")
    return rows


def report_section(text, title):
    start = text.find(title)
    if start < 0:
        fail(f"the report has no section '{title}'")
    lines = text[start:].splitlines()[1:]
    section = []
    for line in lines:
        if not line.strip():
            break
        section.append(line)
    return section


def trunk_trace(text):
    section = report_section(text, "clock path of the latest sink behind the trunk gate")
    cells = []
    sink = None
    for line in section[1:]:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "sink":
            sink = (fields[0], float(fields[2]))
            continue
        if len(fields) != 5:
            fail(f"unparsed trace line: {line}")
        cells.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if sink is None or not cells:
        fail("the trace has no sink")
    return cells, sink


def trunk_table(text):
    section = report_section(text, "trunk stage input")
    inputs = {}
    levels = {}
    for line in section:
        fields = line.split()
        if fields[0] == "level":
            continue
        if fields[0] in ("split", "branch", "leaf") and len(fields) == 6:
            levels[fields[0]] = [float(value) for value in fields[1:5]]
        elif fields[:2] == ["root", "gate"] and len(fields) == 8:
            levels[fields[2]] = [float(value) for value in fields[3:7]]
        elif len(fields) in (2, 3):
            inputs[fields[0]] = float(fields[1])
        else:
            fail(f"unparsed trunk line: {line}")
    needed = ["u_gate_trunk.u_cell/CLK"] + [f"clock_trunk_{stage}/A" for stage in range(1, 5)]
    if any(name not in inputs for name in needed) or "branch" not in levels:
        fail("the trunk table lacks a stage or the branch level")
    return [inputs[name] for name in needed], levels


def measured_stages(text, cells, sink):
    trunk, levels = trunk_table(text)
    names = [cell[0] for cell in cells]
    inputs = {cell[0]: cell[2] for cell in cells}
    try:
        branch = next(i for i, name in enumerate(names) if re.fullmatch(r"clock_branch_\d+", name))
        leaf = next(i for i, name in enumerate(names) if re.fullmatch(r"clock_leaf_\d+_\d+", name))
        clone = next(i for i, cell in enumerate(cells) if "dlclkp" in cell[1] and i > 0)
        tap = max(i for i, name in enumerate(names) if re.fullmatch(r"clock_trunk_\d+", name))
    except (ValueError, StopIteration):
        fail("the trace lacks a trunk stage, branch, leaf or clone: " + " ".join(names))
    stages = [trunk[0]] + [trunk[k + 1] - trunk[k] for k in range(4)] + [levels["branch"][1] - trunk[4]]
    stages.append(inputs[names[branch + 1]] - inputs[names[branch]])
    stages.append(inputs[names[clone]] - inputs[names[leaf]])
    stages.append(sink[1] - inputs[names[clone]])
    padding = (inputs[names[branch]] - inputs[names[tap + 1]]) + (inputs[names[leaf]] - inputs[names[branch + 1]])
    return stages, padding, names[tap]


def list_table(header, rows, widths=None):
    out = [".. list-table::", "   :header-rows: 1"]
    if widths:
        out.append("   :widths: " + " ".join(str(width) for width in widths))
    out.append("")
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the clock plan's stage and region tables from a clock report.")
    parser.add_argument("--report", required=True, help="routed clock report of make clock-report")
    parser.add_argument("--run", required=True, help="name of the run that made the report")
    parser.add_argument("--out", default=os.path.join(ROOT, "runs"))
    options = parser.parse_args()
    if not os.path.isfile(options.report):
        fail(f"no report {options.report}")
    text = open(options.report).read()
    if "stage: routed, extracted parasitics" not in text:
        fail("the report is not of a routed layout with extracted parasitics")
    note = f".. Generated by scripts/clock_tables.py from the clock report of run {options.run}. Do not edit.\n\n"

    # stage budget against the trace
    budget = budget_rows()
    cells, sink = trunk_trace(text)
    stages, padding, tap = measured_stages(text, cells, sink)
    if len(budget) != len(stages):
        fail(f"{len(budget)} budget stages against {len(stages)} measured")
    rows = [[name, cell, f"{delay:.2f}", f"{measured:.3f}"] for (name, cell, delay), measured in zip(budget, stages)]
    rows.append([f"delay cells on the path, which taps {tap}", "", "", f"{padding:.3f}"])
    rows.append(["insertion to the latest sink behind the trunk gate", "",
                 f"{sum(row[2] for row in budget):.2f}", f"{sink[1]:.3f}"])
    print(f"clock tables: {len(rows)} stage rows, latest trunk-fed sink {sink[0]} at {sink[1]:.3f} ns")
    with open(os.path.join(options.out, "clock_stages.inc"), "w") as out:
        out.write(note + list_table(["Stage", "Driving cell", "Budget (ns)", f"Measured, run {options.run} (ns)"], rows))

    # arrivals by region, with the gate clones' spread
    regions = report_section(text, "late arrivals at the clock pins of registers and macros")
    gates = {}
    for line in report_section(text, "gate clones"):
        fields = line.split()
        if len(fields) == 4 and fields[0] != "gate":
            gates[fields[0]] = fields[1:]
    rows = []
    for line in regions[1:]:
        if line.startswith("clk_core sinks on the falling edge"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"unparsed region line: {line}")
        region, registers, macros, first, last, skew = fields
        clones = gates.get(region)
        clone_text = f"{clones[0]}, {clones[1]} to {clones[2]}" if clones else ""
        rows.append([region, f"{registers} / {macros}", f"{first} to {last}", skew, clone_text])
    figures = {name: value for name, value in re.findall(r"^figure (\S+)\s+([\d.]+)", text, re.M)}
    for name in ("clk_core_insertion", "clk_core_skew", "regional_gate_spread", "regional_gate_share"):
        if name not in figures:
            fail(f"the report has no figure {name}")
    print(f"clock tables: {len(rows)} regions")
    with open(os.path.join(options.out, "clock_regions.inc"), "w") as out:
        out.write(note)
        out.write(f"Run {options.run}, ``make clock-report`` on the ECO'd routed layout with the kit's maximum extraction "
                  "rules, at ss with the 5% late derate. The SRAM clock pins' figures rest on the macros' typical-only "
                  "views and are estimates.\n\n")
        out.write(list_table(["Region", "Registers / SRAM clock pins", "Arrivals (ns)", "Skew (ns)",
                              "Gate clones: count, arrivals (ns)"], rows))
        out.write("\n" + list_table(["Figure", "Target", f"Run {options.run}"], [
            ["``clk_core`` insertion, every sink", "at most 4.0 ns", f"{figures['clk_core_insertion']} ns"],
            ["``clk_core`` skew", "at most 0.7 ns", f"{figures['clk_core_skew']} ns"],
            ["spread over every regional gate and clone", "at most 0.25 ns", f"{figures['regional_gate_spread']} ns"],
            ["``clk_core`` registers behind a regional gate", "at least 90%", f"{figures['regional_gate_share']}%"],
        ]))
    print("PASS")


if __name__ == "__main__":
    main()
