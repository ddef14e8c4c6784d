#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

PDK_CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
UTILISATION = (44.0, 46.0)
ASPECT = (3.9, 4.1)
LEAST_HALO = 5.0
WEST = ["clk_core", "rst_core_n", "smp_", "scan_en", "test_mode", "scan_core_"]
EAST = ["pclk", "presetn", "apb_", "irq", "clk_fab", "rst_fab_n", "axis_", "scan_pclk_", "scan_fab_"]
ROUTING_LAYERS = ["met1", "met2", "met3", "met4"]
BANK_GAP = 60.0
# Write ports face an outer channel of at least 45 um inside the core, wide enough for rows and diodes
OUTER_CHANNEL = (45.0, 60.0)
CORE_CHAINS = 4

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs[name].add(pin)
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units, site)
            for site, x, y, n, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name, master = entry.split()[:2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
        components[name.replace("\\", "")] = (master, status, float(x) / units, float(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0].replace("\\", "")
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(1)) / units, float(place.group(2)) / units) if place else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in re.split(r"\n\s*- ", section)[1:]:
        name = entry.split()[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])]
    return die, rows, components, pins, nets


def core_box(rows, sizes):
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 2.72]


def check_floorplan(path, sizes):
    print(f"check_floorplan: floorplan {path}")
    die, rows, components, pins, nets = read_def(path)
    core = core_box(rows, sizes)
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values() if master != TAP)
    utilisation = 100 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    check(UTILISATION[0] <= utilisation <= UTILISATION[1], f"utilisation at the floorplan {utilisation:.1f}% (target 45%)")
    width, height = die[2] - die[0], die[3] - die[1]
    check(width > height and ASPECT[0] <= width / height <= ASPECT[1],
          f"outline {width:.1f} x {height:.1f} um, aspect {width / height:.2f}, long axis east-west")
    return core


def check_macros(components, sizes, core, halo):
    macros = {name: value for name, value in components.items() if value[0].startswith("sky130_sram")}
    check(len(macros) == 9, f"{len(macros)} SRAM macros (9 expected)")
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        bank = re.match(r"u_bank_(\d)\.", name)
        width, height = sizes[master]
        if bank:
            north = int(bank.group(1)) < 4
            wanted = "FS" if north else "N"
            edge = (core[3] - (y + height)) if north else (y - core[1])
            check(orient == wanted and OUTER_CHANNEL[0] <= edge <= OUTER_CHANNEL[1] and status in ("FIXED", "FIRM"),
                  f"{name} {orient} (MX is FS in DEF), outer channel {edge:.2f} um to its core edge, {status}")
        elif name.startswith("u_presum."):
            edge = y - core[1]
            check(orient == "N" and OUTER_CHANNEL[0] <= edge <= OUTER_CHANNEL[1] and status in ("FIXED", "FIRM"),
                  f"{name} {orient} on the south side, outer channel {edge:.2f} um, {status}")
        else:
            check(False, f"{name} is no known macro")
    for row_start in (0, 4):
        row = sorted((components[n][2], n) for n in macros if re.match(rf"u_bank_[{row_start}-{row_start + 3}]\.", n))
        order = [int(re.match(r"u_bank_(\d)", n).group(1)) for _, n in row]
        gaps = [b[0] - a[0] - sizes[components[a[1]][0]][0] for a, b in zip(row, row[1:])]
        check(order == list(range(row_start, row_start + 4)) and all(abs(g - BANK_GAP) < 1.0 for g in gaps),
              f"banks {order} west to east, gaps {', '.join(f'{g:.1f}' for g in gaps)} um")

    # Judge keep-outs by cell centres on the legalised placement.
    check(halo >= LEAST_HALO, f"macro keep-out {halo} um in the flow (at least {LEAST_HALO})")
    band = halo - 0.01
    intruders = []
    for name, (master, status, x, y, orient) in components.items():
        if master not in sizes or master.startswith("sky130_sram"):
            continue
        width, height = sizes[master]
        centre_x, centre_y = x + width / 2, y + height / 2
        for m_master, _, mx, my, _ in macros.values():
            m_width, m_height = sizes[m_master]
            if mx - band < centre_x < mx + m_width + band and my - band < centre_y < my + m_height + band:
                intruders.append(name)
    check(not intruders, f"no cell inside a macro keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")


