#!/usr/bin/env python3
# Bench sweep over clock periods and phases

import argparse
import concurrent.futures
import decimal
import json
import os
import pathlib
import shutil
import signal
import subprocess
import sys
import time

from bench_misses import run_name


def number(text):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        raise ValueError(f"unread number {text}") from None
    if not value.is_finite() or value <= 0:
        raise ValueError(f"not a positive number: {text}")
    return value


def shown(value):
    text = format(value.normalize(), "f")
    return text if "." in text else text + ".0"


def numbers(text):
    return [number(word) for word in text.replace(",", " ").split()]


def grid(text):
    """Periods FROM, FROM+STEP, ... below TO, and TO itself."""
    parts = text.split(":")
    if len(parts) != 3:
        raise ValueError(f"period grid {text} is not FROM:TO:STEP")
    first, last, step = (number(part) for part in parts)
    if last < first:
        raise ValueError(f"period grid {text} ends before it starts")
    values = []
    value = first
    while value < last:
        values.append(value)
        value += step
    values.append(last)
    return values


def pairs(text):
    found = []
    for word in text.replace(",", " ").split():
        parts = word.split(":")
        if len(parts) != 2:
            raise ValueError(f"phase pair {word} is not PCLK:FAB")
        found.append((number(parts[0]), number(parts[1])))
    return found


def verdict(text, code, timed_out, timeout):
    """Return None for a pass, else the reason of the failure and the run's first ERROR line."""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    first_error = next((line for line in lines if line.startswith("ERROR")), None)
    # Skip the simulator's own closing report
    judged = [line for line in lines if not line.startswith("- ")]
    if timed_out:
        reason = f"time-out after {timeout:g} s"
    elif code < 0:
        reason = f"crashed on signal {-code}"
    elif "BENCH FAIL" in text:
        reason = "BENCH FAIL"
    elif code != 0:
        reason = f"exit code {code}"
    elif not judged:
        reason = "no output"
    elif judged[-1] != "BENCH PASS":
        reason = f"last line is not BENCH PASS: {judged[-1][:100]}"
    else:
        return None
    return reason, first_error


