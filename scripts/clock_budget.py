#!/usr/bin/env python3
# Clock budget from the Liberty tables

import argparse
import bisect
import json
import math
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
PREFIX = "sky130_fd_sc_hd__"
ARCS = {"sdlclkp_4": ("CLK", "GCLK"), "buf_2": ("A", "X"), "clkbuf_4": ("A", "X"), "clkbuf_8": ("A", "X"), "clkbuf_16": ("A", "X"),
        "clkdlybuf4s50_1": ("A", "X"), "clkinv_2": ("A", "Y"), "clkinv_8": ("A", "Y"), "clkinv_16": ("A", "Y")}
FLOPS = ("sdfrtp_1", "sdfrtp_2", "sdfstp_1", "sdfxtp_1", "dfrtp_1")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
DERATE = 1.05
TRUNK_UM = 3970.0
TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"\\]+')
CELL = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
BRACE = re.compile(r"[{}]")
WARNED = set()


class BudgetError(Exception):
    pass


def parse_group(text):
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    tokens = TOKEN.findall(re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "}":
            stack.pop()
            i += 1
        elif i + 2 < len(tokens) and tokens[i + 1] == ":":
            stack[-1]["attrs"][word] = tokens[i + 2].strip('"')
            i += 3
        elif i + 1 < len(tokens) and tokens[i + 1] == "(":
            close = tokens.index(")", i)
            args = [token.strip('"') for token in tokens[i + 2:close] if token != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": word, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1]["attrs"][word] = args
                i = close + 1
        else:
            i += 1
    return root["groups"][0]


def group_end(text, start):
    depth = 0
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise BudgetError("unbalanced braces in a Liberty cell")


def groups(group, kind, name=None):
    return [child for child in group["groups"] if child["type"] == kind and (name is None or child["args"] == [name])]


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",") if value.strip()]


def lookup(table, transition, load, label):
    rows, columns, values = table
    # Clamp a point off the table rather than extrapolate, and say so, since such a stage wants another cell.
    point = (min(max(transition, rows[0]), rows[-1]), min(max(load, columns[0]), columns[-1]))
    if point != (transition, load) and (label, round(transition, 3), round(load, 4)) not in WARNED:
        WARNED.add((label, round(transition, 3), round(load, 4)))
        print(f"warning: {label} at {transition:.3f} ns and {load:.4f} pF lies outside the table, clamped")

    # Interpolate inside the grid cell
    def bracket(axis, x):
        i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
        return i, (x - axis[i]) / (axis[i + 1] - axis[i])
    i, u = bracket(rows, point[0])
    j, v = bracket(columns, point[1])
    return ((1 - u) * (1 - v) * values[i][j] + u * (1 - v) * values[i + 1][j]
            + (1 - u) * v * values[i][j + 1] + u * v * values[i + 1][j + 1])


class Library:
    def __init__(self, paths):
        self.arcs, self.pins = {}, {}
        for path in paths:
            print(f"reading {path}", flush=True)
            with open(path) as handle:
                text = handle.read()
            for match in CELL.finditer(text):
                name = match.group(1)
                short = name[len(PREFIX):] if name.startswith(PREFIX) else name
                if short in ARCS or short in FLOPS or name.startswith("sky130_sram_"):
                    self.read_cell(short, parse_group(text[match.start():group_end(text, match.end() - 1)]))
        for short in sorted(set(ARCS) - set(self.arcs)) + [flop for flop in FLOPS if flop + "/CLK" not in self.pins]:
            print(f"warning: {PREFIX}{short} is not in the libraries")

    def read_cell(self, short, cell):
        for pin in groups(cell, "pin"):
            attrs, name = pin["attrs"], pin["args"][0]
            if attrs.get("direction") == "input" and (short not in ARCS or name == ARCS[short][0]):
                self.pins[f"{short}/{name}"] = {edge: float(attrs.get(f"{edge}_capacitance", attrs["capacitance"]))
                                                for edge in ("rise", "fall")}
        if short in ARCS:
            source, target = ARCS[short]
            timing = next(t for t in groups(groups(cell, "pin", target)[0], "timing")
                          if t["attrs"].get("related_pin") == source)
            arc = {"inverts": timing["attrs"]["timing_sense"] == "negative_unate"}
            for kind in TABLES:
                table = groups(timing, kind)[0]["attrs"]
                rows, columns = numbers(table["index_1"]), numbers(table["index_2"])
                flat = numbers(table["values"])
                arc[kind] = (rows, columns, [flat[k:k + len(columns)] for k in range(0, len(flat), len(columns))])
            self.arcs[short] = arc

    def pin(self, name, edge):
        if name not in self.pins:
            raise BudgetError(f"unknown load pin '{name}'")
        return self.pins[name][edge]


