#!/usr/bin/env python3
# Clock tree report run

import argparse
import os
import subprocess
import sys
import threading

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import finish, say  # noqa: E402

SHOWN = ("clock report", "stage:", "figure", "clk_core registers", "pclk:", "clk_fab:")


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
                if line.startswith(SHOWN):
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
        if not failures and (status != 0 or not lines or lines[-1] != "PASS"):
            failures.append(f"no PASS at the end of {log}")
        say(f"report in {report}")
    except OSError as error:
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
