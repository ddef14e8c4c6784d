#!/usr/bin/env python3
# Idle standard-cell power against the workload

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import CELL_DEFINES, CELL_MODELS, finish, need_files, say, simulate  # noqa: E402

IDLE_LIMIT_PCT = 15.0
CORE_PERIOD_NS = 13.333
IDLE_SETTLE_NS = 5000
IDLE_END_NS = 105000


def read_activity(path, scope):
    """Return each net of the scope with its toggle density per ns and its duty."""
    text = open(path).read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)", text)
    if not duration or not timescale:
        raise RuntimeError(f"{path} has no DURATION or TIMESCALE")
    unit_ns = int(timescale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[timescale.group(2)]
    duration_ns = int(duration.group(1)) * unit_ns
    if duration_ns <= 0:
        raise RuntimeError(f"{path} covers no time")
    wanted = scope.split("/") + ["NET"]
    stack = []
    nets = []
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r"\((INSTANCE|NET|SAIFILE)\b\s*(\S*)", line)
        if opened and line.count("(") > line.count(")"):
            stack.append(opened.group(2) if opened.group(1) == "INSTANCE" else opened.group(1))
            continue
        if line == ")":
            if not stack:
                raise RuntimeError(f"{path}: unbalanced parentheses")
            stack.pop()
            continue
        if stack[1:] != wanted:
            continue
        entry = re.match(r"\((\S+)\s+\(T0 (\d+)\)\s*\(T1 (\d+)\)\s*\(TX (\d+)\)\s*\(TC (\d+)\)", line)
        if not entry:
            raise RuntimeError(f"{path}: unread line {line[:80]}")
        name, low, high, _, toggles = entry.groups()
        known = int(low) + int(high)
        nets.append((name.replace("\\", ""), int(toggles) / duration_ns, int(high) / known if known else 0.5))
    if not nets:
        raise RuntimeError(f"{path} has no net under {scope}")
    return nets, duration_ns


def cell_power(options, activity, label):
    """Annotate one activity on the layout and return its standard-cell power in mW."""
    nets, duration_ns = read_activity(activity, options.scope[label])
    say(f"{label}: {len(nets)} nets over {duration_ns / 1000:.1f} us from {activity}")
    table = os.path.join(options.out, f"{label}.activity.tsv")
    with open(table, "w") as output:
        output.writelines(f"{name}\t{density:.6g}\t{duty:.4f}\n" for name, density, duty in nets)
    report = os.path.join(options.out, f"{label}.power.rpt")
    log = os.path.join(options.out, f"{label}.power.log")
    environment = dict(os.environ, FLOW_DIR=options.flow_dir, POWER_DEF=options.layout, POWER_ACTIVITY=table,
                       POWER_REPORT=report)
    if options.spef:
        environment["POWER_SPEF"] = options.spef
    command = ["openroad", "-threads", str(options.threads), "-exit", "-no_init", "scripts/idle_power.tcl"]
    say(f"{label}: power at the typical corner")
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{label}: power analysis ran over {options.timeout} s")
    lines = open(log, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith("power: "):
            say(f"{label}: {line[7:]}")
    figure = [line.split()[2] for line in lines if line.startswith("figure standard_cell_mw ")]
    if status != 0 or not figure:
        errors = [line for line in lines if line.startswith("Error")]
        if not errors:
            for line in lines[-8:]:
                say("  | " + line)
        raise RuntimeError(f"{label}: power analysis failed ({errors[0] if errors else 'no figure'}), see {log}")
    return float(figure[0])


def main():
    parser = argparse.ArgumentParser(description="Compare idle and workload standard-cell power of the layout.")
    parser.add_argument("--netlist", help="netlist of the layout, simulated for the activity")
    parser.add_argument("--layout", required=True, help="DEF of the layout")
    parser.add_argument("--spef", help="extracted parasitics; estimated from the placement without them")
    parser.add_argument("--flow-dir", default="build/flow", help="flow folder with the macro views")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--workload-activity", help="workload activity, in place of a simulation")
    parser.add_argument("--idle-activity", help="idle activity, in place of a simulation")
    parser.add_argument("--simulator", default="tools/simulate.sh", help="simulator hook")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    options.scope = {"workload": "dph_tb/dut", "idle": "dph_idle_tb/dut"}
    os.makedirs(options.out, exist_ok=True)
    failures = []

    try:
        need_files([options.layout] + ([options.spef] if options.spef else []))
        if not options.spef:
            say("parasitics: estimated from the placement, so the figures are estimates")
        workload = options.workload_activity
        idle = options.idle_activity
        if not (workload and idle):
            need_files([options.netlist] + options.models)
            cells = CELL_DEFINES + CELL_MODELS + options.models + [options.netlist]

        # Simulate the workload run of the bench on the netlist
        if not workload:
            workload = os.path.join(options.out, "workload.saif")
            log = os.path.join(options.out, "workload.log")
            lines = simulate(options.simulator, "dph_tb", log,
                             cells + ["+incdir+tb", "tb/dph_tb_pkg.sv", "tb/dph_tb.sv", "+test=workload",
                                      f"+period_ns={CORE_PERIOD_NS}"],
                             options.timeout, netlist=True, activity=(workload, "dph_tb.dut", 0), zero_start=True)
            ended = [line for line in lines if line.strip() and not re.match(r"\S+: warning: ", line)]
            if not ended or ended[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
                raise RuntimeError(f"the workload run did not pass on the netlist, see {log}")
            say("workload: BENCH PASS on the netlist")

        # Simulate the idle bench: clocks running, core enabled, no trigger
        if not idle:
            idle = os.path.join(options.out, "idle.saif")
            log = os.path.join(options.out, "idle.log")
            lines = simulate(options.simulator, "dph_idle_tb", log,
                             cells + ["tb/dph_idle_tb.sv", f"+settle_ns={IDLE_SETTLE_NS}", f"+end_ns={IDLE_END_NS}"],
                             options.timeout, netlist=True, activity=(idle, "dph_idle_tb.dut", IDLE_SETTLE_NS))
            if not any(line.endswith("IDLE DONE") for line in lines) or any("IDLE FAIL" in line for line in lines):
                raise RuntimeError(f"the idle run did not reach its end, see {log}")
            say("idle: run complete")

        # Compare the two
        workload_mw = cell_power(options, workload, "workload")
        idle_mw = cell_power(options, idle, "idle")
        if workload_mw <= 0:
            raise RuntimeError("the workload shows no standard-cell power")
        ratio = 100.0 * idle_mw / workload_mw
        say(f"figure workload_standard_cell_mw {workload_mw:.4f}")
        say(f"figure idle_standard_cell_mw {idle_mw:.4f}")
        say(f"figure idle_power_pct {ratio:.2f} (limit {IDLE_LIMIT_PCT:.0f})")
        if ratio > IDLE_LIMIT_PCT:
            failures.append(f"idle standard-cell power is {ratio:.1f}% of the workload's, over {IDLE_LIMIT_PCT:.0f}%")
    except (OSError, RuntimeError) as error:
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
