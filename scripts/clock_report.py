#!/usr/bin/env python3
# Clock tree report run

import argparse
import os
import re
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import GATED_SHARE, PDK_CELLS, Netlist, gating_counts, read_def, read_lef  # noqa: E402
from simulation import finish, say  # noqa: E402

SHOWN = ("clock report", "stage:", "figure", "clk_core registers", "pclk:", "clk_fab:")
GATING_LINES = ("clk_core registers:", "figure regional_gate_share")


def functional_gating(report, layout, flow_dir):
    """Take the spare registers out of the timer's gating share, which counts them with the rest, and rewrite the
    share's lines in the report. Return the new lines and any failure."""
    text = open(report).read()
    counted = re.search(r"^clk_core registers: (\d+), free-running (\d+), behind the trunk gate alone (\d+)$", text, re.M)
    figure = re.search(r"^figure regional_gate_share .*$", text, re.M)
    if not counted or not figure:
        return [], ["the report has no gating share"]
    total, free, trunk = map(int, counted.groups())
    macro_dir = os.path.join(flow_dir, "macros")
    sizes, outputs, _ = read_lef([PDK_CELLS] + [os.path.join(macro_dir, f) for f in sorted(os.listdir(macro_dir))
                                                if f.endswith(".lef")])
    _, _, components, _, nets = read_def(layout)
    functional, spare = gating_counts(Netlist(components, nets, outputs))
    spares = sum(spare.values())
    if (total, free, trunk) != (sum(functional.values()) + spares, functional["free"] + spare["free"],
                                functional["trunk"] + spare["trunk"]):
        return [], [f"the timer counts {total} clk_core registers, {free} free and {trunk} behind the trunk gate alone, "
                    f"which the layout's own count with {spares} spares does not match"]
    total -= spares
    share = 100.0 * functional["regional"] / total
    any_gate = 100.0 * (total - functional["free"]) / total
    verdict = "pass" if share >= GATED_SHARE else "FAIL"
    lines = [f"clk_core registers: {total}, free-running {functional['free']}, behind the trunk gate alone "
             f"{functional['trunk']}, spares left out {spares} ({spare['regional']} of them behind a regional gate)",
             f"figure {'regional_gate_share':28s} {share:8.1f} %   (behind any gate {any_gate:.1f}%)  limit "
             f"{GATED_SHARE:.0f}  {verdict}"]
    text = text.replace(counted.group(0), lines[0]).replace(figure.group(0), lines[1])
    failures = [] if verdict == "pass" else [f"regional gate share {share:.1f}% under {GATED_SHARE:.0f}%"]
    if failures and text.rstrip().endswith("\nPASS"):
        text = text.rstrip()[:-len("PASS")] + f"failure: {failures[0]}\nFAIL\n"
    open(report, "w").write(text)
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Report the clock trees of a layout against the clock limits.")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--spef", help="extracted parasitics of a routed layout; without them the figures are estimates")
    parser.add_argument("--flow-dir", default="build/flow", help="flow folder with the macro views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    label = "routed" if options.spef else "placed"
    report = os.path.join(options.out, f"{label}.txt")
    log = os.path.join(options.out, f"{label}.log")
    environment = dict(os.environ, FLOW_DIR=options.flow_dir, CLOCK_DEF=options.layout, CLOCK_REPORT=report)
    if options.spef:
        environment["CLOCK_SPEF"] = options.spef
    failures = []

    # Run the timer on the layout and show its progress
    say(f"clock report of {options.layout}{' with ' + options.spef if options.spef else ', estimated'}")
    command = ["openroad", "-threads", str(options.threads), "-exit", "-no_init", "scripts/clock_report.tcl"]
    try:
        with open(log, "w") as output:
            process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, errors="replace")
            watchdog = threading.Timer(options.timeout, process.kill)
            watchdog.start()
            lines = []
            for line in process.stdout:
                output.write(line)
                lines.append(line.rstrip())
                if line.startswith(SHOWN) and not line.startswith(GATING_LINES):
                    say(line.rstrip())
            status = process.wait()
            timed_out = not watchdog.is_alive()
            watchdog.cancel()
        if timed_out:
            failures.append(f"the timer ran over {options.timeout} s")
        elif status != 0 and not any(line.startswith(("failure", "Error")) for line in lines):
            failures.append(f"the timer stopped with status {status}, see {log}")
        failures += [line[len("failure: "):] for line in lines if line.startswith("failure: ")]
        failures += [line for line in lines if line.startswith("Error")]

        # Give the gating share of the functional registers, the spares apart
        if any(line.startswith(GATING_LINES[0]) for line in lines):
            gating, gating_failures = functional_gating(report, options.layout, options.flow_dir)
            for line in gating:
                say(line)
            failures += gating_failures
        if not failures and (status != 0 or not lines or lines[-1] != "PASS"):
            failures.append(f"no PASS at the end of {log}")
        say(f"report in {report}")
    except OSError as error:
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
