#!/usr/bin/env python3
# Decide a CI step from the sign-off's exit status and report, while signoff/pending holds the project's own lock row.
#
# The sign-off refuses a pending row for its lock check, so a release that changes locked files (the bench of release
# 3.0.1) fails 'lock' until the locked copy is renewed from what landed, and the landing cannot wait for that. While
# signoff/pending holds a row 'own:lock:NAME[,NAME...]' for the configuration, a FAIL verdict is taken as this step's
# pass only if the one failed item of the whole run is the lock's 'files' item: the lock's other items, and every other
# check, must have passed, be not applicable or be open. The step prints the failed item and the row. Any other FAIL,
# an exit status other than 0 and 1, or a report that is missing, unreadable or unlike the sign-off's fails the step.
# Nothing here judges the design: the sign-off's checks and their items are taken as it wrote them.

import argparse
import json
import sys

OWN_LOCK_PREFIX = "own:lock:"
ACCEPTED_CHECK = "lock"
ACCEPTED_ITEM = "files"
# Check states that do not fail a run; any state not named here, or in FAILED, is unknown and fails the step
NOT_FAILED = {"pass", "n/a", "open"}
FAILED = {"fail"}


def fail(text):
    print(f"ci verdict: FAIL: {text}")
    sys.exit(1)


def own_lock_row(pending, name):
    try:
        with open(pending) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {pending}: {error.strerror}")
    for line in lines:
        if not line.startswith(OWN_LOCK_PREFIX):
            continue
        key = line.split()[0]
        names = key[len(OWN_LOCK_PREFIX):].split(",")
        if name in names:
            if len(line.split(None, 1)) < 2:
                fail(f"{pending}: the row {key} gives no reason")
            return line
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--status", type=int, required=True, help="the sign-off's exit status")
    parser.add_argument("--report", required=True, help="the run's report.json")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    if options.status == 0:
        print("ci verdict: the sign-off's verdict passes this step")
        return
    if options.status != 1:
        fail(f"the sign-off ended with status {options.status}, not a verdict")

    try:
        with open(options.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {options.report}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict) or "name" not in report:
        fail(f"{options.report} has no name or checks")
    name = report["name"]
    if report.get("verdict") != "FAIL":
        fail(f"status 1 with the verdict {report.get('verdict')!r}, not FAIL")

    failed = []
    for check, result in report["checks"].items():
        if not isinstance(result, dict) or not isinstance(result.get("items"), list):
            fail(f"{options.report}: check {check} has no items")
        state = result.get("status")
        if state in NOT_FAILED:
            continue
        if state not in FAILED:
            fail(f"{options.report}: check {check} has the unknown state {state!r}")
        count = len(failed)
        for item in result["items"]:
            if not isinstance(item, dict) or item.get("status") not in NOT_FAILED | FAILED:
                fail(f"{options.report}: check {check} has an item in an unknown state: {item!r}")
            if item["status"] in FAILED:
                failed.append((check, item.get("name"), item.get("text", "")))
        if len(failed) == count:
            fail(f"{options.report}: check {check} failed with no failed item")

    if not failed:
        fail("the verdict is FAIL, but no item of the report failed")
    others = [f"{check}:{item} ({text})" for check, item, text in failed
              if (check, item) != (ACCEPTED_CHECK, ACCEPTED_ITEM)]
    if others:
        fail(f"{name} failed on {'; '.join(others)}")
    row = own_lock_row(options.pending, name)
    if row is None:
        fail(f"{name} failed on lock:files, and {options.pending} holds no own:lock row for {name}: {failed[0][2]}")
    print(f"ci verdict: {name} failed on lock:files alone ({failed[0][2]})")
    print(f"ci verdict: this step passes while {options.pending} holds the row:")
    print(row)


if __name__ == "__main__":
    main()