def read_layers(path):
    with open(path) as handle:
        found = re.findall(r"set_layer_rc\s+-layer\s+(\w+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", handle.read())
    return {layer: (float(ohm), float(farad)) for layer, farad, ohm in found}


def port_transition(spec):
    sdc, port = spec["sdc"], spec["port"]
    with open(os.path.join(ROOT, sdc)) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "set_input_transition" and re.search(rf"\b{re.escape(port)}\b", line):
                value = next(word for word in words[1:] if re.fullmatch(r"[\d.]+", word))
                print(f"input transition {float(value):.3f} ns, from {sdc}")
                return float(value)
    print(f"input transition {spec['default_ns']:.3f} ns, the default, since {sdc} sets none on {port}")
    return spec["default_ns"]


def check_stages(stages, library, layers):
    for number, stage in enumerate(stages, 1):
        label = f"stage {number} ({stage.get('name', 'unnamed')})"
        for field in ("name", "cell", "wire", "loads", "inverts"):
            if field not in stage:
                raise BudgetError(f"{label}: missing field '{field}'")
        for field in ("layer", "length_um", "shape") + (("branches",) if stage["wire"].get("shape") == "star" else ()):
            if field not in stage["wire"]:
                raise BudgetError(f"{label}: wire has no '{field}'")
        if stage["cell"] != "port" and stage["cell"] not in library.arcs:
            raise BudgetError(f"{label}: unknown cell '{stage['cell']}'")
        if stage["cell"] != "port" and library.arcs[stage["cell"]]["inverts"] != stage["inverts"]:
            raise BudgetError(f"{label}: 'inverts' disagrees with the library's {stage['cell']}")
        if stage["wire"]["layer"] not in layers or stage["wire"]["shape"] not in ("line", "star", "taps"):
            raise BudgetError(f"{label}: unknown layer or wire shape")
        for load in stage["loads"]:
            if "pin" not in load or "count" not in load:
                raise BudgetError(f"{label}: a load has no 'pin' or 'count'")
            library.pin(load["pin"], "rise")


def wire(spec, pins, count, layers):
    """Return the lumped load and the Elmore delay to the farthest pin."""
    ohm, farad = layers[spec["layer"]]
    length = spec["length_um"]

    # Divide the pins among equal star branches
    if spec["shape"] == "star":
        branches = spec["branches"]
        r, c = ohm * length, farad * length
        return branches * c + pins, r * (c / 2 + pins / branches)

    # Place the pins at the line's end or evenly along it
    taps = count if spec["shape"] == "taps" else 1
    r, c, each = ohm * length / taps, farad * length / taps, pins / taps
    elmore = sum(r * (c / 2 + (taps - 1 - k) * c + (taps - k) * each) for k in range(taps))
    return farad * length + pins, elmore


def walk(stages, library, layers, transition, edge="rise"):
    rows, total = [], 0.0
    for stage in stages:
        out_edge = ("fall" if edge == "rise" else "rise") if stage["inverts"] else edge
        pins = sum(library.pin(load["pin"], out_edge) * load["count"] for load in stage["loads"])
        count = sum(load["count"] for load in stage["loads"])
        load, elmore = wire(stage["wire"], pins, count, layers)

        # Look up the arc of the launched edge
        if stage["cell"] == "port":
            cell_delay, out_slew = 0.0, transition
        else:
            arc, label = library.arcs[stage["cell"]], f"{stage['name']} {stage['cell']}"
            cell_delay = lookup(arc["cell_" + out_edge], transition, load, label)
            out_slew = lookup(arc[out_edge + "_transition"], transition, load, label)

        # Derate, and degrade the transition by ln 9 times the Elmore delay, added in quadrature
        delay = DERATE * (cell_delay + elmore)
        total += delay
        far = math.sqrt(out_slew ** 2 + (math.log(9) * elmore) ** 2)
        rows.append({"stage": stage["name"], "cell": stage["cell"], "edge": out_edge, "load": load,
                     "transition": transition, "delay": delay, "cumulative": total, "far": far})
        transition, edge = far, out_edge
    return rows


def show(rows):
    print(f"{'stage':28} {'cell':16} {'edge':5} {'load pF':>8} {'in ns':>7} {'delay ns':>9} {'cumul ns':>9}")
    for row in rows:
        print(f"{row['stage']:28} {row['cell']:16} {row['edge']:5} {row['load']:8.4f} {row['transition']:7.3f} "
              f"{row['delay']:9.3f} {row['cumulative']:9.3f}")
    last = rows[-1]
    print(f"total {last['cumulative']:.3f} ns, {last['edge']} edge at the last sink, {last['far']:.3f} ns transition")


