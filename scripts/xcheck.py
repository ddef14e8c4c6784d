#!/usr/bin/env python3
# Unknown-output check after reset

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CELL_DEFINES, CELL_MODELS, finish, say, simulate  # noqa: E402

OUTPUTS = ["axis_tvalid", "axis_tlast", "axis_tuser", "apb_pready", "apb_pslverr", "irq", "apb_prdata"]


def judge(lines, label, log):
    """Collect the failures that one run's log shows."""
    failures = []
    for name in OUTPUTS:
        found = [line for line in lines if line.startswith(f"output {name}: ")]
        if not found:
            failures.append(f"{label}: no result for {name} in {log}")
            continue
        say(f"{label}: {found[0]}")
        if not found[0].startswith(f"output {name}: pass"):
            failures.append(f"{label}: {found[0]}")
    reads = [line for line in lines if line.startswith("read data: ")]
    if not reads or "FAIL" in reads[0]:
        failures.append(f"{label}: no read access was sampled")
    if "XCHECK PASS" not in lines:
        failures.append(f"{label}: no XCHECK PASS line in {log}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Show that no control output is unknown after the minimum resets.")
    parser.add_argument("--design", default="design.json", help="design description that lists the RTL")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of the design description's")
    parser.add_argument("--netlist", help="synthesized netlist, simulated with the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", default="tb/dph_xcheck_tb.sv")
    parser.add_argument("--simulator", default="tools/simulate.sh", help="simulator hook")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    failures = []

    try:
        # RTL in four states
        rtl = options.rtl if options.rtl else json.load(open(options.design))["files"]
        log = os.path.join(options.out, "xcheck_rtl.log")
        lines = simulate(options.simulator, "dph_xcheck_tb", log,
                         CELL_DEFINES + CELL_MODELS + options.models + rtl + [options.bench], options.timeout)
        failures += judge(lines, "rtl", log)

        # synthesized netlist with the kit's cells
        if options.netlist:
            log = os.path.join(options.out, "xcheck_netlist.log")
            lines = simulate(options.simulator, "dph_xcheck_tb", log,
                             CELL_DEFINES + CELL_MODELS + options.models + [options.netlist, options.bench],
                             options.timeout, netlist=True)
            failures += judge(lines, "netlist", log)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
