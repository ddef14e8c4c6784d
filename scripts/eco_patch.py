#!/usr/bin/env python3
# Functional ECO patch from the released layout's netlist and the patched synthesis

import argparse
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
HELD_LOW = ("scan_en", "test_mode")
SCAN_PINS = ("SCD", "SCE")
PORT_DECLARATION = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[!&|+*^()01'])")


def fail(message):
    print(f"eco patch: {message}")
    print("FAIL")
    sys.exit(1)


# Turn a Liberty function into a function of a dict of pin values. The operators map onto Python's with the same
# precedence: ! to ~, * and & to &, ^ to ^, + and | to |.
def compile_function(text):
    tokens = TOKEN.findall(text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", "").replace('"', ""):
        fail(f"unparsed Liberty function {text}")
    code = []
    for token in tokens:
        if token in ("!",):
            code.append("~")
        elif token in ("*", "&"):
            code.append("&")
        elif token in ("+", "|"):
            code.append("|")
        elif token in ("^", "(", ")"):
            code.append(token)
        elif token == "1":
            code.append("MASK")
        elif token == "0":
            code.append("0")
        elif token == "'":
            fail(f"postfix negation in {text}")
        else:
            code.append(f"v[{token!r}]")
    return eval(f"lambda v: ({' '.join(code)}) & MASK", {"MASK": MASK})


# read the pin directions, functions and sequential cells of the Liberty files
def read_liberty(paths, macro=False):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": set(), "outputs": set(), "clocks": set(), "functions": {},
                            "sequential": macro, "macro": macro, "gate": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                if "clock_gating_integrated_cell" in line:
                    cell["gate"] = True
                if pin is None:
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match:
                    cell["inputs" if match.group(1) == "input" else "outputs"].add(pin)
                if re.match(r"\s*(clock|clock_gate_clock_pin)\s*:\s*\"?true", line):
                    cell["clocks"].add(pin)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["functions"][pin] = match.group(1)
    for cell in cells.values():
        cell["texts"] = dict(cell["functions"])
        if not cell["sequential"]:
            cell["functions"] = {pin: compile_function(text) for pin, text in cell["functions"].items()}
    return cells


def identifier(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [identifier(part) for part in expression[1:-1].split(",")]
    if expression == "":
        return []
    return [identifier(expression)]


# Split a file into statements at each semicolon outside an escaped name.
def statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            yield text[start:index].strip()
            start = index + 1
        index += 1


def connections(text):
    found = {}
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return found
        match = re.match(r"\.(\w+)\s*\(", text[index:])
        if not match:
            index += 1
            continue
        pin = match.group(1)
        index += match.end()
        depth = 1
        start = index
        while depth:
            char = text[index]
            if char == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        found[pin] = text[start:index - 1]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as file:
            text = file.read()
        for statement in statements(text):
            self.statement(statement)
        print(f"eco patch: {path}: {len(self.cells)} cells with a view, {len(self.driver)} driven nets")

    def statement(self, statement):
        if statement.startswith("module") or statement.startswith("endmodule") or statement.startswith("wire"):
            return
        match = PORT_DECLARATION.match(statement)
        if match:
            kind, high, low, names = match.groups()
            for name in names.split(","):
                name = identifier(name)
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
            return
        if statement.startswith("assign"):
            fail(f"{self.path}: assignment {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{self.path}: unparsed statement {statement[:80]}")
        master, name, body = match.group(1), identifier(match.group(2)), match.group(3)
        pins = {pin: split_bits(expression) for pin, expression in connections(body).items()}
        pins = {pin: bits for pin, bits in pins.items() if bits}
        if master not in self.library:
            if pins:
                fail(f"{self.path}: cell {name} of {master} has no Liberty view")
            return
        view = self.library[master]
        flat = {}
        for pin, bits in pins.items():
            for position, bit in enumerate(bits):
                pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                flat[pin_name] = bit
                if pin in view["outputs"]:
                    if bit in self.driver:
                        fail(f"{self.path}: net {bit} has two drivers")
                    self.driver[bit] = (name, pin_name)
                elif pin in view["inputs"]:
                    self.loads[bit].append((name, pin_name))
                else:
                    fail(f"{self.path}: pin {pin} of {master} has no direction")
        self.cells[name] = {"master": master, "pins": flat}

    def view(self, name):
        return self.library[self.cells[name]["master"]]

    def boundary(self, name):
        return self.view(name)["sequential"]

    def register(self, name):
        view = self.view(name)
        return view["sequential"] and not view["macro"] and not view["gate"] and bool(view["clocks"])

    def sinks(self):
        found = {}
        for name, cell in self.cells.items():
            if not self.boundary(name):
                continue
            view = self.view(name)
            for pin, net in cell["pins"].items():
                base = pin.split("[")[0]
                if base in view["inputs"] and base not in view["clocks"] and base not in SCAN_PINS:
                    found[("pin", name, pin)] = net
        for port in self.outputs:
            found[("port", port)] = port
        return found

    def source(self, net):
        if net in self.inputs:
            return ("port", net)
        if net not in self.driver:
            fail(f"{self.path}: net {net} has no driver")
        name, pin = self.driver[net]
        if self.boundary(name):
            return ("pin", name, pin)
        return None


# Simulate both netlists on the same random values at every register output, macro output and input port, with the
# scan controls low. Equal values on every pattern mark the inputs whose function is unchanged; a released net of
# the same values is reused in a new cone only once the SMT solver proves it equal.
class Simulation:
    def __init__(self, netlist):
        self.netlist = netlist
        self.values = {}

    def source_value(self, source):
        if source[0] == "port" and source[1] in HELD_LOW:
            return 0
        seed = hashlib.sha256(repr(source).encode()).digest()
        return random.Random(seed).getrandbits(PATTERNS)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        source = self.netlist.source(net)
        if source is not None:
            result = self.source_value(source)
        else:
            name, pin = self.netlist.driver[net]
            cell = self.netlist.cells[name]
            view = self.netlist.view(name)
            if pin not in view["functions"]:
                fail(f"{self.netlist.path}: {cell['master']} pin {pin} has no function")
            inputs = {p: self.value(n) for p, n in cell["pins"].items() if p in view["inputs"]}
            result = view["functions"][pin](inputs)
        self.values[net] = result
        return result


# Write a Liberty function in SMT-LIB, with ! above & above ^ above | as in Liberty.
def smt_function(text, pins):
    tokens = [token for token in TOKEN.findall(text)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "(":
            inner = either()
            take()
            return inner
        if token == "!":
            return f"(not {atom()})"
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return pins[token]

    def both():
        terms = [atom()]
        while peek() in ("&", "*"):
            take()
            terms.append(atom())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def either():
        terms = [differ()]
        while peek() in ("|", "+"):
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return either()


# Prove two nets equal, one of each netlist, over the same register, macro and port values, with the SMT solver.
class Prover:
    def __init__(self, released, patched, timeout):
        self.netlists = {"r": released, "p": patched}
        self.timeout = timeout
        self.calls = 0

    def cone(self, tag, net, lines, names, sources):
        key = (tag, net)
        if key in names:
            return names[key]
        netlist = self.netlists[tag]
        source = netlist.source(net)
        if source is not None:
            if source[0] == "port" and source[1] in HELD_LOW:
                names[key] = "false"
                return "false"
            name = sources.setdefault(repr(source), f"s{len(sources)}")
            names[key] = name
            return name
        cell_name, pin = netlist.driver[net]
        cell = netlist.cells[cell_name]
        view = netlist.view(cell_name)
        inputs = {p: self.cone(tag, n, lines, names, sources) for p, n in cell["pins"].items() if p in view["inputs"]}
        name = f"{tag}{len(names)}"
        lines.append(f"(define-fun {name} () Bool {smt_function(view['texts'][pin], inputs)})")
        names[key] = name
        return name

    def equal(self, released_net, patched_net):
        lines, names, sources = [], {}, {}
        left = self.cone("r", released_net, lines, names, sources)
        right = self.cone("p", patched_net, lines, names, sources)
        text = "".join(f"(declare-const {name} Bool)\n" for name in sources.values()) + "\n".join(lines)
        text += f"\n(assert (distinct {left} {right}))\n(check-sat)\n"
        self.calls += 1
        try:
            done = subprocess.run(["z3", "-smt2", "-in", f"-T:{self.timeout}"], input=text, capture_output=True,
                                  text=True, timeout=self.timeout + 30)
        except FileNotFoundError:
            fail("the SMT solver z3 is not installed")
        except subprocess.TimeoutExpired:
            return False
        return done.stdout.strip() == "unsat"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the cells and connections that turn the released layout's "
                                                 "function into the patched synthesis's.")
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="an output that the layout adds or rewires, such as a scan output (* allowed)")
    parser.add_argument("--proof-seconds", type=int, default=60, help="time for each proof of a reused net")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="the patch as Tcl data")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args(argv)

    library = read_liberty(args.liberty)
    library.update(read_liberty(args.macro_liberty, macro=True))
    print(f"eco patch: {len(library)} cells read from Liberty")
    released = Netlist(args.released, library)
    patched = Netlist(args.patched, library)
    ports = released.inputs | released.outputs

    def odb_name(name):
        return name if name in ports else name.replace("[", "\\[").replace("]", "\\]")

    # compare every register, macro and output cone
    inserted = re.compile("|".join(re.escape(port).replace(r"\*", ".*") for port in args.inserted_port) or "$^")
    released_sinks = {key: net for key, net in released.sinks().items() if not (key[0] == "port" and inserted.fullmatch(key[1]))}
    patched_sinks = {key: net for key, net in patched.sinks().items() if not (key[0] == "port" and inserted.fullmatch(key[1]))}
    released_values = Simulation(released)
    patched_values = Simulation(patched)
    new_registers = sorted(name for name in patched.cells if patched.boundary(name) and name not in released.cells)
    for name in new_registers:
        if not patched.register(name):
            fail(f"new boundary cell {name} is no register")
    lost = sorted(name for name in released.cells if released.register(name) and name not in patched.cells)
    if lost:
        fail(f"registers gone from the patched netlist: {' '.join(lost[:10])}")
    changed = []
    for key, net in sorted(patched_sinks.items()):
        if key[0] == "pin" and key[1] in new_registers:
            continue
        if key not in released_sinks:
            fail(f"{key[1]} pin {key[2]} is not in the released layout; its register changed its kind")
        if released_values.value(released_sinks[key]) != patched_values.value(net):
            changed.append(key)
    for key in released_sinks:
        if key not in patched_sinks and not (key[0] == "pin" and key[1] not in patched.cells):
            fail(f"{key[1]} pin {key[2]} is not in the patched netlist; its register changed its kind")
    print(f"eco patch: {len(new_registers)} new registers, {len(changed)} inputs with a changed function")

    # Index the released nets by their values, leaving out constants, which rare functions also show.
    index = {}
    for net in sorted(released.driver):
        value = released_values.value(net)
        if value in (0, MASK):
            continue
        fanout = len(released.loads[net])
        if value not in index or fanout < index[value][1]:
            index[value] = (net, fanout)

    # Copy each changed cone back to registers, macros, ports and released nets of the same function.
    gates = {}
    net_names = {}
    reused = set()
    refuted = set()
    referenced = []
    prover = Prover(released, patched, args.proof_seconds)

    def reference(net):
        source = patched.source(net)
        if source is not None and source[0] == "port":
            referenced.append(("net", net))
            return f"port {{{source[1]}}}"
        if source is not None and source[1] not in new_registers:
            referenced.append(("net", released.cells[source[1]]["pins"][source[2]]))
            return f"pin {{{odb_name(source[1])}}} {source[2]}"
        if source is not None:
            net_names.setdefault(net, odb_name(net))
            return f"new {{{net_names[net]}}}"
        value = patched_values.value(net)
        if value in index and net not in refuted:
            if prover.equal(index[value][0], net):
                reused.add(index[value][0])
                referenced.append(("net", index[value][0]))
                return f"net {{{odb_name(index[value][0])}}}"
            refuted.add(net)
        name, _ = patched.driver[net]
        if name not in gates:
            gates[name] = f"{args.prefix}_{re.sub(r'[^0-9A-Za-z]+', '_', name).strip('_')}"
            cell = patched.cells[name]
            view = patched.view(name)
            for pin, input_net in cell["pins"].items():
                if pin in view["inputs"]:
                    reference(input_net)
        net_names.setdefault(net, f"{args.prefix}_net_{len(net_names)}")
        return f"new {{{net_names[net]}}}"

    def output_reference(net):
        net_names.setdefault(net, f"{args.prefix}_net_{len(net_names)}")
        return f"new {{{net_names[net]}}}"

    sink_references = [(key, reference(patched_sinks[key])) for key in changed]
    register_lines = []
    for name in new_registers:
        cell = patched.cells[name]
        view = patched.view(name)
        clock_pin = next(iter(view["clocks"]))
        clock_net = cell["pins"][clock_pin]
        clock = clock_net if clock_net in patched.inputs else patched.driver[clock_net][0]
        data = {pin: net for pin, net in cell["pins"].items() if pin in view["inputs"] and pin not in view["clocks"]}
        module = name.split(".")[0]
        peers = [other for other in patched.cells if other != name and other in released.cells and patched.register(other)
                 and other.split(".")[0] == module and patched.cells[other]["pins"].get(clock_pin) == clock_net]
        close = [other for other in peers
                 if set(net for pin, net in data.items() if pin != "D")
                 & set(net for pin, net in patched.cells[other]["pins"].items() if pin != "D")]
        if not peers:
            fail(f"new register {name} has no released register of its module on its clock")
        pins = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(data.items()))
        output = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(cell["pins"].items()) if pin in view["outputs"])
        peer_list = " ".join(f"{{{odb_name(other)}}}" for other in sorted(close or peers))
        register_lines.append(f"lappend patch_registers [list {{{odb_name(name)}}} {cell['master']} {{{odb_name(clock)}}} "
                              f"[list {peer_list}] [list {pins} {output}]]")

    # Find the released cells that drive nothing once the inputs have moved, as the layout stage removes them: logic
    # only, never a register, macro, clock cell or port driver, and a cell only when every output has lost its loads.
    loads = {net: sum(1 for name, _ in found if released.cells[name]["master"] != "sky130_fd_sc_hd__diode_2")
             for net, found in released.loads.items()}
    for kind, name in referenced:
        loads[name] = loads.get(name, 0) + 1
    queue = [released_sinks[key] for key in changed]
    for net in queue:
        loads[net] -= 1
    removed = set()
    while queue:
        net = queue.pop(0)
        if loads.get(net, 0) > 0 or net in released.outputs or net not in released.driver:
            continue
        name, _ = released.driver[net]
        cell = released.cells[name]
        view = released.view(name)
        if name in removed or view["sequential"] or re.search(r"__(s?e?df|dl|sdl|clk)", cell["master"]):
            continue
        if any(loads.get(out, 0) > 0 or out in released.outputs for pin, out in cell["pins"].items() if pin in view["outputs"]):
            continue
        removed.add(name)
        for pin, input_net in cell["pins"].items():
            if pin in view["inputs"]:
                loads[input_net] -= 1
                queue.append(input_net)
    print(f"eco patch: {len(removed)} released cells drive nothing once the inputs have moved")

    lines = [f"# Generated by scripts/eco_patch.py from {args.released} and {args.patched}. Do not edit.", ""]
    lines.append("set patch_registers {}")
    lines += register_lines
    lines += ["", "set patch_gates {}"]
    for name in sorted(gates):
        cell = patched.cells[name]
        view = patched.view(name)
        pins = " ".join(f"{pin} {{{reference(net) if pin in view['inputs'] else output_reference(net)}}}"
                        for pin, net in sorted(cell["pins"].items()))
        lines.append(f"lappend patch_gates [list {gates[name]} {cell['master']} [list {pins}]]")
    lines += ["", "set patch_removed [list " + " ".join(f"{{{odb_name(name)}}}" for name in sorted(removed)) + "]"]
    lines += ["", "set patch_sinks {}"]
    for key, ref in sink_references:
        if key[0] == "port":
            lines.append(f"lappend patch_sinks [list port {{{key[1]}}} {{}} {{{ref}}}]")
        else:
            lines.append(f"lappend patch_sinks [list pin {{{odb_name(key[1])}}} {key[2]} {{{ref}}}]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # summary for the run record
    masters = defaultdict(int)
    for name in gates:
        masters[patched.cells[name]["master"]] += 1
    with open(args.summary, "w") as out:
        out.write(f"released layout netlist: {args.released}\npatched netlist: {args.patched}\n")
        out.write(f"simulated patterns: {PATTERNS}\n")
        out.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name} {patched.cells[name]['master']}\n")
        out.write(f"inputs with a changed function: {len(changed)}\n")
        for key in changed:
            out.write(f"  {' '.join(key[1:])}\n")
        out.write(f"gates added: {len(gates)}\n")
        for master, count in sorted(masters.items()):
            out.write(f"  {master} {count}\n")
        out.write(f"released nets reused as cone inputs: {len(reused)}, each proved equal by the SMT solver\n")
        out.write(f"released nets of equal simulated values that the solver did not prove equal: {len(refuted)}\n")
        out.write(f"released cells removed: {len(removed)}\n")
        for name in sorted(removed):
            out.write(f"  {name} {released.cells[name]['master']}\n")
    print(f"eco patch: {len(gates)} gates and {len(new_registers)} registers to add, {len(changed)} inputs to move, "
          f"{len(reused)} released nets reused")
    print(f"eco patch: wrote {args.out} and {args.summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
