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
IDLE_TARGET_PCT = 13.5
JUDGED_CORNERS = ("ss_100C_1v60", "tt_025C_1v80")
JUDGED_PERIODS_NS = (10.0, 13.333)
IDLE_SETTLE_NS = 5000
IDLE_END_NS = 105000
CELL_LIBS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/lib")
EXTRACTION_RULES = {"ss": "max", "tt": "nom", "ff": "min"}
ADDED_UP_PCT = 0.1
CLASSES = [
    ("trunk", "clk_core trunk and branches"),
    ("gates", "clk_core trunk and regional gates"),
    ("presum_gates", "clk_core presum gate, root stage and clones"),
    ("gated_leaves", "clk_core gated leaves"),
    ("ungated", "clk_core ungated registers and clock"),
    ("clk_fab", "clk_fab tree and registers"),
    ("pclk", "pclk tree and registers"),
    ("other", "other logic"),
]
SHOWN = ("power: ", "class ")
REPEATED = ("class ", "power: clock ports ")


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


def period_name(period):
    return f"{period:.3f} ns"


def activity_table(folder, activity, label, period, scope):
    """Write the nets of one activity file as a table for the timer and return its path."""
    nets, duration_ns = read_activity(activity, scope)
    say(f"{label} {period_name(period)}: {len(nets)} nets over {duration_ns / 1000:.1f} us from {activity}")
    table = os.path.join(folder, f"{label}.activity.tsv")
    with open(table, "w") as output:
        output.writelines(f"{name}\t{density:.6g}\t{duty:.4f}\n" for name, density, duty in nets)
    return table


