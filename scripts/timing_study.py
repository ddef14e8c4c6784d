#!/usr/bin/env python3
# Timing study by unit, endpoint group and loop

import argparse
import collections
import re
import sys

# Output pins of the cell library and the SRAM macros; every other pin is an input.
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO", "dout0", "dout1"}
# Pins that carry a clock or the scan path, not data: no edge of the cell graph ends on them.
NON_DATA_PINS = {"CLK", "clk0", "clk1", "SCD", "SCE"}
GROUPS = ["registers", "enable flops", "SRAM pins", "clock-gate enables", "ports", "crossings and reset inputs"]


def fail(message):
    sys.exit(f"timing study: {message}")


def clean(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Return {instance: (cell, {pin: [nets]})} of the top module."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+dph_top\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"no module dph_top in {path}")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    for raw in body.group(1).split(";"):
        raw = raw.strip()
        if not raw or raw.split()[0] in ("input", "output", "wire", "inout", "assign") or raw.startswith("("):
            continue
        match = statement.match(raw)
        if not match:
            fail(f"unread statement in {path}: {raw[:120]}")
        cell, inst, ports = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", ports):
            nets = nets.strip().strip("{}")
            pins[pin] = [clean(n.strip()) for n in nets.split(",") if n.strip()]
        instances[clean(inst)] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def cell_graph(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for inst, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = inst
                elif pin not in NON_DATA_PINS:
                    loads[net].append(inst)
    edges = collections.defaultdict(set)
    for net, sinks in loads.items():
        source = drivers.get(net)
        if source is not None:
            edges[source].update(sinks)
    return edges


# A path lies inside a loop when its start and end cells lie in one strongly connected part of the cell graph, in
# which registers and SRAMs pass their inputs on to their outputs. A path whose endpoint lies in such a part and whose
# start lies outside it runs into a loop.
def components(nodes, edges):
    """Tarjan's strongly connected components, without recursion: {node: component id}, {id: size}."""
    index = {}
    low = {}
    on_stack = set()
    stack = []
    component = {}
    sizes = {}
    counter = 0
    for root in nodes:
        if root in index:
            continue
        work = [(root, iter(edges.get(root, ())))]
        index[root] = low[root] = counter
        counter += 1
        stack.append(root)
        on_stack.add(root)
        while work:
            node, children = work[-1]
            advanced = False
            for child in children:
                if child not in index:
                    index[child] = low[child] = counter
                    counter += 1
                    stack.append(child)
                    on_stack.add(child)
                    work.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
                if child in on_stack:
                    low[node] = min(low[node], index[child])
            if advanced:
                continue
            work.pop()
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == index[node]:
                ident = len(sizes)
                size = 0
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component[member] = ident
                    size += 1
                    if member == node:
                        break
                sizes[ident] = size
    return component, sizes


def instance_of(pin):
    pin = clean(pin)
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def word_of(pin):
    """The register word of a pin: the instance without the synthesis suffix and the bit index."""
    inst = instance_of(pin)
    if inst is None:
        return re.sub(r"\[\d+\]$", "", clean(pin))
    inst = re.sub(r"\$_\w+$", "", inst)
    return re.sub(r"\[\d+\]$", "", inst)


def unit_of(pin):
    inst = instance_of(pin)
    if inst is None:
        return "ports"
    parts = inst.split(".")
    if parts[0] == "u_fft":
        stage = [part for part in parts[1:-1] if part.startswith("u_")]
        return f"u_fft.{stage[0]}" if stage else "u_fft"
    return parts[0] if parts[0].startswith("u_") else "top"


def group_of(row):
    if row["bounded"] == "1":
        return "crossings and reset inputs"
    if row["end_cell"] == "port" or row["start_cell"] == "port":
        return "ports"
    if "sram" in row["end_cell"] or "sram" in row["start_cell"]:
        return "SRAM pins"
    if "dlclkp" in row["end_cell"]:
        return "clock-gate enables"
    if clean(row["endpoint"]).endswith("/DE") or "sedf" in row["end_cell"]:
        return "enable flops"
    if re.search(r"__s?df", row["end_cell"]):
        return "registers"
    fail(f"no endpoint group for {row['endpoint']} ({row['end_cell']})")


def main():
    parser = argparse.ArgumentParser(description="Sort the timing study's path ends by unit, endpoint group and loop")
    parser.add_argument("--paths", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="prefix of the three reports")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.paths) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "end_cell", "startpoint", "start_cell", "launch", "capture", "slack", "bounded"]:
            fail(f"unexpected header in {args.paths}: {header}")
        rows = []
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unread line {number} of {args.paths}")
            row = dict(zip(header, fields))
            row["slack"] = float(row["slack"])
            rows.append(row)

    instances = read_netlist(args.netlist)
    edges = cell_graph(instances)
    component, sizes = components(list(instances), edges)

    for row in rows:
        start, end = instance_of(row["startpoint"]), instance_of(row["endpoint"])
        for inst in (start, end):
            if inst is not None and inst not in component:
                fail(f"{inst} is not in the netlist")
        end_loop = end is not None and sizes[component[end]] > 1
        loop = end_loop and start is not None and component[start] == component[end]
        row["loop"] = loop
        row["kind"] = "loop" if loop else ("into a loop" if end_loop else "feed-forward")
        row["group"] = group_of(row)
        row["unit"] = unit_of(row["endpoint"] if end is not None else row["startpoint"])

    # summary by unit, group and loop
    table = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        key = (row["unit"], row["group"], row["kind"])
        entry = table[key]
        entry[1] = row["slack"] if entry[0] == 0 else min(entry[1], row["slack"])
        entry[0] += 1
    with open(args.out + ".summary.txt", "w") as out:
        out.write(f"{args.title}\n{len(rows)} path ends, each endpoint's worst path\n\n")
        out.write(f"{'unit':28s} {'endpoint group':28s} {'kind':13s} {'ends':>6s} {'worst ns':>9s}\n")
        for key in sorted(table, key=lambda k: table[k][1]):
            count, worst = table[key]
            out.write(f"{key[0]:28s} {key[1]:28s} {key[2]:13s} {count:6d} {worst:9.3f}\n")
        totals = collections.Counter(row["group"] for row in rows)
        out.write("\nby endpoint group: " + ", ".join(f"{g} {totals[g]}" for g in GROUPS) + "\n")
        kinds = collections.Counter(row["kind"] for row in rows)
        out.write("by kind: " + ", ".join(f"{k} {kinds[k]}" for k in ("loop", "into a loop", "feed-forward")) + "\n")

    # by endpoint word
    words = collections.OrderedDict()
    for row in rows:
        key = word_of(row["endpoint"])
        entry = words.setdefault(key, {"count": 0, "worst": row["slack"], "kinds": set(),
                                       "starts": collections.Counter(), "group": row["group"]})
        entry["count"] += 1
        entry["worst"] = min(entry["worst"], row["slack"])
        entry["kinds"].add(row["kind"])
        entry["starts"][word_of(row["startpoint"])] += 1
    with open(args.out + ".words.txt", "w") as out:
        out.write(f"{args.title}\nendpoint words, worst first: bits, worst slack, group, loop, most common starts\n\n")
        for key, entry in sorted(words.items(), key=lambda item: item[1]["worst"]):
            starts = ", ".join(f"{s} ({n})" for s, n in entry["starts"].most_common(3))
            out.write(f"{entry['worst']:8.3f} {entry['count']:4d}  {key}  [{entry['group']}; "
                      f"{', '.join(sorted(entry['kinds']))}]  from {starts}\n")

    # the loops: each strongly connected part that holds a listed endpoint
    parts = collections.defaultdict(set)
    for row in rows:
        if row["kind"] != "feed-forward":
            parts[component[instance_of(row["endpoint"])]].add(word_of(row["endpoint"]))
    # A loop through a ripple carry is one part a bit, so parts that hold the same words are counted together.
    alike = collections.defaultdict(list)
    for ident, members in parts.items():
        alike[tuple(sorted(members))].append(sizes[ident])
    with open(args.out + ".loops.txt", "w") as out:
        out.write(f"{args.title}\nloops that hold listed endpoints: strongly connected parts, cells in the largest, "
                  "listed endpoint words\n\n")
        for members, counts in sorted(alike.items(), key=lambda item: -max(item[1])):
            out.write(f"{len(counts):4d} parts, largest {max(counts):6d} cells: {', '.join(members)}\n")
    print(f"timing study: {len(rows)} path ends, {sum(r['kind'] != 'feed-forward' for r in rows)} ending in loops, "
          f"{len(words)} endpoint words, reports {args.out}.*")


if __name__ == "__main__":
    main()
