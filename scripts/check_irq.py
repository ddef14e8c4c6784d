#!/usr/bin/env python3
# Registered interrupt check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import finish, need_files, say  # noqa: E402

PORT = "irq"
CLOCK_PORT = "pclk"
RESET_PORT = "presetn"
TEST_PORT = "test_mode"
SYNC_RESET = re.compile(r"u_reset_sync_pclk\.release_second_q\b")
SOURCES = {"flags": re.compile(r"u_regs\.flags_q\[\d+\]"), "irq_mask": re.compile(r"u_regs\.irq_mask_q\[\d+\]")}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "COUT_N", "SUM", "HI", "LO", "Z"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|probec_p)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__(s|e|se)?df\w+_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")
AND2 = re.compile(r"sky130_fd_sc_hd__and2_\d+$")
MUX2 = re.compile(r"sky130_fd_sc_hd__mux2_\d+$")
MUX2_INVERTING = re.compile(r"sky130_fd_sc_hd__mux2i_\d+$")
NAND2 = re.compile(r"sky130_fd_sc_hd__nand2_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
CONE_LIMIT = 5000


def plain(name):
    return name[1:] if name.startswith("\\") else name


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


class Netlist:
    """Cells, drivers and readers of one flat netlist as write_verilog writes it."""

    def __init__(self, path):
        text = open(path).read()
        self.ports = {name: direction for direction, name in PORT_DECLARATION.findall(text)}
        self.cells, self.driver, self.readers = {}, {}, {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise RuntimeError(f"no instance read from {path}")

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        return self.cells[name][1].get(pin)

    def back(self, net):
        """Follow a net back through buffers and inverters to the first other driver; return the driver as
        (instance, pin) or None, the number of inverters and the cells passed, nearest first."""
        path, inversions = [], 0
        for _ in range(200):
            if net not in self.driver:
                return None, inversions, path, net
            name, pin = self.driver[net]
            master = self.master(name)
            if not (BUFFER.match(master) or INVERTER.match(master)):
                return (name, pin), inversions, path, net
            path.append(name)
            inversions += bool(INVERTER.match(master))
            net = self.net(name, "A")
        raise RuntimeError(f"buffer loop behind net {net}")

    def forward(self, net):
        """Follow a net forward through buffers and inverters; return the other pins that it reaches."""
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for name, pin in self.readers.get(net, []):
                master = self.master(name)
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    pending.append(self.net(name, "X") or self.net(name, "Y"))
                else:
                    found.append((name, pin))
        return found

    def describe(self, names):
        return " <- ".join(f"{name} ({short(self.master(name))})" for name in names)


def source_port(netlist, net):
    driver, _, _, end = netlist.back(net)
    return end if driver is None and netlist.ports.get(end) == "input" else None


def reset_sources(netlist):
    """Name the cells whose output is the pclk domain's synchronised reset: the second synchroniser register and
    the cell that selects it or presetn under test_mode."""
    registers = [name for name, (master, _) in netlist.cells.items() if SYNC_RESET.match(name) and FLOP.match(master)]
    selects = []
    for register in registers:
        for name, pin in netlist.forward(netlist.net(register, "Q")):
            inputs = [net for other, net in netlist.cells[name][1].items() if other not in OUTPUT_PINS and other != pin]
            ports = {source_port(netlist, net) for net in inputs}
            if {RESET_PORT, TEST_PORT} <= ports and name not in selects:
                selects.append(name)
    return registers, selects


def trace_clock(netlist, register, failures):
    pin = "CLK" if "CLK" in netlist.cells[register][1] else "CLK_N"
    driver, inversions, path, end = netlist.back(netlist.net(register, pin))
    inversions += pin == "CLK_N"
    say(f"clock: {register}/{pin} <- {netlist.describe(path) + ' <- ' if path else ''}"
        f"{netlist.describe([driver[0]]) if driver else 'port ' + end}")
    if driver:
        master = netlist.master(driver[0])
        kind = "clock gate" if CLOCK_GATE.match(master) else "cell that is no clock buffer"
        failures.append(f"register {register}: its clock passes {kind} {driver[0]} ({short(master)}), so it does "
                        f"not run free on {CLOCK_PORT}")
    elif end != CLOCK_PORT:
        failures.append(f"register {register}: clocked from {end}, not from port {CLOCK_PORT}")
    elif inversions % 2:
        failures.append(f"register {register}: takes the falling edge of {CLOCK_PORT} ({inversions} inversions)")


def trace_data(netlist, register, failures):
    """Collect the registers and ports in the fan-in cone of the register's D input."""
    sources, pending, seen = set(), [netlist.net(register, "D")], set()
    while pending and len(seen) < CONE_LIMIT:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net not in netlist.driver:
            if netlist.ports.get(net) == "input":
                sources.add("port " + net)
            continue
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if FLOP.match(master):
            sources.add(name)
        elif not TIE.match(master):
            pending += [other for pin, other in pins.items() if pin not in OUTPUT_PINS]
    if pending:
        failures.append(f"register {register}: D cone over {CONE_LIMIT} nets")
    for label, pattern in SOURCES.items():
        everyone = {name for name, (master, _) in netlist.cells.items() if pattern.match(name) and FLOP.match(master)}
        reached = {name for name in sources if pattern.match(name)}
        say(f"data: {register}/D reaches {len(reached)} of {len(everyone)} {label} registers")
        if not everyone or reached != everyone:
            failures.append(f"register {register}: D reaches {len(reached)} of {len(everyone)} {label} registers")
    others = sorted(name for name in sources if not any(pattern.match(name) for pattern in SOURCES.values()))
    if others:
        failures.append(f"register {register}: D also reaches {', '.join(others[:3])}"
                        f"{' and more' if len(others) > 3 else ''}")


def trace_register(netlist, net, failures):
    driver, inversions, path, end = netlist.back(net)
    if driver is None:
        failures.append(f"register input {net} has no driver")
        return None
    name, pin = driver
    say(f"register: {netlist.describe(path) + ' <- ' if path else ''}{name}/{pin} ({short(netlist.master(name))})")
    if not FLOP.match(netlist.master(name)) or pin not in ("Q", "Q_N"):
        failures.append(f"the AND's register input comes from {name}/{pin} ({short(netlist.master(name))}), "
                        "not from a register")
        return None
    if (inversions + (pin == "Q_N")) % 2:
        failures.append(f"the AND's register input is {name}'s output inverted")
    return name


def trace_reset(netlist, net, sources, failures):
    driver, inversions, path, end = netlist.back(net)
    found = f"{driver[0]}/{driver[1]} ({short(netlist.master(driver[0]))})" if driver else f"port {end}"
    say(f"reset: {netlist.describe(path) + ' <- ' if path else ''}{found}")
    if driver is None or driver[0] not in sources:
        failures.append(f"the AND's reset input comes from {found}, not from the synchronised {CLOCK_PORT} reset")
        return
    # Synthesis may build the test-mode select as an inverting mux and put the inverter in the reset tree.
    if MUX2_INVERTING.match(netlist.master(driver[0])):
        inversions += 1
    if inversions % 2:
        failures.append(f"the AND's reset input is the synchronised {CLOCK_PORT} reset inverted")


def is_low(netlist, net):
    if net == "1'b0":
        return True
    driver, inversions, _, _ = netlist.back(net)
    return bool(driver and TIE.match(netlist.master(driver[0]))) and driver[1] == "LO" and inversions % 2 == 0


def main():
    parser = argparse.ArgumentParser(description="Check that irq is a pclk register held low by the pclk reset.")
    parser.add_argument("--netlist", required=True, help="routed netlist of dph_top")
    options = parser.parse_args()
    failures = []

    try:
        # Read the netlist and the reset sources
        need_files([options.netlist])
        say(f"reading {options.netlist}")
        netlist = Netlist(options.netlist)
        say(f"{len(netlist.cells)} instances")
        registers, selects = reset_sources(netlist)
        sources = set(registers) | set(selects)
        say(f"synchronised {CLOCK_PORT} reset: {', '.join(registers + selects) or 'not found'}")
        if not registers:
            failures.append(f"no register {SYNC_RESET.pattern} in the netlist")
        if PORT not in netlist.driver:
            raise RuntimeError(f"port {PORT} has no driver")

        # Find the AND behind the output buffers
        driver, inversions, path, _ = netlist.back(PORT)
        if driver is None:
            raise RuntimeError(f"port {PORT} is driven by no cell")
        gate, _ = driver
        master, pins = netlist.cells[gate]
        say(f"output: {PORT} <- {netlist.describe(path + [gate])}, {inversions} inverters between")
        inputs = None
        if (AND2.match(master) and inversions % 2 == 0) or (NAND2.match(master) and inversions % 2 == 1):
            inputs = [(pins.get("A"), pins.get("B")), (pins.get("B"), pins.get("A"))]
        elif MUX2.match(master) and inversions % 2 == 0:
            if not is_low(netlist, pins.get("A0")):
                failures.append(f"mux {gate}: A0 on {pins.get('A0')}, not on a tie cell's LO")
            inputs = [(pins.get("A1"), pins.get("S"))]
        else:
            failures.append(f"{PORT} is driven by {gate} ({short(master)}) through {inversions} inverters, which is "
                            "no reset AND (and2 or mux2 with an even count, nand2 with an odd count)")

        # Pick the input order that puts a register on one side
        if inputs:
            if len(inputs) > 1:
                first = netlist.back(inputs[0][0])[0]
                if not (first and FLOP.match(netlist.master(first[0]))):
                    inputs = inputs[1:]
            register_net, reset_net = inputs[0]
            register = trace_register(netlist, register_net, failures)
            trace_reset(netlist, reset_net, sources, failures)
            if register:
                trace_clock(netlist, register, failures)
                trace_data(netlist, register, failures)
                if not failures:
                    say(f"irq: {register} on the free-running {CLOCK_PORT} clock, ANDed with the synchronised "
                        f"reset in {gate} ({short(master)})")
    except (OSError, RuntimeError) as error:
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