def cell_power(options, folder, table, label, period, corner):
    """Annotate one activity table on the layout at one period and corner and return its standard-cell power and
    classes."""
    stem = os.path.join(folder, f"{label}.{corner}")
    log = stem + ".power.log"
    label = f"{label} {period_name(period)}"
    environment = dict(os.environ, FLOW_DIR=options.flow_dir, POWER_DEF=options.layout, POWER_ACTIVITY=table,
                       POWER_REPORT=stem + ".power.rpt", POWER_CLASSES=stem + ".classes.tsv", POWER_CORNER=corner,
                       POWER_PERIOD=f"{period:.3f}")
    environment.pop("POWER_SPEF", None)
    if options.spef:
        environment["POWER_SPEF"] = options.spef[EXTRACTION_RULES[corner[:2]]]
    command = ["openroad", "-threads", str(options.threads), "-exit", "-no_init", "scripts/idle_power.tcl"]
    say(f"{label}: power at {corner}")
    if os.path.exists(environment["POWER_CLASSES"]):
        os.remove(environment["POWER_CLASSES"])
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{label} at {corner}: power analysis ran over {options.timeout} s")
    lines = open(log, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith(SHOWN) and line not in options.shown:
            say(f"{label} {corner}: {line[7:] if line.startswith('power: ') else line}")
            if line.startswith(REPEATED):
                options.shown.add(line)
    figure = [line.split()[2] for line in lines if line.startswith("figure standard_cell_mw ")]
    if status != 0 or not figure or not os.path.isfile(environment["POWER_CLASSES"]):
        errors = [line for line in lines if line.startswith("Error")]
        if not errors:
            for line in lines[-8:]:
                say("  | " + line)
        raise RuntimeError(f"{label} at {corner}: power analysis failed ({errors[0] if errors else 'no figure'}), "
                           f"see {log}")
    return float(figure[0]), read_classes(environment["POWER_CLASSES"])


def read_classes(path):
    """Return each class of a class table with its counts and its power in mW."""
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["class", "cells", "registers", "internal_w", "switching_w", "leakage_w"]:
        raise RuntimeError(f"{path} has no class header")
    classes = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise RuntimeError(f"{path}: unread line {line[:80]}")
        name, cells, registers = fields[0], int(fields[1]), int(fields[2])
        internal, switching, leakage = (float(value) * 1e3 for value in fields[3:])
        classes[name] = {"cells": cells, "registers": registers, "internal": internal, "switching": switching,
                         "dynamic": internal + switching, "leakage": leakage,
                         "total": internal + switching + leakage}
    missing = [name for name, _ in CLASSES if name not in classes]
    if missing:
        raise RuntimeError(f"{path} lacks the classes {', '.join(missing)}")
    return classes


def check_sum(classes, total_mw, label, corner):
    """Return a failure unless the classes add up to the standard-cell total."""
    added = sum(entry["total"] for entry in classes.values())
    off_pct = 100.0 * abs(added - total_mw) / total_mw if total_mw > 0 else 100.0
    say(f"{label} {corner}: classes add up to {added:.4f} mW against {total_mw:.4f} mW ({off_pct:.3f}% off)")
    if off_pct > ADDED_UP_PCT:
        return [f"{label} at {corner}: the classes add up to {added:.4f} mW, {off_pct:.2f}% off the standard-cell "
                f"total of {total_mw:.4f} mW, more than {ADDED_UP_PCT}%"]
    return []


def show_classes(period, corner, idle_label, measured):
    """Print dynamic power by class for idle and workload, and leakage on a line of its own."""
    idle = measured[idle_label]
    workload = measured["workload"]
    say(f"standard-cell power by class at {period_name(period)} and {corner}, in mW, dynamic by class and leakage "
        f"apart")
    say(f"  {'class':<38} {'cells':>6} {'registers':>9} {'idle':>9} {'workload':>9}")
    for name, title in CLASSES:
        say(f"  {title:<38} {idle[name]['cells']:>6} {idle[name]['registers']:>9} "
            f"{idle[name]['dynamic']:>9.4f} {workload[name]['dynamic']:>9.4f}")
    leakage = [sum(entry["leakage"] for entry in classes.values()) for classes in (idle, workload)]
    cells = sum(entry["cells"] for entry in idle.values())
    say(f"  {'leakage, every class':<38} {cells:>6} {'':>9} {leakage[0]:>9.4f} {leakage[1]:>9.4f}")
    totals = [sum(entry["total"] for entry in classes.values()) for classes in (idle, workload)]
    say(f"  {'standard cells':<38} {'':>6} {'':>9} {totals[0]:>9.4f} {totals[1]:>9.4f}")


def write_classes(path, rows):
    """Write every period's, corner's and scenario's classes into one table."""
    with open(path, "w") as output:
        output.write("period_ns\tcorner\tscenario\tclass\tcells\tregisters\tinternal_mw\tswitching_mw\t"
                     "dynamic_mw\tleakage_mw\ttotal_mw\n")
        for period, corner, label, classes in rows:
            for name, _ in CLASSES:
                entry = classes[name]
                output.write(f"{period:.3f}\t{corner}\t{label}\t{name}\t{entry['cells']}\t{entry['registers']}\t"
                             f"{entry['internal']:.6f}\t{entry['switching']:.6f}\t{entry['dynamic']:.6f}\t"
                             f"{entry['leakage']:.6f}\t{entry['total']:.6f}\n")
    say(f"classes written to {path}")


def check_corners(options):
    """Refuse corners without a cell Liberty or extraction rules before anything is simulated."""
    for corner in options.corners:
        library = os.path.join(CELL_LIBS, f"sky130_fd_sc_hd__{corner}.lib")
        if not os.path.isfile(library):
            raise RuntimeError(f"corner {corner} has no cell Liberty ({library})")
        if corner[:2] not in EXTRACTION_RULES:
            raise RuntimeError(f"corner {corner} has no extraction rules")
        if options.spef and EXTRACTION_RULES[corner[:2]] not in options.spef:
            raise RuntimeError(f"corner {corner} needs parasitics extracted with the "
                               f"{EXTRACTION_RULES[corner[:2]]} rules")
    missing = [corner for corner in JUDGED_CORNERS if corner not in options.corners]
    if missing:
        raise RuntimeError(f"the limit is judged at {' and '.join(JUDGED_CORNERS)}, and {', '.join(missing)} is not "
                           f"among the corners")


def check_periods(options):
    """Refuse a period list that is unreadable, repeats a period or leaves out one that the limit is judged at."""
    try:
        periods = [float(item) for item in options.periods.split()]
    except ValueError:
        raise RuntimeError(f"--periods '{options.periods}' is not a list of clk_core periods in ns")
    names = [period_name(period) for period in periods]
    if any(period <= 0 for period in periods) or len(set(names)) != len(names):
        raise RuntimeError(f"--periods '{options.periods}' has a period that is not positive or appears twice")
    missing = [period for period in JUDGED_PERIODS_NS if period_name(period) not in names]
    if missing:
        raise RuntimeError(f"the limit is judged at {' and '.join(map(period_name, JUDGED_PERIODS_NS))}, and "
                           f"{', '.join(map(period_name, missing))} is not among the periods")
    return periods


def given_activity(items, periods, option):
    """Return the activity file given for each period, a bare path standing for every period."""
    given = {}
    for item in items:
        period, _, path = item.rpartition("=")
        if not period:
            given.update((name, path) for name in map(period_name, periods))
            continue
        try:
            name = period_name(float(period))
        except ValueError:
            raise RuntimeError(f"{option} {item} is not [PERIOD=]PATH")
        if name not in map(period_name, periods):
            raise RuntimeError(f"{option} {item} names a period that is not among the periods")
        given[name] = path
    return given


def simulate_workload(options, cells, folder, period):
    """Run the bench's workload run on the netlist at one period and return its activity file."""
    activity = os.path.join(folder, "workload.saif")
    log = os.path.join(folder, "workload.log")
    lines = simulate(options.simulator, "dph_tb", log,
                     cells + ["+incdir+tb", "tb/dph_tb_pkg.sv", "tb/dph_tb.sv", "+test=workload",
                              f"+period_ns={period:.3f}"],
                     options.timeout, netlist=True, activity=(activity, "dph_tb.dut", 0), zero_start=True)
    ended = [line for line in lines if line.strip() and not re.match(r"\S+: warning: ", line)]
    if not ended or ended[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        raise RuntimeError(f"the workload run at {period_name(period)} did not pass on the netlist, see {log}")
    say(f"workload {period_name(period)}: BENCH PASS on the netlist")
    return activity


def simulate_idle(options, cells, folder, period, idle_label):
    """Run the idle bench on the netlist at one period, clocks running, core enabled and no trigger."""
    activity = os.path.join(folder, f"{idle_label}.saif")
    log = os.path.join(folder, f"{idle_label}.log")
    lines = simulate(options.simulator, "dph_idle_tb", log,
                     cells + ["tb/dph_idle_tb.sv", f"+period_ns={period:.3f}", f"+settle_ns={IDLE_SETTLE_NS}",
                              f"+end_ns={IDLE_END_NS}", f"+idle_input={options.idle_input}"],
                     options.timeout, netlist=True, activity=(activity, "dph_idle_tb.dut", IDLE_SETTLE_NS))
    if not any(line.endswith("IDLE DONE") for line in lines) or any("IDLE FAIL" in line for line in lines):
        raise RuntimeError(f"the idle run at {period_name(period)} did not reach its end, see {log}")
    say(f"{idle_label} {period_name(period)}: run complete")
    return activity


def write_figures(path, figures):
    """Write idle and workload standard-cell power of every period and corner."""
    with open(path, "w") as output:
        output.write("period_ns\tcorner\tidle_mw\tworkload_mw\n")
        for (period, corner), (idle_mw, workload_mw) in figures.items():
            output.write(f"{period:.3f}\t{corner}\t{idle_mw:.6f}\t{workload_mw:.6f}\n")
    say(f"figures written to {path}")


def judge(path, periods, corners):
    """Judge the ratio at every period and corner of a figures table against the limit, one line a pair, and return
    the failures."""
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["period_ns", "corner", "idle_mw", "workload_mw"]:
        return [f"{path} has no figures header"]
    failures = []
    figures = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            key = (period_name(float(fields[0])), fields[1])
            idle_mw, workload_mw = float(fields[2]), float(fields[3])
        except (IndexError, ValueError):
            failures.append(f"{path}: unread line {line[:80]}")
            continue
        if len(fields) != 4:
            failures.append(f"{path}: unread line {line[:80]}")
            continue
        if key in figures:
            failures.append(f"{path}: {' '.join(key)} appears twice")
            continue
        figures[key] = (idle_mw, workload_mw)

    for period in periods:
        for corner in corners:
            pair = f"{period_name(period)} {corner}"
            if (period_name(period), corner) not in figures:
                say(f"{pair}: no figures")
                failures.append(f"no figures for {pair} in {path}")
                continue
            idle_mw, workload_mw = figures[(period_name(period), corner)]
            if workload_mw <= 0:
                say(f"{pair}: idle {idle_mw:.4f} mW, workload {workload_mw:.4f} mW, no ratio")
                failures.append(f"{pair}: the workload shows no standard-cell power")
                continue
            ratio = 100.0 * idle_mw / workload_mw
            passed = ratio <= IDLE_LIMIT_PCT
            target = "met" if ratio <= IDLE_TARGET_PCT else "missed"
            say(f"{pair}: idle {idle_mw:.4f} mW, workload {workload_mw:.4f} mW, ratio {ratio:.2f}%, "
                f"limit {IDLE_LIMIT_PCT:.0f}% (target {IDLE_TARGET_PCT}% {target}): {'pass' if passed else 'over'}")
            if not passed:
                failures.append(f"idle standard-cell power at {pair} is {ratio:.2f}% of the workload's, over "
                                f"{IDLE_LIMIT_PCT:.0f}%")
    unasked = sorted(set(figures) - {(period_name(period), corner) for period in periods for corner in corners})
    if unasked:
        say(f"not judged, outside the periods and corners asked for: {', '.join(' '.join(key) for key in unasked)}")
    return failures


def measure(options, periods, idle_label):
    """Simulate and time both scenarios at every period and corner, and return the figures table and the failures."""
    failures = []
    spef = {}
    for item in options.spef:
        rules, _, path = item.partition("=")
        if rules not in EXTRACTION_RULES.values() or not path:
            raise RuntimeError(f"--spef {item} is not RULES=PATH with max, nom or min")
        spef[rules] = path
    options.spef = spef
    check_corners(options)
    if not options.layout:
        raise RuntimeError("--layout is needed to measure power")
    need_files([options.layout] + list(spef.values()))
    if not spef:
        say("parasitics: estimated from the placement, so the figures are estimates")
    workloads = given_activity(options.workload_activity, periods, "--workload-activity")
    idles = given_activity(options.idle_activity, periods, "--idle-activity")
    if len(workloads) < len(periods) or len(idles) < len(periods):
        need_files([options.netlist] + options.models)
        cells = CELL_DEFINES + CELL_MODELS + options.models + [options.netlist]

    figures = {}
    rows = []
    for period in periods:
        folder = os.path.join(options.out, period_name(period).replace(" ", ""))
        os.makedirs(folder, exist_ok=True)

        # Simulate the workload run and the idle bench on the netlist at this period
        workload = workloads.get(period_name(period)) or simulate_workload(options, cells, folder, period)
        idle = idles.get(period_name(period)) or simulate_idle(options, cells, folder, period, idle_label)

        # Annotate both activities at each corner and compare them
        scenarios = [("workload", workload, "dph_tb/dut"), (idle_label, idle, "dph_idle_tb/dut")]
        tables = {}
        for corner in options.corners:
            measured = {}
            totals = {}
            for label, activity, scope in scenarios:
                if label not in tables:
                    tables[label] = activity_table(folder, activity, label, period, scope)
                totals[label], measured[label] = cell_power(options, folder, tables[label], label, period, corner)
                failures += check_sum(measured[label], totals[label], f"{label} {period_name(period)}", corner)
                rows.append((period, corner, label, measured[label]))
            show_classes(period, corner, idle_label, measured)
            figures[(period, corner)] = (totals[idle_label], totals["workload"])

    write_classes(os.path.join(options.out, f"power_classes.{options.idle_input}.tsv"), rows)
    table = os.path.join(options.out, f"idle_power.{options.idle_input}.tsv")
    write_figures(table, figures)
    say(f"idle inputs {options.idle_input}; macro-pin figures rest on the typical-only SRAM views (estimates)")
    return table, failures


def main():
    parser = argparse.ArgumentParser(description="Compare idle and workload standard-cell power of the layout.")
    parser.add_argument("--netlist", help="netlist of the layout, simulated for the activity")
    parser.add_argument("--layout", help="DEF of the layout")
    parser.add_argument("--periods", default=" ".join(f"{period}" for period in JUDGED_PERIODS_NS),
                        help="clk_core periods in ns, separated by spaces; each is simulated and timed at its own")
    parser.add_argument("--corners", default=" ".join(JUDGED_CORNERS),
                        help="cell Liberty corners, separated by spaces")
    parser.add_argument("--spef", action="append", default=[], metavar="RULES=PATH",
                        help="parasitics extracted with the max, nom or min rules; estimated from the placement "
                             "without any")
    parser.add_argument("--idle-input", choices=["live", "zero"], default="live",
                        help="random valid samples while idle, or the sample inputs held low")
    parser.add_argument("--flow-dir", default="build/flow", help="flow folder with the macro views")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--workload-activity", action="append", default=[], metavar="[PERIOD=]PATH",
                        help="workload activity at one period, or at every period without one, in place of a "
                             "simulation")
    parser.add_argument("--idle-activity", action="append", default=[], metavar="[PERIOD=]PATH",
                        help="idle activity at one period, or at every period without one, in place of a simulation")
    parser.add_argument("--figures", help="figures table of an earlier run to judge, in place of measuring")
    parser.add_argument("--simulator", default="tools/simulate.sh", help="simulator hook")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    options.corners = options.corners.split()
    options.shown = set()
    idle_label = "idle" if options.idle_input == "live" else "idle_zero"
    os.makedirs(options.out, exist_ok=True)
    failures = []

    try:
        # Check the periods and corners ahead of the simulations
        periods = check_periods(options)
        say(f"periods: {', '.join(map(period_name, periods))}; corners: {', '.join(options.corners)}; "
            f"idle inputs: {options.idle_input}")
        if options.figures:
            check_corners(options)
            need_files([options.figures])
            say(f"judging the figures in {options.figures}")
            table = options.figures
        else:
            table, failures = measure(options, periods, idle_label)

        # Judge the ratio at every period and corner against the limit, and show the design target
        failures += judge(table, periods, options.corners)
    except (OSError, RuntimeError) as error:
        failures.append(str(error))
    finish(failures)


if __name__ == "__main__":
    main()