def run_one(program, words, log, timeout):
    """Run the bench once into its log, in a process group of its own so that a time-out ends every child."""
    start = time.monotonic()
    timed_out = False
    with open(log, "w") as output:
        try:
            process = subprocess.Popen([program, *words], stdout=output, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            output.write(f"could not start {program}: {error}\n")
            return 127, False, time.monotonic() - start
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            timed_out = True
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass
            code = process.wait()
    return code, timed_out, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description="Run every bench run of a design file over clk_core periods and "
                                                 "first edges of pclk and clk_fab")
    parser.add_argument("--design", required=True)
    parser.add_argument("--program", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one run")
    parser.add_argument("--periods", default="", help="clk_core periods in ns, run at the default phases")
    parser.add_argument("--period-grid", help="FROM:TO:STEP in ns, run at the default phases")
    # The bench's own first edges, at which the sign-off runs it
    parser.add_argument("--default-pair", default="7.9:4.1", help="first pclk and clk_fab edges as PCLK:FAB in ns")
    parser.add_argument("--phase-periods", default="", help="clk_core periods in ns, run at every phase pair")
    parser.add_argument("--phase-pairs", default="", help="first pclk and clk_fab edges, PCLK:FAB in ns each")
    args = parser.parse_args()

    # Read the runs and the points
    try:
        plusargs = json.load(open(args.design))["bench"]["plusargs"]
        default_pair = pairs(args.default_pair)
        if len(default_pair) != 1:
            raise ValueError(f"default pair {args.default_pair} is not one PCLK:FAB")
        periods = numbers(args.periods) + (grid(args.period_grid) if args.period_grid else [])
        points = [(period, *default_pair[0]) for period in periods]
        phase_pairs = pairs(args.phase_pairs)
        points += [(period, *pair) for period in numbers(args.phase_periods) for pair in phase_pairs]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"bench sweep: {error}")
        print("FAIL")
        sys.exit(1)
    points = list(dict.fromkeys(points))
    program = os.path.abspath(args.program)
    if not (os.path.isfile(program) and os.access(program, os.X_OK)):
        print(f"bench sweep: no program {program}")
        print("FAIL")
        sys.exit(1)
    if not plusargs or not points or args.jobs < 1:
        print("bench sweep: nothing to run")
        print("FAIL")
        sys.exit(1)
    names = [run_name(words) for words in plusargs]
    if len(set(names)) != len(names):
        print("bench sweep: two runs of the design file have the same name")
        print("FAIL")
        sys.exit(1)

    period_count = len({point[0] for point in points})
    pair_count = len({point[1:] for point in points})
    total = len(points) * len(plusargs)
    print(f"bench sweep: the {len(plusargs)} runs of {args.design} at {len(points)} points ({period_count} clk_core "
          f"periods, {pair_count} phase pairs), {total} runs in all, {args.jobs} side by side, time-out "
          f"{args.timeout:g} s", flush=True)

    # Clear the logs of an earlier sweep
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for folder in out.glob("period_*"):
        shutil.rmtree(folder)

    # List every run at every point
    jobs = []
    for period, pclk, fab in points:
        folder = out / f"period_{shown(period)}_pclk_{shown(pclk)}_fab_{shown(fab)}"
        folder.mkdir()
        for words in plusargs:
            name = run_name(words)
            plusargs_here = words.split() + [f"+period_ns={shown(period)}", f"+pclk_phase_ns={shown(pclk)}",
                                             f"+fab_phase_ns={shown(fab)}"]
            jobs.append(((period, pclk, fab), name, plusargs_here, folder / f"{name}.log"))

    # Run them side by side
    start = time.monotonic()
    failures = []
    done = 0
    step = -(-total // 10)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {pool.submit(run_one, program, words, log, args.timeout): (point, name, log)
                   for point, name, words, log in jobs}
        for future in concurrent.futures.as_completed(running):
            point, name, log = running[future]
            code, timed_out, seconds = future.result()
            failure = verdict(log.read_text(errors="replace"), code, timed_out, args.timeout)
            if failure:
                failures.append((name, point, failure, log))
            else:
                log.unlink()
            done += 1
            if done % step == 0 or done == total:
                print(f"bench sweep: {done} of {total} runs done, {len(failures)} failed, "
                      f"{time.monotonic() - start:.0f} s", flush=True)
    seconds = time.monotonic() - start
    for folder in out.glob("period_*"):
        if not any(folder.iterdir()):
            folder.rmdir()

    # Report each failure, then the failing points of each run
    order = {name: index for index, name in enumerate(names)}
    failures.sort(key=lambda failure: (order[failure[0]], failure[1]))
    for name, (period, pclk, fab), (reason, first_error), log in failures:
        print(f"FAIL {name} at {shown(period)} ns, first pclk edge {shown(pclk)} ns, "
              f"first clk_fab edge {shown(fab)} ns: {reason}; {first_error or 'no ERROR line'}; log {log}")
    for name in order:
        failed = [failure[1] for failure in failures if failure[0] == name]
        if failed:
            where = " ".join(shown(period) + ("" if (pclk, fab) == default_pair[0] else f"@{shown(pclk)}:{shown(fab)}")
                             for period, pclk, fab in failed)
            print(f"failing points of {name}: {where}")

    passed = total - len(failures)
    print(f"bench sweep: {total} runs ({len(plusargs)} runs at {len(points)} points, {period_count} periods and "
          f"{pair_count} phase pairs), {passed} passed, {len(failures)} failed, {seconds:.0f} s with {args.jobs} "
          f"side by side")
    print("PASS" if not failures and passed else "FAIL")
    sys.exit(1 if failures or not passed else 0)


if __name__ == "__main__":
    main()
