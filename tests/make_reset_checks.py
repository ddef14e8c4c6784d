#!/usr/bin/env python3
# Reset value list for the bench

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
COMMAND = "python3 tests/make_reset_checks.py"
OUTPUT = os.path.join("tb", "dph_tb_resets.svh")

# The kit's cells and macros stand as empty boxes, since only the RTL's own registers are listed.
BOXES = """
(* blackbox *) module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module sky130_sram_1kbyte_1rw1r_32x256_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1,
  output [31:0] dout1); endmodule
(* blackbox *) module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1,
  output [31:0] dout1); endmodule
"""

# Each reset net of the top, with the side that it clears and whether it is the reset synchroniser's own input
RESET_NETS = {
    "rst_core_sync_n": ("core", False),
    "rst_core_n": ("core", True),
    "rst_fab_sync_n": ("fab", False),
    "rst_fab_n": ("fab", True),
    "presetn_sync_n": ("apb", False),
    "presetn": ("apb", True),
}

SIDES = [
    ("core", "clk_core side, cleared by rst_core_n"),
    ("fab", "clk_fab side, cleared by rst_fab_n"),
    ("apb", "pclk side, cleared by presetn"),
]


def elaborate(design, top):
    """Flatten the RTL and return its cells and net names."""
    rtl = json.load(open(os.path.join(ROOT, design)))["files"]
    with tempfile.TemporaryDirectory() as folder:
        boxes = os.path.join(folder, "boxes.v")
        netlist = os.path.join(folder, "flat.json")
        with open(boxes, "w") as handle:
            handle.write(BOXES)
        script = (f"read_verilog -lib {boxes}; read_slang {' '.join(rtl)} --top {top} --ignore-assertions; "
                  f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}")
        done = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
        if done.returncode != 0:
            raise RuntimeError("elaboration failed:\n" + done.stdout + done.stderr)
        return json.load(open(netlist))["modules"][top]


def reset_registers(module):
    """List each register with an asynchronous reset as (side, synchroniser, path, width, value)."""
    net_of_bit = {}
    for name, net in module["netnames"].items():
        if "." not in name and len(net["bits"]) == 1:
            net_of_bit[net["bits"][0]] = name
    registers = []
    for name, cell in module["cells"].items():
        if cell["type"] in ("$dffsr", "$dffsre", "$adlatch"):
            raise RuntimeError(f"register cell {name} is a {cell['type']}, which the list cannot judge")
        if cell["type"] not in ("$aldff", "$adff", "$adffe", "$aldffe"):
            continue
        if not name.startswith("$driver$"):
            raise RuntimeError(f"register cell {name} carries no register name")
        path = name[len("$driver$"):]
        if cell["type"].startswith("$aldff"):
            reset_bit = cell["connections"]["ALOAD"][0]
            polarity = int(cell["parameters"]["ALOAD_POLARITY"], 2)
            bits = cell["connections"]["AD"]
        else:
            reset_bit = cell["connections"]["ARST"][0]
            polarity = int(cell["parameters"]["ARST_POLARITY"], 2)
            value = cell["parameters"]["ARST_VALUE"]
            bits = [value[-1 - k] for k in range(len(value))]
        reset_net = net_of_bit.get(reset_bit)
        if polarity != 0 or reset_net not in RESET_NETS:
            raise RuntimeError(f"register {path} is reset by {reset_net}, which is no reset of the top")
        if any(bit not in ("0", "1") for bit in bits):
            raise RuntimeError(f"register {path} has no constant reset value")
        value = int("".join(reversed(bits)), 2)
        side, synchroniser = RESET_NETS[reset_net]
        registers.append((side, synchroniser, path, len(bits), value))
    return sorted(registers, key=lambda entry: (entry[0], not entry[1], natural_key(entry[2])))


def natural_key(path):
    """Order gen_coeff[2] before gen_coeff[10]."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)]


def check_line(entry):
    """One call of the bench's check, on two lines where one would be too long."""
    _, synchroniser, path, width, value = entry
    head = "    if (!released) check_reset(moment, " if synchroniser else "    check_reset(moment, "
    test = f"dph_tb.dut.{path} === {width}'h{value:x});"
    line = f"{head}\"{path}\", {test}"
    if len(line) <= 120:
        return [line]
    return [f"{head}\"{path}\",", " " * len(head) + test]


def write_list(registers, path):
    lines = [f"// Reset values, generated from the RTL by {COMMAND}", ""]
    for side, title in SIDES:
        lines.append(f"  // {title}")
        lines.append(f"  function automatic void check_{side}_resets(input string moment, input bit released);")
        for entry in [entry for entry in registers if entry[0] == side]:
            lines += check_line(entry)
        lines.append("  endfunction")
        lines.append("")
    counts = ", ".join(f"{sum(1 for entry in registers if entry[0] == side)} on the {side} side" for side, _ in SIDES)
    lines.append(f"  localparam string RESET_LIST = \"{len(registers)} registers: {counts}\";")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the reset value of every register with a reset.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default=OUTPUT)
    options = parser.parse_args()
    try:
        registers = reset_registers(elaborate(options.design, "dph_top"))
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"make_reset_checks: {error}")
        sys.exit(1)
    write_list(registers, os.path.join(ROOT, options.out) if not os.path.isabs(options.out) else options.out)
    print(f"make_reset_checks: {len(registers)} registers written to {options.out}")


if __name__ == "__main__":
    main()
