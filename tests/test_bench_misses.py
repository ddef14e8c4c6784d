#!/usr/bin/env python3
# Listed bench misses against their bad inputs

import argparse
import json
import os
import stat
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def write(path, text, executable=False):
    with open(path, "w") as file:
        file.write(text)
    if executable:
        os.chmod(path, os.stat(path).st_mode | stat.S_IXUSR)
    return path


def run(out, name, pending):
    """Run scripts/run_bench.py on a stand-in bench whose run 'b' fails, with the given pending rows."""
    design = write(os.path.join(out, "design.json"), json.dumps(
        {"clocks": [{"port": "clk_core", "period_ns": 10.0}], "bench": {"plusargs": ["+test=a", "+test=b"]}}))
    program = write(os.path.join(out, "bench.sh"),
                    "#!/bin/sh\ncase \"$*\" in *test=b*) echo 'BENCH FAIL';; *) echo 'BENCH PASS';; esac\n", True)
    rows = write(os.path.join(out, name + ".pending"), pending)
    command = [sys.executable, os.path.join(ROOT, "scripts", "run_bench.py"), "--design", design, "--program", program,
               "--out", os.path.join(out, name), "--misses", rows]
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, capture_output=True, text=True, timeout=60)
    lines = (done.stdout + done.stderr).splitlines()
    for line in lines:
        print("  | " + line)
    return done.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="See the listed bench misses pass as listed and fail otherwise")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    checks = [
        # good input: run b listed at 10.0 ns
        ("listed", "own:bench:10.0:test=b   fails by design of the case\n", 0, "1 passed, 0 failed, 1 listed misses"),
        # bad input: no row for the failing run
        ("unlisted", "", 1, "1 passed, 1 failed, 0 listed misses"),
        # bad input: a row for a run that passes
        ("stale", "own:bench:10.0:test=a   stale\nown:bench:10.0:test=b   listed\n", 1,
         "listed as a miss but passes"),
        # bad input: a row that names no run
        ("unused", "own:bench:10.0:test=b   listed\nown:bench:10.0:test=c   no such run\n", 1, "names no run"),
        # bad input: a row whose period can't be read
        ("unread", "own:bench:fast:test=b   listed\n", 1, "unread period"),
    ]
    failed = 0
    for name, pending, code, expected in checks:
        status, lines = run(args.out, name, pending)
        ok = (status == 0) == (code == 0) and any(expected in line for line in lines)
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'} {name}", flush=True)
    print(f"{len(checks) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
