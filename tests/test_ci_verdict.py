#!/usr/bin/env python3
# CI verdict against its bad inputs: it passes a step only on status 0, or on a FAIL whose one failed item is the
# lock's files while signoff/pending holds the project's own lock row for the configuration

import argparse
import copy
import json
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "ci_verdict.py")

ROW = ("own:lock:dph_top,dph_top_100    the locked copy holds an older bench, so lock fails on its files until the "
       "copy is renewed")

# A report in the form that the sign-off writes, failing on the lock's files alone
BASE = {
    "version": "test", "name": "dph_top_100", "top": "dph_top", "verdict": "FAIL", "release": False,
    "not_run": ["gatesim"], "figures": {},
    "checks": {
        "lock": {"status": "fail", "seconds": 0.0, "figures": {}, "notes": [], "items": [
            {"name": "files", "status": "fail", "text": "12 of 46 locked files are missing or changed"},
            {"name": "pending", "status": "pass", "text": "0 pending rows are not on the locked list"},
            {"name": "limits", "status": "pass", "text": "0 locked limits files of this name are not included"}]},
        "design": {"status": "pass", "seconds": 2.0, "figures": {}, "notes": [], "items": [
            {"name": "ports", "status": "pass", "text": "ports agree"}]},
        "levels": {"status": "n/a", "seconds": 0.0, "figures": {}, "notes": [], "items": []},
    },
}


def edited(change):
    report = copy.deepcopy(BASE)
    change(report)
    return report


def set_item(check, item, status):
    def change(report):
        for entry in report["checks"][check]["items"]:
            if entry["name"] == item:
                entry["status"] = status
    return change


def fail_design(report):
    report["checks"]["design"]["status"] = "fail"
    report["checks"]["design"]["items"][0]["status"] = "fail"


def lock_passes(report):
    report["checks"]["lock"]["status"] = "pass"
    report["checks"]["lock"]["items"][0]["status"] = "pass"


def unknown_state(report):
    report["checks"]["design"]["status"] = "error"


def failed_without_item(report):
    report["checks"]["design"]["status"] = "fail"


def verdict_pass(report):
    report["verdict"] = "PASS"


# name, status, report (dict, raw text or None for no file), pending text (None for no file), passes, expected text
CASES = [
    ("status_zero", 0, None, None, True, "passes this step"),
    ("lock_files_under_row", 1, BASE, ROW + "\n", True, "failed on lock:files alone"),
    ("lock_files_under_row_75", 1, edited(lambda r: r.update(name="dph_top")), ROW + "\n", True,
     "failed on lock:files alone"),
    ("lock_and_design", 1, edited(fail_design), ROW + "\n", False, "failed on design:ports"),
    ("lock_limits", 1, edited(set_item("lock", "limits", "fail")), ROW + "\n", False, "lock:limits"),
    ("lock_pending", 1, edited(set_item("lock", "pending", "fail")), ROW + "\n", False, "lock:pending"),
    ("design_alone", 1, edited(lambda r: (lock_passes(r), fail_design(r))), ROW + "\n", False,
     "failed on design:ports"),
    ("no_row", 1, BASE, "dph_top_100:mutants    a listed item\n", False, "holds no own:lock row"),
    ("row_for_other_name", 1, BASE, "own:lock:dph_top    reason\n", False, "holds no own:lock row"),
    ("row_without_reason", 1, BASE, "own:lock:dph_top_100\n", False, "gives no reason"),
    ("no_pending", 1, BASE, None, False, "cannot read"),
    ("status_two", 2, BASE, ROW + "\n", False, "status 2"),
    ("no_report", 1, None, ROW + "\n", False, "cannot read"),
    ("broken_report", 1, "{\"verdict\": \"FAIL\", ", ROW + "\n", False, "cannot read"),
    ("report_without_checks", 1, {"name": "dph_top_100", "verdict": "FAIL"}, ROW + "\n", False, "no name or checks"),
    ("verdict_not_fail", 1, edited(verdict_pass), ROW + "\n", False, "not FAIL"),
    ("unknown_state", 1, edited(unknown_state), ROW + "\n", False, "unknown state"),
    ("unknown_item_state", 1, edited(set_item("lock", "pending", "skipped")), ROW + "\n", False, "unknown state"),
    ("fail_without_item", 1, edited(failed_without_item), ROW + "\n", False, "no failed item"),
    ("nothing_failed", 1, edited(lock_passes), ROW + "\n", False, "no item of the report failed"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    passed = failed = 0
    for name, status, report, pending, passes, expected in CASES:
        folder = os.path.join(options.out, name)
        os.makedirs(folder, exist_ok=True)
        report_path = os.path.join(folder, "report.json")
        pending_path = os.path.join(folder, "pending")
        for path in (report_path, pending_path):
            if os.path.exists(path):
                os.remove(path)
        if isinstance(report, dict):
            with open(report_path, "w") as file:
                json.dump(report, file)
        elif isinstance(report, str):
            with open(report_path, "w") as file:
                file.write(report)
        if pending is not None:
            with open(pending_path, "w") as file:
                file.write(pending)
        result = subprocess.run([sys.executable, SCRIPT, "--status", str(status), "--report", report_path,
                                 "--pending", pending_path], capture_output=True, text=True)
        output = result.stdout + result.stderr
        right = (result.returncode == 0) == passes and expected in output
        print(f"{'pass' if right else 'FAIL'} {name}: exit {result.returncode}, "
              f"{'passes' if passes else 'fails'} as wanted" if right else
              f"FAIL {name}: exit {result.returncode}, wanted {'a pass' if passes else 'a failure'} "
              f"with '{expected}'")
        for line in output.splitlines():
            print(f"  | {line}")
        passed += right
        failed += not right
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
