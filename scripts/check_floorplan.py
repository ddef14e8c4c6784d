#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import math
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
GATED_SHARE = 90.0
SPARE_PREFIX = "spare_"
TIE = "sky130_fd_sc_hd__conb_1"
# The crossing between the Doppler region and the east end holds no registers, so its spares are gates alone.
GATELESS_REGIONS = {"crossing"}
REGIONAL_GATE = re.compile(r"u_gate_(?!trunk\.)\w+\.u_cell(_\d+)?$")
# The register file's clusters carry pclk registers, some on the free-running pclk and some behind its own gates.
REGISTER_FILE_SPARE = "spare_regs_"
REGISTER_FILE_GATE = re.compile(r"(u_regs\.[\w\[\].]*u_gate_\w+\.u_cell)(_\d+)?$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_")
PCLK_FREE_SPARES = 4
PCLK_GATED_SPARES = 2
# A spare register further than this from the register file's registers on its clock needs long D and Q wires.
PCLK_SPARE_REACH = 50.0
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf_|bufbuf_|clkbuf_|clkdlybuf|dlybuf|dlygate|dlymetal)")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv|clkinvlp)_")
FILLER = re.compile(r"sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode)_")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_lef(paths):
    sizes, outputs, inputs = {}, defaultdict(set), defaultdict(set)
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
                if re.search(r"DIRECTION OUTPUT", pin_body):
                    outputs[name].add(pin)
                elif re.search(r"DIRECTION INPUT", pin_body) and not re.search(r"USE (POWER|GROUND)", pin_body):
                    inputs[name].add(pin)
    return sizes, outputs, inputs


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


