#!/usr/bin/env python3
# Reads of the hand-off views

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import finish, say  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODEL_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
READS = ["macro", "timing", "supply", "gds"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CHECK_NAMES = {"max": "setup", "min": "hold"}
SIGNAL_LAYERS = {"met2", "met3", "met4"}
SUPPLY_LAYER = "met5"
GDS_LABEL_DATATYPE = 5
GDS_METAL_LAYERS = {"met2": 69, "met3": 70, "met4": 71, "met5": 72}
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


def view_files(views):
    files = ["dph_top.gds", "dph_top.lef", "dph_top.v", "dph_top.pg.v", "func.sdc", "shift.sdc"]
    files += [f"dph_top.{corner}.lib" for corner in MODEL_CORNERS]
    files += [f"dph_top.{corner}.spef" for corner in CORNERS]
    return [os.path.join(views, name) for name in files]


def read_ports(netlist):
    """Map each port bit of the netlist's top module to its direction, in the order declared."""
    ports = {}
    buses = []
    with open(netlist) as source:
        for line in source:
            if line.lstrip().startswith(("wire", "sky130_", "assign")):
                break
            found = PORT_DECLARATION.match(line)
            if not found:
                continue
            direction, high, low, name = found.groups()
            buses.append((direction, high, low, name))
            if high is None:
                ports[name] = direction
            else:
                step = -1 if int(high) >= int(low) else 1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports, buses


def write_top(buses, path):
    """Write a top that holds the block alone, each port wired to a top port of the same name."""
    names = [name for _, _, _, name in buses]
    lines = [f"module views_top ({', '.join(names)});"]
    for direction, high, low, name in buses:
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  dph_top u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def run(command, environment, log, timeout):
    """Run one read, keep its log and return its lines with the exit status."""
    say("running " + " ".join(command))
    env = dict(os.environ, **environment)
    try:
        done = subprocess.run(command, env=env, capture_output=True, text=True, timeout=timeout)
        status, text = done.returncode, done.stdout + done.stderr
    except subprocess.TimeoutExpired as expired:
        status, text = None, expired.stdout or ""
        if isinstance(text, bytes):
            text = text.decode(errors="replace")
    with open(log, "w") as target:
        target.write(text)
    return status, text.splitlines()


def tool_failures(name, status, lines, marker, log):
    """Failures that any read shares: a crash, an error, a name that matched nothing, a missing end marker."""
    failures = []
    if status is None:
        failures.append(f"{name}: timed out, see {log}")
    elif status != 0:
        failures.append(f"{name}: exit status {status}, see {log}")
    for line in lines:
        if re.match(r"\s*(\[ERROR|Error)", line):
            failures.append(f"{name}: {line.strip()}")
        elif re.search(r"Warning|WARNING", line) and re.search(r"not found|does nothing|unknown|ignored", line):
            failures.append(f"{name}: {line.strip()}")
    if marker not in lines:
        failures.append(f"{name}: the read did not reach its end, see {log}")
    return failures


def check_macro(options, ports, log):
    """Read the LEF and the timing models as a macro in an empty top, with the block's place-and-route tool."""
    status, lines = run(options.pnr.split() + ["-threads", str(options.threads), "-exit", "-no_init",
                                               os.path.join(HERE, "check_views.macro.tcl")],
                        {"VIEW_DIR": options.views, "CHECK_DIR": options.out, "MODEL_CORNERS": " ".join(MODEL_CORNERS)},
                        log, options.timeout)
    failures = tool_failures("macro", status, lines, "macro: done", log)
    if "macro: done" not in lines:
        return failures, None
    size = None
    pins = {}
    model_ports = {corner: {} for corner in MODEL_CORNERS}
    slacks = {}
    for line in lines:
        words = line.split()
        if line.startswith("macro: dph_top"):
            say(line)
            size = (float(words[2]), float(words[4]))
            if words[-1] != "BLOCK":
                failures.append(f"macro: the LEF gives class {words[-1]}, not BLOCK")
        elif line.startswith("macro: u_block"):
            say(line)
            if words[2] not in ("FIRM", "PLACED", "LOCKED"):
                failures.append(f"macro: the block was not placed ({words[2]})")
        elif words[:1] == ["pin"] and len(words) == 9:
            pins[words[1]] = {"direction": words[2], "use": words[3], "layers": set(words[4].split(",")),
                              "sides": set(words[5].split(",")), "shapes": int(words[6])}
        elif words[:1] == ["model"] and len(words) == 4 and words[1] in model_ports:
            model_ports[words[1]][words[2]] = words[3]
        elif words[:1] == ["timing"]:
            slacks[(words[1], words[2])] = words[3]
            if words[3] != "none":
                say(f"macro: {CHECK_NAMES[words[2]]} slack through the block at {words[1]} {float(words[3]):+.3f} ns, "
                    f"at {words[4]}")

    # Every port bit has a pin on a short edge, on a signal layer, in its direction
    sides = {}
    for name, direction in ports.items():
        pin = pins.get(name)
        if pin is None or not pin["shapes"]:
            failures.append(f"macro: the LEF has no pin {name}")
            continue
        if pin["direction"] != direction.upper():
            failures.append(f"macro: pin {name} is {pin['direction']} in the LEF, {direction} in the netlist")
        if not pin["sides"] <= {"west", "east"}:
            failures.append(f"macro: pin {name} lies on {','.join(sorted(pin['sides']))}, not on a short edge")
        if not pin["layers"] <= SIGNAL_LAYERS:
            failures.append(f"macro: pin {name} is on {','.join(sorted(pin['layers']))}")
        for side in pin["sides"]:
            sides[side] = sides.get(side, 0) + 1
    for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
        failures.append(f"macro: the LEF has a pin {name} that the netlist lacks")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None or pin["use"] != use or pin["layers"] != {SUPPLY_LAYER} or not pin["shapes"]:
            failures.append(f"macro: the LEF has no {use} pin {name} on {SUPPLY_LAYER}")
        else:
            say(f"macro: supply {name}, {pin['shapes']} shapes on {SUPPLY_LAYER}")
    say("macro: " + ", ".join(f"{count} signal pins on the {side} edge" for side, count in sorted(sides.items())))

    # The models have the netlist's ports
    for corner, found in model_ports.items():
        bits = {}
        for name, direction in found.items():
            bus = [bit for bit in ports if bit.startswith(name + "[")]
            for bit in bus or [name]:
                bits[bit] = direction
        missing = sorted(set(ports) - set(bits))
        extra = sorted(set(bits) - set(ports))
        turned = sorted(name for name in set(ports) & set(bits) if bits[name] != ports[name])
        if missing or extra or turned:
            failures.append(f"macro: the {corner} model differs from the netlist: missing {missing[:5]}, "
                            f"extra {extra[:5]}, direction {turned[:5]}")
        else:
            say(f"macro: the {corner} model has the netlist's {len(bits)} port bits")

    # Setup and hold are timed through the block at each corner
    for corner in MODEL_CORNERS:
        for side in ("max", "min"):
            if slacks.get((corner, side), "none") == "none":
                failures.append(f"macro: no {side} path through the block at {corner}")
    return failures, size


def check_timing(options, mode, log):
    """Read the netlist, the SPEF of every corner and one mode's SDC with the timer."""
    status, lines = run(["sta", "-no_splash", "-threads", str(options.threads), "-exit",
                         os.path.join(HERE, "check_views.timing.tcl")],
                        {"VIEW_DIR": options.views, "CHECK_DIR": options.out, "MODE": mode,
                         "CORNERS": " ".join(CORNERS)}, log, options.timeout)
    failures = tool_failures(f"timer {mode}", status, lines, "timing: done", log)
    if "timing: done" not in lines:
        return failures, None
    found = set()
    kinds = {}
    instances = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["netlist", "instances"]:
            instances = int(words[2])
        elif words[:1] == ["slack"] and words[3] != "none":
            found.add((words[1], words[2]))
            say(f"timer: {mode} {CHECK_NAMES[words[2]]} slack at {words[1]} {float(words[3]):+.3f} ns, at {words[4]}")
        elif words[:1] == ["unannotated"]:
            kinds.setdefault(words[2], []).append(words[1])
    for corner in CORNERS:
        for side in ("max", "min"):
            if (corner, side) not in found:
                failures.append(f"timer: no {side} path in {mode} at {corner}")
    say(f"timer: {mode}, {len(kinds.get('open', []))} drivers without a load have no parasitics")
    for kind in ("loaded", "unknown"):
        for name in kinds.get(kind, []):
            failures.append(f"timer: {mode}, the net of {name} has loads but no parasitics")
    return failures, instances


def check_supply(options, instances, log):
    """Read the netlist with supplies against the kit's abstracts, and see every supply pin connected."""
    status, lines = run(options.pnr.split() + ["-threads", str(options.threads), "-exit", "-no_init",
                                               os.path.join(HERE, "check_views.supply.tcl")],
                        {"VIEW_DIR": options.views}, log, options.timeout)
    failures = tool_failures("supply netlist", status, lines, "supply: done", log)
    if "supply: done" not in lines:
        return failures
    counts = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["supply"] and len(words) == 3 and words[2].isdigit():
            counts[words[1]] = int(words[2])
    total = counts.get("instances", 0)
    logic = total - counts.get("physical", 0)
    say(f"supply netlist: {total} instances, {logic} of them not fill or tap cells, "
        f"{counts.get('open', 0)} supply pins open, " +
        ", ".join(f"{counts.get(name, 0)} pins on {name}" for name in SUPPLIES))
    if instances is not None and logic != instances:
        failures.append(f"supply netlist: {logic} instances besides fill and taps, the netlist {instances}")
    if counts.get("open", 1):
        failures.append(f"supply netlist: {counts.get('open', 'no count of')} supply pins are open")
    for name in SUPPLIES:
        if not counts.get(name):
            failures.append(f"supply netlist: nothing connects to {name}")
    return failures


def check_gds(options, ports, size):
    """Read the GDS with KLayout: the only top cell, its outline and a label for every port."""
    import klayout.db as db

    path = os.path.join(options.views, "dph_top.gds")
    say(f"running klayout.db on {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell("dph_top")
    if top is None:
        return ["gds: no cell dph_top"]
    failures = []
    box = top.dbbox()
    tops = sorted(cell.name for cell in layout.top_cells())
    more = f" and {len(tops) - 5} more" if len(tops) > 5 else ""
    say(f"gds: dph_top {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f}), "
        f"{len(list(layout.each_cell()))} cells, top cells {', '.join(tops[:5])}{more}")

    # An integrator's merge takes every top cell, so dph_top must be the only one and reach every cell
    if tops != ["dph_top"]:
        failures.append(f"gds: {len(tops)} top cells, not dph_top alone: {', '.join(tops[:5])}")
    reached = set(top.called_cells()) | {top.cell_index()}
    unreached = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() not in reached)
    if unreached:
        failures.append(f"gds: {len(unreached)} cells that dph_top does not reach, such as {', '.join(unreached[:5])}")
    if size and (abs(box.width() - size[0]) > 0.005 or abs(box.height() - size[1]) > 0.005 or box.left or box.bottom):
        failures.append(f"gds: dph_top spans {box}, the LEF {size[0]} x {size[1]} um")
    labels = {}
    for name, number in GDS_METAL_LAYERS.items():
        index = layout.find_layer(number, GDS_LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text_string] = name
    missing = sorted(set(ports) - set(labels))
    if missing:
        failures.append(f"gds: {len(missing)} ports have no label, such as {', '.join(missing[:5])}")
    for name in SUPPLIES:
        if labels.get(name) != SUPPLY_LAYER:
            failures.append(f"gds: no {name} label on {SUPPLY_LAYER}")
    say(f"gds: {len(labels)} pin labels")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--pnr", required=True, help="command of the place-and-route tool")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each read")
    parser.add_argument("--out", required=True, help="folder for the logs and reports")
    parser.add_argument("--reads", default=",".join(READS), help="reads to run, of " + ",".join(READS))
    options = parser.parse_args()
    reads = options.reads.split(",")
    options.views = os.path.abspath(options.views)
    options.out = os.path.abspath(options.out)
    os.makedirs(options.out, exist_ok=True)

    failures = []
    try:
        unknown = sorted(set(reads) - set(READS))
        if unknown:
            raise RuntimeError("unknown read: " + ", ".join(unknown))
        missing = [path for path in view_files(options.views) if not os.path.isfile(path) or not os.path.getsize(path)]
        if missing:
            raise RuntimeError("missing view: " + ", ".join(missing))
        ports, buses = read_ports(os.path.join(options.views, "dph_top.v"))
        if not ports:
            raise RuntimeError("the netlist declares no ports")
        say(f"netlist: {len(ports)} port bits in {len(buses)} ports")
        write_top(buses, os.path.join(options.out, "views_top.v"))

        size = None
        instances = None
        if "macro" in reads:
            macro_failures, size = check_macro(options, ports, os.path.join(options.out, "macro.log"))
            failures += macro_failures
        if "timing" in reads:
            for mode in MODES:
                timing_failures, instances = check_timing(options, mode,
                                                          os.path.join(options.out, f"timing.{mode}.log"))
                failures += timing_failures
        if "supply" in reads:
            failures += check_supply(options, instances, os.path.join(options.out, "supply.log"))
        if "gds" in reads:
            failures += check_gds(options, ports, size)
    except Exception as error:  # noqa: BLE001
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
