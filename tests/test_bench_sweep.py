#!/usr/bin/env python3
# Bench sweep against its bad inputs

import argparse
import json
import os
import re
import stat
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

# A stand-in bench that passes unless its plusargs match STANDIN_MATCH, and then does STANDIN_ACTION
STANDIN = """#!/bin/sh
ulimit -c 0
echo "0.0 ns: run $*"
case "$*" in
  $STANDIN_MATCH) ;;
  *) echo "BENCH PASS"; exit 0;;
esac
case "$STANDIN_ACTION" in
  error) echo "ERROR 2060.0 ns: no interrupt for shot 1"; echo "ERROR 2100.0 ns: flag still set"; echo "BENCH FAIL";;
  crash) kill -SEGV $$;;
  hang) sleep 60; echo "BENCH PASS";;
  silent) ;;
esac
"""

PERIOD_OPTIONS = ["--period-grid", "10.0:10.1:0.05", "--phase-periods", "10.0 13.333",
                  "--phase-pairs", "7.9:4.1 22.2:15.6"]
COUNTS = "12 runs (2 runs at 6 points, 4 periods and 2 phase pairs)"


def write(path, text, executable=False):
    with open(path, "w") as file:
        file.write(text)
    if executable:
        os.chmod(path, os.stat(path).st_mode | stat.S_IXUSR)
    return path


def run(out, name, match, action, plusargs=("+test=a", "+test=b +seed=1"), program=None):
    """Run scripts/bench_sweep.py on the stand-in with two runs at six points."""
    design = write(os.path.join(out, name + ".json"), json.dumps({"bench": {"plusargs": list(plusargs)}}))
    program = program or write(os.path.join(out, "bench.sh"), STANDIN, True)
    command = [sys.executable, os.path.join(ROOT, "scripts", "bench_sweep.py"), "--design", design,
               "--program", program, "--out", os.path.join(out, name), "--jobs", "4", "--timeout", "2",
               *PERIOD_OPTIONS]
    print("running " + " ".join(command), flush=True)
    environment = dict(os.environ, STANDIN_MATCH=match, STANDIN_ACTION=action)
    done = subprocess.run(command, capture_output=True, text=True, timeout=60, env=environment)
    lines = (done.stdout + done.stderr).splitlines()
    for line in lines:
        print("  | " + line)
    return done.returncode, lines


def kept_logs(out, name):
    folder = os.path.join(out, name)
    return sorted(os.path.join(where, file) for where, _, files in os.walk(folder) for file in files
                  if file.endswith(".log"))


def main():
    parser = argparse.ArgumentParser(description="See the bench sweep pass on a good bench and fail on each bad one")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    b_at = "*test=b +seed=1 +period_ns="
    checks = [
        # good input: every run passes everywhere
        ("clean", "", "none", [], [COUNTS + ", 12 passed, 0 failed"]),
        # bad input: run b fails at one period, and the first of its two ERROR lines is named
        ("period", b_at + "10.05 *", "error",
         ["FAIL test=b,seed=1 at 10.05 ns, first pclk edge 7.9 ns, first clk_fab edge 4.1 ns: BENCH FAIL; "
          "ERROR 2060.0 ns: no interrupt for shot 1;"],
         [COUNTS + ", 11 passed, 1 failed", "failing points of test=b,seed=1: 10.05"]),
        # bad input: run b fails at one phase pair alone
        ("phase", b_at + "13.333 +pclk_phase_ns=22.2 +fab_phase_ns=15.6", "error",
         ["FAIL test=b,seed=1 at 13.333 ns, first pclk edge 22.2 ns, first clk_fab edge 15.6 ns: BENCH FAIL; "
          "ERROR 2060.0 ns: no interrupt for shot 1;"],
         [COUNTS + ", 11 passed, 1 failed", "failing points of test=b,seed=1: 13.333@22.2:15.6"]),
        # bad input: run a crashes at one period
        ("crash", "*test=a +period_ns=10.1 *", "crash",
         ["FAIL test=a at 10.1 ns, first pclk edge 7.9 ns, first clk_fab edge 4.1 ns: crashed on signal 11; "
          "no ERROR line;"],
         [COUNTS + ", 11 passed, 1 failed"]),
        # bad input: run b hangs at one point and is ended by the time-out
        ("hang", b_at + "10.0 +pclk_phase_ns=22.2 *", "hang",
         ["FAIL test=b,seed=1 at 10.0 ns, first pclk edge 22.2 ns, first clk_fab edge 15.6 ns: time-out after 2 s;"],
         [COUNTS + ", 11 passed, 1 failed"]),
        # bad input: run a ends without its last line at every point
        ("silent", "*test=a *", "silent",
         ["FAIL test=a at 10.0 ns, first pclk edge 7.9 ns, first clk_fab edge 4.1 ns: last line is not BENCH PASS: "
          "0.0 ns: run +test=a +period_ns=10.0"],
         [COUNTS + ", 6 passed, 6 failed"]),
    ]
    failed = 0
    for name, match, action, failures, expected in checks:
        status, lines = run(args.out, name, match, action)
        fail_lines = [line for line in lines if line.startswith("FAIL ")]
        logs = kept_logs(args.out, name)
        named_logs = sorted(re.sub(r".*; log ", "", line) for line in fail_lines)
        ok = ((status == 0) == (not failures) and lines and lines[-1] == ("FAIL" if failures else "PASS")
              and all(any(line.startswith(failure) for line in fail_lines) for failure in failures)
              and all(any(text in line for line in lines) for text in expected)
              and logs == named_logs and (len(fail_lines) == 1 or name in ("clean", "silent")))
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} {name}", flush=True)

    # bad input: no run, and no program
    for name, plusargs, program, expected in [("empty", [], None, "nothing to run"),
                                              ("missing", ["+test=a"], os.path.join(args.out, "no_bench"),
                                               "no program")]:
        status, lines = run(args.out, name, "", "none", plusargs, program)
        ok = status != 0 and lines and lines[-1] == "FAIL" and any(expected in line for line in lines)
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} {name}", flush=True)

    total = len(checks) + 2
    print(f"{total - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
