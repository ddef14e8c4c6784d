# Simulation runs for the check scripts

import os
import subprocess
import sys
import time

KIT_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
CELL_MODELS = [os.path.join(KIT_MODELS, "primitives.v"), os.path.join(KIT_MODELS, "sky130_fd_sc_hd.v")]
CELL_DEFINES = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="]


def say(message):
    print(message, flush=True)


def need_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing input: " + ", ".join(missing))


def simulate(hook, top, log, arguments, timeout, netlist=False, activity=None, zero_start=False):
    """Run one simulation through the hook and return the lines of its log."""
    need_files([hook] + [item for item in arguments if not item.startswith("+")])
    command = [hook]
    if netlist:
        command.append("--netlist")
    if zero_start:
        command.append("--zero-start")
    if activity:
        command += ["--activity"] + [str(item) for item in activity]
    command += [top, log] + arguments
    say(f"simulating {top} into {log}")
    started = time.time()
    try:
        status = subprocess.run(command, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"the simulator ran over {timeout} s")
    say(f"simulator finished in {time.time() - started:.0f} s with status {status}")
    if not os.path.isfile(log):
        raise RuntimeError(f"the simulator wrote no log {log}")
    lines = open(log, errors="replace").read().splitlines()
    if status != 0:
        for line in lines[-15:]:
            say("  | " + line)
        raise RuntimeError(f"the simulator exited with status {status}")
    return lines


def finish(failures):
    """Print the verdict and leave with its status."""
    for failure in failures:
        say("failure: " + failure)
    say("PASS" if not failures else "FAIL")
    sys.exit(0 if not failures else 1)