def check_pins(pins, die):
    wrong = []
    for name, (layer, place) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        side = "west" if any(name.startswith(p) for p in WEST) else "east" if any(name.startswith(p) for p in EAST) else None
        if place is None or side is None:
            wrong.append(f"{name} unplaced or unknown")
            continue
        x, y = place
        on_side = abs(x - die[0]) < 1.0 if side == "west" else abs(x - die[2]) < 1.0
        if not on_side or layer not in ROUTING_LAYERS:
            wrong.append(f"{name} at {x:.1f},{y:.1f} on {layer}")
    check(not wrong, f"{len(pins)} pins on their edges, none on the long edges{': ' + ', '.join(wrong[:3]) if wrong else ''}")


def check_layers(flow_dir):
    settings = open(os.path.join(flow_dir, "settings.tcl")).read()
    for kind in ("signal", "clock"):
        match = re.search(rf"set {kind}_layers (met\d)-(met\d)", settings)
        check(bool(match) and match.group(1) in ROUTING_LAYERS and match.group(2) in ROUTING_LAYERS,
              f"{kind} routing layers {match.group(1) + '-' + match.group(2) if match else 'not set'} within met1 to met4")


def check_scan(components, nets, outputs):
    driver_of, readers = {}, defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN" or inst not in components:
                continue
            if pin in outputs.get(components.get(inst, ("",))[0], ()):
                driver_of[net] = (inst, pin)
            else:
                readers[net].append((inst, pin))
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
    port_net = {pin: net for net, terms in nets.items() for inst, pin in terms if inst == "PIN"}

    # Trace a clock pin back through buffers, inverters and gates to its port.
    def clock_port(inst):
        for _ in range(200):
            net = net_of.get((inst, "CLK")) or net_of.get((inst, "A"))
            if net is None:
                return None
            if net not in driver_of:
                ports = [pin for i, pin in nets[net] if i == "PIN"]
                return ports[0] if ports else None
            inst = driver_of[net][0]
        return None

    flops = {name for name, value in components.items() if re.match(r"sky130_fd_sc_hd__s\w*df\w+", value[0])}

    # Follow a scan net through repair buffers and inverter pairs to the SCD pins that it reaches.
    def scan_loads(net):
        found, nets_left = [], [net]
        while nets_left:
            for inst, pin in readers.get(nets_left.pop(), []):
                if pin == "SCD":
                    found.append(inst)
                elif pin == "A" and re.match(r"sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|clkdlybuf|dlybuf|dlygate|dlymetal)", components[inst][0]):
                    nets_left.append(net_of.get((inst, "X")))
                elif pin == "A" and re.match(r"sky130_fd_sc_hd__(inv|clkinv|bufinv|clkinvlp)_", components[inst][0]):
                    nets_left.append(net_of.get((inst, "Y")))
        return found

    seen = set()
    lengths = {}
    for chain_in in sorted(p for p in port_net if re.match(r"scan_\w+_in", p)):
        net = port_net[chain_in]
        chain = []
        while True:
            loads = scan_loads(net)
            if len(loads) != 1 or loads[0] in seen:
                break
            chain.append(loads[0])
            seen.add(loads[0])
            net = net_of.get((loads[0], "Q"))
        clocks = {clock_port(inst) for inst in chain}
        lengths[chain_in] = len(chain)
        last = chain[-1] if chain else None
        data = net_of.get((last, "D")) if last else None
        source = driver_of.get(data, ("", ""))[0]
        first_stage = bool(source) and (components[source][0].endswith("conb_1") or
                                        (source in flops and clock_port(source) not in clocks))
        check(len(clocks) == 1 and not first_stage,
              f"chain {chain_in}: {len(chain)} flops on {', '.join(sorted(str(c) for c in clocks))}, ends on {last}")
    core = [n for p, n in lengths.items() if p.startswith("scan_core_in")]
    check(len(core) == CORE_CHAINS and max(core) - min(core) <= max(core) // 50 + 2,
          f"{len(core)} clk_core chains of {', '.join(map(str, core))} flops, balanced")
    check(len(lengths) == CORE_CHAINS + 2, f"{len(lengths)} chains (6 expected)")
    check(seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--macros", default="build/flow/macros")
    arguments = parser.parse_args()

    lefs = [PDK_CELLS] + [os.path.join(arguments.macros, f) for f in os.listdir(arguments.macros) if f.endswith(".lef")]
    sizes, outputs = read_lef(lefs)
    halo = float(re.search(r"^HALO = ([\d.]+)", open(os.path.join(arguments.flow, "macros.py")).read(), re.M).group(1))
    core = check_floorplan(arguments.floorplan, sizes)
    print(f"check_floorplan: placed {arguments.placed}")
    die, rows, components, pins, nets = read_def(arguments.placed)
    check_macros(components, sizes, core, halo)
    check_pins(pins, die)
    check_layers(arguments.flow)
    check_scan(components, nets, outputs)
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failed")
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
