#!/usr/bin/env python3
# Timing study sorting against its cases

import argparse
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")


def study(paths, out):
    command = [sys.executable, os.path.join(ROOT, "scripts", "timing_study.py"), "--paths", paths,
               "--netlist", os.path.join(CASES, "study_loop.v"), "--out", out, "--title", "case"]
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, capture_output=True, text=True, timeout=120)
    for line in (done.stdout + done.stderr).splitlines():
        print("  | " + line)
    return done


def test_sorting(out):
    # Good input: a loop through total[1], a port into it, an enable flop and a clock gate that it feeds, an output.
    done = study(os.path.join(CASES, "study_loop.tsv"), os.path.join(out, "good"))
    assert done.returncode == 0, "the study stopped on its good input"
    rows = [line for line in open(os.path.join(out, "good.summary.txt")) if line.startswith("u_")]
    table = {(line[:28].strip(), line[29:57].strip(), line[58:71].strip()): (int(line[72:78]), float(line[79:]))
             for line in rows}
    expected = {
        ("u_peak", "registers", "loop"): (1, -0.5),
        ("u_peak", "ports", "into a loop"): (1, -0.4),
        ("u_peak", "enable flops", "feed-forward"): (1, -0.3),
        ("u_gate_peak", "clock-gate enables", "feed-forward"): (1, 0.1),
        ("u_peak", "ports", "feed-forward"): (1, 0.2),
    }
    assert table == expected, f"summary rows {table}, not {expected}"


def test_unread_line(out):
    # Bad input: the good paths with a line cut short.
    lines = open(os.path.join(CASES, "study_loop.tsv")).read().splitlines()
    path = os.path.join(out, "cut.tsv")
    with open(path, "w") as file:
        file.write("\n".join(lines[:2] + [lines[2].rsplit("\t", 2)[0]] + lines[3:]) + "\n")
    done = study(path, os.path.join(out, "cut"))
    assert done.returncode != 0 and "unread line 3" in done.stderr, "the study read a cut line"


def main():
    parser = argparse.ArgumentParser(description="Run the timing study's sorting on its cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = 0
    for test in (test_sorting, test_unread_line):
        try:
            test(args.out)
            print(f"pass {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
