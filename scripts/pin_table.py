#!/usr/bin/env python3
# Pin table of the integration notes

import argparse
import re
import subprocess
from collections import OrderedDict

# Record what an SDC asks of each port. The SDC runs in a bare Tcl interpreter in which the constraint commands only
# take notes, so that its variables and lists are read as the timer reads them. Other commands do nothing.
RECORDER = r"""
# The procedures that the SDC sources serve the timer alone
proc source {path} {}
proc match {pattern} {
  set found {}
  set escaped [string map {[ \\[ ] \\]} $pattern]
  foreach port $::ports { if {[string match $escaped $port]} { lappend found $port } }
  return $found
}
proc get_ports {patterns} {
  set found {}
  foreach pattern $patterns { lappend found {*}[match $pattern] }
  return $found
}
proc all_inputs {} { return {} }
proc all_outputs {} { return {} }
proc get_clocks {names} { return $names }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc record {kind words} {
  set clock -
  set side both
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock { set clock [lindex $words [incr i]] }
      -reference_pin { incr i }
      -max { set side max }
      -min { set side min }
      -add_delay {}
      default { lappend values $word }
    }
  }
  if {$side eq "min"} return
  set delay [lindex $values 0]
  foreach port [lindex $values 1] { puts "$kind\t$port\t$clock\t$delay" }
}
proc set_input_delay {args} { record input $args }
proc set_output_delay {args} { record output $args }
proc set_case_analysis {value ports} { foreach port $ports { puts "tied\t$port\t-\t$value" } }
proc create_clock {args} { puts "clock\t[lindex $args end]\t[lindex $args [expr {[lsearch $args -name] + 1}]]\t-" }
proc set_max_delay {args} {
  set delay [lindex $args [expr {[lsearch -regexp $args {^[0-9.]+$}]}]]
  set at [lsearch $args -from]
  if {$at >= 0} { foreach port [lindex $args $at+1] { if {$port in $::ports} { puts "bound\t$port\t-\t$delay" } } }
}
proc unknown {args} {}
"""


def read_lef(path):
    """Return each signal pin's direction, layer, edge and middle across that edge."""
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    width = float(size.group(1))
    pins = OrderedDict()
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if "USE SIGNAL" not in body:
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        layer = re.search(r"LAYER\s+(met\d)\s*;", body.split("PORT", 1)[1]).group(1)
        rectangles = [[float(value) for value in found]
                      for found in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)]
        left = min(box[0] for box in rectangles)
        right = max(box[2] for box in rectangles)
        edge = "west" if left == 0 else "east" if right == width else "inside"
        middle = (min(box[1] for box in rectangles) + max(box[3] for box in rectangles)) / 2
        pins[name] = {"direction": direction, "layer": layer, "edge": edge, "y": middle}
    return pins


def read_sdc(path, ports):
    """Run the SDC through the recorder and return each port's notes."""
    script = f"set ports {{{' '.join(ports)}}}\n" + RECORDER + open(path).read()
    done = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=False)
    if done.returncode != 0 or done.stderr.strip():
        raise SystemExit(f"pin_table: the SDC {path} did not run: {done.stderr.strip()}")
    notes = {}
    for line in done.stdout.splitlines():
        kind, port, clock, value = line.split("\t")
        notes.setdefault(port, {})[kind] = (clock, value)
    return notes


def describe(port, pin, notes):
    """The clock and budget of one port in one mode."""
    note = notes.get(port, {})
    if "clock" in note:
        return note["clock"][0], "clock"
    if "tied" in note:
        return "-", f"tied to {note['tied'][1]}"
    if "bound" in note:
        clock = note.get("input", ("-", ""))[0]
        return clock, f"{float(note['bound'][1]):.1f} max delay"
    kind = "input" if pin["direction"] == "input" else "output"
    if kind in note:
        clock, value = note[kind]
        return clock, f"{float(value):.1f}"
    return "-", "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--run", required=True, help="run whose layout the views come from")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    pins = read_lef(options.lef)
    func = read_sdc(options.func_sdc, list(pins))
    shift = read_sdc(options.shift_sdc, list(pins))

    # Gather the bits of each port that share every column
    rows = OrderedDict()
    for port, pin in pins.items():
        base = re.sub(r"\[\d+\]$", "", port)
        func_clock, func_budget = describe(port, pin, func)
        shift_clock, shift_budget = describe(port, pin, shift)
        clock = func_clock if func_clock != "-" else shift_clock
        key = (base, pin["edge"], pin["layer"], pin["direction"], clock, func_budget, shift_budget)
        row = rows.setdefault(key, {"bits": [], "y": []})
        bit = re.search(r"\[(\d+)\]$", port)
        if bit:
            row["bits"].append(int(bit.group(1)))
        row["y"].append(pin["y"])

    lines = [
        ".. Generated by 'make pin-table' from the LEF and the SDC of the hand-off views. Edit the generator instead.",
        "",
        ".. list-table:: Pins of dph_top, run " + options.run,
        "   :header-rows: 1",
        "",
        "   * - Pin",
        "     - Edge",
        "     - Layer",
        "     - y (um)",
        "     - Direction",
        "     - Clock",
        "     - func budget (ns)",
        "     - shift budget (ns)",
    ]
    order = sorted(rows.items(), key=lambda item: (item[0][1] != "west", min(item[1]["y"])))
    for (base, edge, layer, direction, clock, func_budget, shift_budget), row in order:
        name = base
        if row["bits"]:
            name += f"[{max(row['bits'])}:{min(row['bits'])}]" if len(row["bits"]) > 1 else f"[{row['bits'][0]}]"
        low, high = min(row["y"]), max(row["y"])
        span = f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"
        clock_text = f"``{clock}``" if clock != "-" else ""
        lines += [f"   * - ``{name}``", f"     - {edge}", f"     - {layer}", f"     - {span}", f"     - {direction}",
                  f"     - {clock_text}", f"     - {func_budget}", f"     - {shift_budget}"]
    with open(options.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"pin_table: {len(pins)} pins in {len(rows)} rows written to {options.out}")


if __name__ == "__main__":
    main()
