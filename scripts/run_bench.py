#!/usr/bin/env python3
"""Run every testbench run listed in design.json and count the results.

Each run gets +period_ns of the first clock, as the sign-off adds it, or of --period-ns, which runs the same list at
another clk_core period, such as the 75 MHz grade's 13.333 ns.
"""

import argparse
import json
import pathlib
import subprocess
import sys
import time

from bench_misses import listed, listed_misses, run_name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--program", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--period-ns", type=float, help="clk_core period of every run, instead of design.json's")
    parser.add_argument("--misses", help="pending list whose own:bench rows name runs that fail at this period")
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = args.period_ns if args.period_ns is not None else design["clocks"][0]["period_ns"]
    print(f"bench: every run at a clk_core period of {period} ns", flush=True)
    misses = listed_misses(args.misses, period) if args.misses else {}
    for pattern, reason in misses.items():
        print(f"bench: listed miss {pattern}: {reason}", flush=True)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0
    missed = 0
    for plusargs in design["bench"]["plusargs"]:
        name = run_name(plusargs)
        words = plusargs.split() + [f"+period_ns={period}"]
        log = out / f"{name}.log"

        # Run one and read its last line
        start = time.monotonic()
        try:
            done = subprocess.run([args.program, *words], capture_output=True, text=True, timeout=args.timeout)
            text = done.stdout + done.stderr
            code = done.returncode
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
            code = -1
        seconds = time.monotonic() - start
        log.write_text(text)
        # Skip the simulator's own closing report
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        ok = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
        if listed(name, misses):
            if ok:
                failed += 1
                print(f"FAIL {name} ({seconds:.1f} s): listed as a miss but passes; remove its row", flush=True)
            else:
                missed += 1
                print(f"miss {name} ({seconds:.1f} s), as listed, see {log}", flush=True)
            continue
        passed += ok
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} {name} ({seconds:.1f} s){'' if ok else ', see ' + str(log)}", flush=True)

    unused = [pattern for pattern in misses
              if not any(listed(run_name(p), {pattern: ""}) for p in design["bench"]["plusargs"])]
    for pattern in unused:
        failed += 1
        print(f"FAIL listed miss {pattern} names no run", flush=True)
    print(f"{passed} passed, {failed} failed, {missed} listed misses")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
