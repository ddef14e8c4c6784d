#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CELL_DEFINES, CELL_MODELS, finish, need_files, say, simulate  # noqa: E402

CHAINS = [
    ("core_0", "scan_core_in[0]", "scan_core_out[0]"),
    ("core_1", "scan_core_in[1]", "scan_core_out[1]"),
    ("core_2", "scan_core_in[2]", "scan_core_out[2]"),
    ("core_3", "scan_core_in[3]", "scan_core_out[3]"),
    ("pclk", "scan_pclk_in", "scan_pclk_out"),
    ("fab", "scan_fab_in", "scan_fab_out"),
]
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|probec_p)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SPARE_PREFIX = "spare_"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Map each net to its readers as (instance, master, pin) and each instance to its pins."""
    readers = {}
    pins_of = {}
    count = 0
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        pins_of[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y"):
                readers.setdefault(net, []).append((net_name(name), master, pin))
        count += 1
    if count == 0:
        raise RuntimeError(f"no instance read from {path}")
    return readers, pins_of


def next_stage(readers, pins_of, net, end):
    """Find the scan inputs and the port that a net reaches through buffers and inverters, with their polarity."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end:
            found.append((None, inverted))
        for instance, master, pin in readers.get(net, []):
            if pin == "SCD":
                found.append((instance, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                outputs = pins_of[instance][1]
                output = outputs.get("X") or outputs.get("Y")
                if output:
                    pending.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def trace(readers, pins_of, name, start, end):
    """Follow one chain from its input port to its output port."""
    order = []
    inverted = False
    net = start
    visited = set()
    while True:
        found = next_stage(readers, pins_of, net, end)
        if len(found) != 1:
            raise RuntimeError(f"chain {name} reaches {len(found)} scan inputs or ports from net {net}")
        instance, polarity = found[0]
        inverted ^= polarity
        if instance is None:
            return order, inverted
        if instance in visited:
            raise RuntimeError(f"chain {name} loops at {instance}")
        visited.add(instance)
        order.append(instance)
        outputs = pins_of[instance][1]
        net = outputs.get("Q") or outputs.get("Q_N")
        inverted ^= "Q" not in outputs
        if net is None:
            raise RuntimeError(f"chain {name} ends at {instance}, whose output is open")


def flow_lengths(path):
    """Read the stitcher's length of each chain, and its count of spare registers where the log gives one."""
    found = re.findall(r"chain (\S+) from \S+ to \S+, (\d+) flops(?:, (\d+) spare)?", open(path).read())
    return {name: (int(count), int(spares) if spares else None) for name, count, spares in found}


def read_used_spares(path, pins_of):
    """Read the spare cells that an ECO used, one "instance<TAB>role" a line."""
    need_files([path])
    used = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0].strip() or not fields[1].strip():
            raise RuntimeError(f"{path}:{number}: not an instance and a role apart by a tab: {line!r}")
        name = fields[0].strip()
        if name not in pins_of:
            raise RuntimeError(f"{path}:{number}: {name} is not in the netlist")
        if not name.startswith(SPARE_PREFIX):
            raise RuntimeError(f"{path}:{number}: {name} is not a spare cell")
        used[name] = fields[1].strip()
    if not used:
        raise RuntimeError(f"no used spare read from {path}")
    return used


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched netlist.")
    parser.add_argument("--netlist", required=True, help="stitched netlist of dph_top")
    parser.add_argument("--bench", default="tb/dph_scan_tb.sv")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--flow-log", help="stage log with the stitcher's chain lengths, compared when given")
    parser.add_argument("--used-spares", help="spare cells that an ECO used, counted as functional cells")
    parser.add_argument("--simulator", default="tools/simulate.sh", help="simulator hook")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    failures = []

    try:
        # Trace the chains
        need_files([options.netlist, options.bench] + options.models)
        say(f"reading {options.netlist}")
        readers, pins_of = read_netlist(options.netlist)
        flops = sum(1 for _, pins in pins_of.values() if "SCD" in pins)
        say(f"{len(pins_of)} instances, {flops} scan flops")
        used = {}
        if options.used_spares:
            used = read_used_spares(options.used_spares, pins_of)
            say("used spares, counted as functional cells: "
                + ", ".join(f"{name} ({role})" for name, role in sorted(used.items())))
        chains = {}
        with open(os.path.join(options.out, "chains.txt"), "w") as report:
            for name, start, end in CHAINS:
                order, inverted = trace(readers, pins_of, name, start, end)
                spares = sum(1 for instance in order if instance.startswith(SPARE_PREFIX) and instance not in used)
                taken = sum(1 for instance in order if instance in used)
                chains[name] = (len(order), inverted, spares)
                say(f"chain {name}: {len(order)} flops ({spares} spare{f', {taken} used spare' if taken else ''}) "
                    f"from {start} to {end}{', inverted' if inverted else ''}")
                report.write(f"chain {name} {len(order)} {start} {end} inverted={inverted} spare={spares}\n")
                report.writelines(f"  {instance}\n" for instance in order)
        on_chains = sum(length for length, _, _ in chains.values())
        if on_chains != flops:
            failures.append(f"{flops - on_chains} scan flops are on no chain")
        spare_flops = sum(1 for name, (_, pins) in pins_of.items()
                          if "SCD" in pins and name.startswith(SPARE_PREFIX) and name not in used)
        say(f"{spare_flops} spare scan flops, {sum(spares for _, _, spares in chains.values())} of them on the chains")

        # Compare with the stitcher's own count
        if options.flow_log:
            need_files([options.flow_log])
            stitched = flow_lengths(options.flow_log)
            if not stitched:
                raise RuntimeError(f"no chain length found in {options.flow_log}")
            for name, (length, _, spares) in chains.items():
                stitched_length, stitched_spares = stitched.get(name, (None, None))
                if stitched_length != length:
                    failures.append(f"chain {name}: {length} flops traced, stitcher reported {stitched_length}")
                if stitched_spares is not None and stitched_spares != spares:
                    failures.append(f"chain {name}: {spares} spare flops traced, stitcher reported {stitched_spares}")

        # Shift through every chain at once
        plusargs = [f"+{name}={length}" for name, (length, _, _) in chains.items()]
        plusargs += [f"+{name}_inverted={int(inverted)}" for name, (_, inverted, _) in chains.items()]
        log = os.path.join(options.out, "scan_shift.log")
        lines = simulate(options.simulator, "dph_scan_tb", log,
                         CELL_DEFINES + CELL_MODELS + options.models + [options.netlist, options.bench] + plusargs,
                         options.timeout, netlist=True)

        # Read the bench's verdict for each chain
        for name in chains:
            found = [line for line in lines if line.startswith(f"chain {name}: ")]
            if not found:
                failures.append(f"chain {name}: no result in {log}")
                continue
            say(found[0])
            if not found[0].startswith(f"chain {name}: pass"):
                failures.append(found[0])
        if "SCAN PASS" not in lines:
            failures.append(f"no SCAN PASS line in {log}")
    except (OSError, RuntimeError) as error:
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