def read_regions(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    regions = {}
    for name, box in re.findall(r"^\s*- (\S+) (\(.*?);", section.group(1) if section else "", re.M):
        values = [float(v) / units for v in re.findall(r"-?\d+", box)]
        regions[name] = values[:4]
    return regions


class Netlist:
    """Drivers, readers and pin nets of a DEF's nets, with the traces that the scan, gating and spare checks share."""

    def __init__(self, components, nets, outputs):
        self.components = components
        self.nets = nets
        self.driver_of, self.readers, self.net_of, self.port_net = {}, defaultdict(list), {}, {}
        for net, terms in nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.port_net[pin] = net
                elif inst in components and pin in outputs.get(components[inst][0], ()):
                    self.driver_of[net] = (inst, pin)
                elif inst in components:
                    self.readers[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def clock_path(self, inst):
        """Trace a clock pin back through buffers, inverters and gates; return the port and the drivers passed."""
        drivers = []
        for _ in range(200):
            net = self.net_of.get((inst, "CLK")) or self.net_of.get((inst, "A"))
            if net is None:
                return None, drivers
            if net not in self.driver_of:
                ports = [pin for i, pin in self.nets[net] if i == "PIN"]
                return (ports[0] if ports else None), drivers
            inst = self.driver_of[net][0]
            drivers.append(inst)
        return None, drivers

    def source_port(self, net):
        """Trace a net back through buffers and inverters to the port that drives it."""
        for _ in range(50):
            if net is None:
                return None
            if net not in self.driver_of:
                ports = [pin for i, pin in self.nets.get(net, []) if i == "PIN"]
                return ports[0] if ports else None
            inst = self.driver_of[net][0]
            if not (BUFFER.match(self.master(inst)) or INVERTER.match(self.master(inst))):
                return None
            net = self.net_of.get((inst, "A"))
        return None

    def endpoints(self, net):
        """Follow a net through buffers and inverters; return the pins and ports that it ends on."""
        found, nets_left, seen = [], [net], set()
        while nets_left:
            net = nets_left.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found += [("PIN", pin) for inst, pin in self.nets.get(net, []) if inst == "PIN"]
            for inst, pin in self.readers.get(net, []):
                master = self.master(inst)
                # Skip the router's antenna diodes, which load a net but drive no logic.
                if FILLER.match(master):
                    continue
                if pin == "A" and BUFFER.match(master):
                    nets_left.append(self.net_of.get((inst, "X")))
                elif pin == "A" and INVERTER.match(master):
                    nets_left.append(self.net_of.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found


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


def check_scan(netlist, used=()):
    components = netlist.components
    flops = {name for name, value in components.items() if re.match(r"sky130_fd_sc_hd__s\w*df\w+", value[0])}

    # Follow a scan net through repair buffers and inverter pairs to the SCD pins that it reaches.
    def scan_loads(net):
        return [inst for inst, pin in netlist.endpoints(net) if pin == "SCD"]

    seen = set()
    lengths = {}
    for chain_in in sorted(p for p in netlist.port_net if re.match(r"scan_\w+_in", p)):
        net = netlist.port_net[chain_in]
        chain = []
        while True:
            loads = scan_loads(net)
            if len(loads) != 1 or loads[0] in seen:
                break
            chain.append(loads[0])
            seen.add(loads[0])
            net = netlist.net_of.get((loads[0], "Q"))
        clocks = {netlist.clock_path(inst)[0] for inst in chain}
        spares = sum(1 for inst in chain if inst.startswith(SPARE_PREFIX) and inst not in used)
        taken = sum(1 for inst in chain if inst in used)
        lengths[chain_in] = len(chain)
        last = chain[-1] if chain else None
        data = netlist.net_of.get((last, "D")) if last else None
        source = netlist.driver_of.get(data, ("", ""))[0]
        first_stage = bool(source) and (components[source][0].endswith("conb_1") or
                                        (source in flops and netlist.clock_path(source)[0] not in clocks))
        check(len(clocks) == 1 and not first_stage,
              f"chain {chain_in}: {len(chain)} flops ({spares} spare{f', {taken} used spare' if taken else ''}) on "
              f"{', '.join(sorted(str(c) for c in clocks))}, "
              f"ends on {last}")
    core = [n for p, n in lengths.items() if p.startswith("scan_core_in")]
    check(len(core) == CORE_CHAINS and max(core) - min(core) <= max(core) // 50 + 2,
          f"{len(core)} clk_core chains of {', '.join(map(str, core))} flops, balanced")
    check(len(lengths) == CORE_CHAINS + 2, f"{len(lengths)} chains (6 expected)")
    check(seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")
    return seen


def gating_counts(netlist, used=()):
    """Count the clk_core registers that run free, behind the trunk gate alone and behind a regional gate, the
    functional and the spare registers apart. Used spares count as functional."""
    counts = {False: defaultdict(int), True: defaultdict(int)}
    for name, (master, *_) in netlist.components.items():
        if not re.match(r"sky130_fd_sc_hd__s\w*df\w+", master):
            continue
        port, drivers = netlist.clock_path(name)
        if port != "clk_core":
            continue
        if any(REGIONAL_GATE.match(driver) for driver in drivers):
            kind = "regional"
        elif any(driver.startswith("u_gate_trunk.") for driver in drivers):
            kind = "trunk"
        else:
            kind = "free"
        counts[name.startswith(SPARE_PREFIX) and name not in used][kind] += 1
    return counts[False], counts[True]


def check_gating(netlist, used=()):
    """Share of the functional clk_core registers behind a regional gate, with the spare registers given apart."""
    functional, spare = gating_counts(netlist, used)
    total = sum(functional.values())
    share = 100.0 * functional["regional"] / total if total else 0.0
    spares = sum(spare.values())
    with_spares = 100.0 * (functional["regional"] + spare["regional"]) / (total + spares) if total else 0.0
    print(f"check_floorplan: clk_core registers: {total} functional, free-running {functional['free']}, "
          f"behind the trunk gate alone {functional['trunk']}; {spares} spare, {spare['regional']} of them behind a "
          f"regional gate ({with_spares:.1f}% with the spares counted)")
    check(total > 0 and share >= GATED_SHARE,
          f"regional gate share {share:.1f}% of the functional clk_core registers (at least {GATED_SHARE:.0f}%)")
    return share


def spare_region(x, y, regions, banks):
    """Name the floorplan region of a point. Outside the fences, the outer and centre channels count by the bank
    beside them, the crossing lies between the Doppler region and the east end, and the pin strips count by their end."""
    for name, (x1, y1, x2, y2) in regions.items():
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    if "doppler" in regions and "east_end" in regions and regions["doppler"][2] <= x < regions["east_end"][0]:
        return "crossing"
    if "east_end" in regions and x >= regions["east_end"][0]:
        return "east_end"
    if not banks or x < min(b[1] for b in banks):
        return "west_end"
    centre = (max(b[2] + b[4] for b in banks) + min(b[2] for b in banks)) / 2
    side = [b for b in banks if (b[2] > centre) == (y > centre)]
    bank, bank_x, bank_y, width, height = min(side, key=lambda b: max(b[1] - x, x - b[1] - b[3], 0))
    outer = y > bank_y + height if bank_y > centre else y < bank_y
    return f"bank_{bank}_write" if outer else f"bank_{bank}"


def spare_kind(master):
    if master == TIE:
        return "tie"
    if re.match(r"sky130_fd_sc_hd__s\w*df\w+", master):
        return "register"
    return re.sub(r"_\d+$", "", master.replace("sky130_fd_sc_hd__", ""))


def check_spares(netlist, regions, sizes, outputs, inputs, on_chains, used=None):
    components = netlist.components
    every = {name: value for name, value in components.items() if name.startswith(SPARE_PREFIX)}
    taken = set(used or ()) & set(every)
    spares = {name: value for name, value in every.items() if name not in taken}
    banks = [(int(re.match(r"u_bank_(\d)\.", name).group(1)), x, y) + sizes[master]
             for name, (master, status, x, y, orient) in components.items()
             if re.match(r"u_bank_\d\.", name) and master in sizes and master.startswith("sky130_sram")]
    expected = set(regions) | ({"crossing"} if {"doppler", "east_end"} <= set(regions) else set())
    check(bool(regions), f"{len(regions)} placement regions read from the layout")

    # Count the spares by region and kind, the tie cells apart.
    table = defaultdict(lambda: defaultdict(int))
    for name, (master, status, x, y, orient) in spares.items():
        width, height = sizes.get(master, (0.0, 0.0))
        table[spare_region(x + width / 2, y + height / 2, regions, banks)][spare_kind(master)] += 1
    kinds = sorted({kind for counts in table.values() for kind in counts} - {"register", "tie"}) + ["register", "tie"]
    print("check_floorplan: spares by region and kind")
    print(f"  {'region':14s}" + "".join(f"{kind:>9s}" for kind in kinds) + f"{'spares':>9s}")
    for region in sorted(set(table) | expected):
        counts = table.get(region, {})
        print(f"  {region:14s}" + "".join(f"{counts.get(kind, 0):9d}" for kind in kinds) +
              f"{sum(n for kind, n in counts.items() if kind != 'tie'):9d}")
    for region in sorted(expected):
        counts = table.get(region, {})
        gates = sum(n for kind, n in counts.items() if kind not in ("register", "tie"))
        registers = counts.get("register", 0)
        wanted = "gates" if region in GATELESS_REGIONS else "gates and registers"
        check(gates > 0 and (registers > 0 or region in GATELESS_REGIONS),
              f"{region}: {gates} spare gates, {registers} spare registers ({wanted} wanted)")
    strays = sorted(set(table) - expected)
    check(not strays, f"no spare outside the floorplan's regions{': ' + ', '.join(strays) if strays else ''}")

    # Judge each spare's pins: inputs on a spare tie cell, outputs free, registers clocked, enabled and chained.
    placed = sum(1 for master, *_ in components.values() if master in sizes and not FILLER.match(master)
                 and not master.startswith("sky130_sram"))
    ties = [name for name, (master, *_) in spares.items() if master == TIE]
    all_ties = [name for name, (master, *_) in every.items() if master == TIE]
    registers = [name for name, (master, *_) in spares.items() if spare_kind(master) == "register"]
    cells = len(spares) - len(ties)
    print(f"check_floorplan: {cells} spares ({cells - len(registers)} gates, {len(registers)} registers) and "
          f"{len(ties)} tie cells among {placed} placed cells ({100.0 * cells / max(placed, 1):.2f}%)")

    def tied(inst, pin, value=None):
        driver = netlist.driver_of.get(netlist.net_of.get((inst, pin)))
        return bool(driver) and driver[0] in all_ties and (value is None or driver[1] == value)

    untied, driving, unclocked, unenabled, unchained, register_file = [], [], [], [], [], []
    for name, (master, *_) in sorted(spares.items()):
        kind = spare_kind(master)
        if kind == "tie":
            loads = [inst for pin in ("HI", "LO") for inst, _ in netlist.readers.get(netlist.net_of.get((name, pin)), [])]
            driving += [f"{name} ties {inst}" for inst in loads if not inst.startswith(SPARE_PREFIX)]
        elif kind == "register":
            if not tied(name, "D", "LO"):
                untied.append(f"{name}/D")
            if netlist.source_port(netlist.net_of.get((name, "SCE"))) != "scan_en":
                unenabled.append(name)
            port, drivers = netlist.clock_path(name)
            if name.startswith(REGISTER_FILE_SPARE):
                register_file.append(name)
            elif not any(REGIONAL_GATE.match(driver) for driver in drivers):
                unclocked.append(f"{name} on {drivers[0] if drivers else port}")
            if name not in on_chains:
                unchained.append(name)
            ends = netlist.endpoints(netlist.net_of.get((name, "Q")))
            if len(ends) > 1 or any(pin != "SCD" and not (inst == "PIN" and re.match(r"scan_\w+_out", pin))
                                    for inst, pin in ends):
                driving.append(f"{name}/Q drives {', '.join(f'{inst}/{pin}' for inst, pin in ends)}")
        else:
            untied += [f"{name}/{pin}" for pin in sorted(inputs.get(master, ())) if not tied(name, pin)]
            for pin in outputs.get(master, ()):
                ends = netlist.endpoints(netlist.net_of.get((name, pin)))
                if ends:
                    driving.append(f"{name}/{pin} drives {', '.join(f'{inst}/{end}' for inst, end in ends)}")

    def listed(items):
        return f": {', '.join(items[:3])}{' and more' if len(items) > 3 else ''}" if items else ""

    check(not untied, f"every spare input tied to a spare tie cell ({len(untied)} not{listed(untied)})")
    check(not driving, f"every spare output free or on the next scan input ({len(driving)} not{listed(driving)})")
    check(not unclocked, f"every spare register behind a regional gate ({len(unclocked)} not{listed(unclocked)})")
    check_pclk_spares(netlist, sizes, register_file, set(spares), listed)
    check(not unenabled, f"every spare register's SCE on scan_en ({len(unenabled)} not{listed(unenabled)})")
    check(not unchained, f"every spare register on a scan chain ({len(unchained)} not{listed(unchained)})")
    besides = f" besides {len(taken)} used" if taken else ""
    check(bool(spares), f"{len(spares)} cells named {SPARE_PREFIX}* found{besides}")
    if used is not None:
        check_used_spares(netlist, every, used, outputs)


def pclk_source(netlist, inst):
    """Name the pclk clock of a register: "pclk" when free-running, else the clock gate that it is behind, clones
    taken as their gate. Return None for another clock or a gate outside the register file."""
    port, drivers = netlist.clock_path(inst)
    gates = [driver for driver in drivers if CLOCK_GATE.match(netlist.master(driver))]
    if port != "pclk":
        return None
    if not gates:
        return "pclk"
    match = REGISTER_FILE_GATE.match(gates[0])
    return match.group(1) if match and len(gates) == 1 else None


def check_pclk_spares(netlist, sizes, register_file, spares, listed):
    """See that the register file's spare registers are on pclk, free-running or gated, and near a register of
    u_regs on the same clock, and count them."""
    def centre(inst):
        master, _, x, y, _ = netlist.components[inst]
        width, height = sizes.get(master, (0.0, 0.0))
        return x + width / 2, y + height / 2

    neighbours = defaultdict(list)
    for name, (master, *_) in netlist.components.items():
        if name.startswith("u_regs.") and name not in spares and re.match(r"sky130_fd_sc_hd__s?df\w+", master):
            source = pclk_source(netlist, name)
            if source:
                neighbours[source].append((centre(name), name))

    off_pclk, free, gated = [], 0, 0
    print("check_floorplan: register file spare registers")
    for name in sorted(register_file):
        source = pclk_source(netlist, name)
        if source is None:
            port, drivers = netlist.clock_path(name)
            off_pclk.append(f"{name} on {drivers[0] if drivers else port}")
            print(f"  {name:24s} {'on ' + (drivers[0] if drivers else str(port)):40s} not pclk")
            continue
        x, y = centre(name)
        distance, nearest = min(((math.hypot(x - nx, y - ny), other) for (nx, ny), other in neighbours[source]),
                                default=(math.inf, "no register"))
        print(f"  {name:24s} {source:40s} {distance:7.1f} um from {nearest}")
        if distance <= PCLK_SPARE_REACH:
            if source == "pclk":
                free += 1
            else:
                gated += 1
    check(not off_pclk, f"every register file spare register on pclk, free-running or behind a u_regs gate "
          f"({len(off_pclk)} not{listed(off_pclk)})")
    check(free >= PCLK_FREE_SPARES, f"{free} spare registers on the free-running pclk within {PCLK_SPARE_REACH:.0f} um "
          f"of a u_regs register on it (at least {PCLK_FREE_SPARES})")
    check(gated >= PCLK_GATED_SPARES, f"{gated} spare registers on gated pclk clocks within {PCLK_SPARE_REACH:.0f} um "
          f"of a u_regs register behind the same gate (at least {PCLK_GATED_SPARES})")


def check_used_spares(netlist, every, used, outputs):
    """List the spares that an ECO used apart and see that each is a spare cell that now drives logic."""
    strangers = [f"{name} is {'no spare cell' if name in netlist.components else 'not in the layout'}"
                 for name in sorted(used) if name not in every]
    check(bool(used) and not strangers, f"{len(used)} used spares named, each a spare cell of the layout"
          f"{f' ({len(strangers)} not: ' + ', '.join(strangers[:3]) + ')' if strangers else ''}")
    kinds = defaultdict(int)
    for name in used:
        if name in every:
            kind = spare_kind(every[name][0])
            kinds[kind if kind in ("register", "tie") else "gate"] += 1
    counts = [f"{kinds[kind]} used spare {label}{'s' if kinds[kind] > 1 else ''}"
              for kind, label in (("register", "register"), ("gate", "gate"), ("tie", "tie cell")) if kinds[kind]]
    print(f"check_floorplan: {', '.join(counts) or 'no used spare'}, judged as functional cells")
    for name in sorted(used):
        master = every[name][0].replace("sky130_fd_sc_hd__", "") if name in every else "-"
        print(f"  {name:32s} {master:14s} {used[name]}")

    # A used spare must drive a functional pin or port, else the list and the layout disagree.
    idle = []
    for name in sorted(set(used) & set(every)):
        ends = [end for pin in outputs.get(every[name][0], ())
                for end in netlist.endpoints(netlist.net_of.get((name, pin)))]
        if not any((inst == "PIN" and not re.match(r"scan_\w+_out", pin)) or
                   (inst != "PIN" and pin != "SCD" and (inst not in every or inst in used)) for inst, pin in ends):
            idle.append(name)
    check(not idle, f"every used spare drives a functional pin ({len(idle)} not"
          f"{': ' + ', '.join(idle[:3]) if idle else ''})")


def read_used_spares(path):
    """Read the spare cells that an ECO used, one "instance<TAB>role" a line."""
    if not os.path.isfile(path):
        check(False, f"used spares read from {path} (missing)")
        return {}
    used, unread = {}, []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != 2 or not all(fields):
            unread.append(str(number))
            continue
        used[fields[0]] = fields[1]
    check(bool(used) and not unread,
          f"{len(used)} used spares read from {path}{' (lines not read: ' + ', '.join(unread) + ')' if unread else ''}")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--macros", default="build/flow/macros")
    parser.add_argument("--used-spares", help="spare cells that an ECO used, judged as functional cells")
    arguments = parser.parse_args()

    lefs = [PDK_CELLS] + [os.path.join(arguments.macros, f) for f in os.listdir(arguments.macros) if f.endswith(".lef")]
    sizes, outputs, inputs = read_lef(lefs)
    halo = float(re.search(r"^HALO = ([\d.]+)", open(os.path.join(arguments.flow, "macros.py")).read(), re.M).group(1))
    core = check_floorplan(arguments.floorplan, sizes)
    print(f"check_floorplan: placed {arguments.placed}")
    die, rows, components, pins, nets = read_def(arguments.placed)
    check_macros(components, sizes, core, halo)
    check_pins(pins, die)
    check_layers(arguments.flow)
    netlist = Netlist(components, nets, outputs)
    used = read_used_spares(arguments.used_spares) if arguments.used_spares else None
    taken = {name for name in used or () if name.startswith(SPARE_PREFIX)}
    on_chains = check_scan(netlist, taken)
    check_gating(netlist, taken)
    check_spares(netlist, read_regions(arguments.placed), sizes, outputs, inputs, on_chains, used)
    if failures:
        sys.exit(f"check_floorplan: {len(failures)} failed")
    print("check_floorplan: all passed")


if __name__ == "__main__":
    main()