def write_rst(rows, path):
    header = ["Stage", "Cell", "Load (pF)", "Input transition (ns)", "Delay (ns)", "Cumulative (ns)"]
    body = [[row["stage"], row["cell"], f"{row['load']:.4f}", f"{row['transition']:.3f}", f"{row['delay']:.3f}",
             f"{row['cumulative']:.3f}"] for row in rows]
    body.append(["total", "", "", "", f"{rows[-1]['cumulative']:.3f}", ""])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


def stage(cell, layer, length, shape, loads, branches=1):
    return {"name": "study", "cell": cell, "inverts": cell.startswith("clkinv"), "loads": loads,
            "wire": {"layer": layer, "length_um": length, "shape": shape, "branches": branches}}


def study(library, layers, transition):
    print("\nsteady trunk on met3, each stage loaded by the next repeater and one clkbuf_16 input")
    print("cell       spacing mm  stage ns  ns per mm  stages  trunk ns  far ns")
    for cell in ("clkinv_16", "clkbuf_16"):
        for spacing in (0.4, 0.6, 0.8, 1.0, 1.2):
            loads = [{"pin": cell + "/A", "count": 1}, {"pin": "clkbuf_16/A", "count": 1}]
            rows = walk([stage(cell, "met3", spacing * 1000, "line", loads)] * 10, library, layers, transition)
            per_stage = (rows[-1]["delay"] + rows[-2]["delay"]) / 2

            # Walk the whole trunk, keeping an even inverter count
            count = math.ceil(TRUNK_UM / (spacing * 1000) - 0.05)
            count += count % 2 if cell.startswith("clkinv") else 0
            trunk = walk([stage(cell, "met3", TRUNK_UM / count, "line", loads)] * count, library, layers, transition)
            print(f"{cell:10} {spacing:10.1f} {per_stage:9.3f} {per_stage / spacing:10.3f} {count:7d} "
                  f"{trunk[-1]['cumulative']:9.3f} {rows[-1]['far']:7.3f}")

    print("\nsdlclkp_4 driving sdfrtp_1 clock pins within a 60 um radius (star of 40 um branches on met2)")
    print(" pins  load pF  delay ns  far ns")
    for count in (10, 20, 30, 40):
        loads = [{"pin": "sdfrtp_1/CLK", "count": count}]
        row = walk([stage("sdlclkp_4", "met2", 40, "star", loads, count)], library, layers, transition)[0]
        print(f"{count:5d} {row['load']:8.4f} {row['delay']:9.3f} {row['far']:7.3f}")

    print("\nbranch drivers feeding sdlclkp_4 clock pins over a star on met3")
    print("cell        pins  branch um  load pF  delay ns  far ns")
    for cell in ("clkbuf_8", "clkbuf_16"):
        for count in (4, 8, 12):
            for length in (100, 200):
                loads = [{"pin": "sdlclkp_4/CLK", "count": count}]
                row = walk([stage(cell, "met3", length, "star", loads, count)], library, layers, transition)[0]
                print(f"{cell:10} {count:5d} {length:10d} {row['load']:8.4f} {row['delay']:9.3f} {row['far']:7.3f}")


def main():
    parser = argparse.ArgumentParser(description="Walk a clock path stage by stage through the slow Liberty tables.")
    parser.add_argument("--stages", default=os.path.join(ROOT, "flow", "clock_stages.json"))
    parser.add_argument("--rst", help="write the stage table as an RST list-table")
    parser.add_argument("--study", action="store_true", help="also print the repeater and fan-out study")
    parser.add_argument("--study-transition", type=float, default=0.2, help="input transition of the study (ns)")
    options = parser.parse_args()
    try:
        with open(options.stages) as handle:
            plan = json.load(handle)
        library = Library([os.path.join(ROOT, os.path.expandvars(path)) for path in plan["liberty"]])
        layers = read_layers(os.path.expandvars(plan["wire_model"]))
        check_stages(plan["stages"], library, layers)
        rows = walk(plan["stages"], library, layers, port_transition(plan["input_transition"]))
    except (BudgetError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        return 1

    show(rows)
    if options.rst:
        write_rst(rows, options.rst)
    if options.study:
        print(f"\nstudy at an input transition of {options.study_transition:.3f} ns, 5% late derate")
        study(library, layers, options.study_transition)
    return 0


if __name__ == "__main__":
    sys.exit(main())
