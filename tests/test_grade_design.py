#!/usr/bin/env python3
# Design files of the two speed grades

import argparse
import json
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def differences(fast, slow):
    """Return the differences between the two design files other than the clk_core period and target."""
    found = []
    fast_clocks, slow_clocks = fast.get("clocks", []), slow.get("clocks", [])
    for key in sorted(set(fast) | set(slow)):
        if key != "clocks" and fast.get(key) != slow.get(key):
            found.append(f"key {key} differs")
    if [c.get("port") for c in fast_clocks] != [c.get("port") for c in slow_clocks]:
        found.append("the clock lists differ")
        return found
    for fast_clock, slow_clock in zip(fast_clocks, slow_clocks):
        if fast_clock["port"] == "clk_core":
            if (fast_clock.get("period_ns"), slow_clock.get("period_ns")) != (10.0, 13.333):
                found.append("clk_core is not 10.0 ns in the first file and 13.333 ns in the second")
            if fast_clock.get("target_ns") != fast_clock.get("period_ns") or \
                    slow_clock.get("target_ns") != slow_clock.get("period_ns"):
                found.append("a clk_core target differs from its period")
        elif fast_clock != slow_clock:
            found.append(f"clock {fast_clock['port']} differs")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the design files of the 100 MHz and 75 MHz grades")
    parser.add_argument("--fast", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--slow", default=os.path.join(ROOT, "design_75.json"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"comparing {args.fast} with {args.slow}", flush=True)
    fast, slow = json.load(open(args.fast)), json.load(open(args.slow))
    found = differences(fast, slow)
    for line in found:
        print(f"failure: {line}")

    # Bad input: the slow grade's file with one more bench run, which the comparison must find.
    os.makedirs(args.out, exist_ok=True)
    bad = json.loads(json.dumps(slow))
    bad["bench"]["plusargs"] = bad["bench"]["plusargs"] + ["+test=workload +seed=9"]
    bad_found = differences(fast, bad)
    print(f"bad input with an added bench run: {'; '.join(bad_found) or 'no difference found'}")
    if bad_found != ["key bench differs"]:
        found.append("the comparison missed the added bench run")
        print("failure: the comparison missed the added bench run")

    print("PASS" if not found else "FAIL")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
