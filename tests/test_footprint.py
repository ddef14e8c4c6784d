# Footprint check against changed LEFs

import argparse
import os
import re
import shlex
import subprocess
import sys
from decimal import Decimal

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
SMALL_LEF = os.path.join("tests", "cases", "footprint_small.lef")
RELEASE_REFERENCE = os.path.join("flow", "footprint_release_1_1_1.txt")
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", re.M)


def run(arguments):
    print("running check_footprint.py " + shlex.join(arguments), flush=True)
    return subprocess.run([sys.executable, "scripts/check_footprint.py"] + arguments, cwd=ROOT, capture_output=True,
                          text=True, timeout=300)


def run_check(reference, lef):
    done = run(["--reference", reference, "--lef", lef])
    lines = done.stdout.splitlines()
    for line in lines + done.stderr.splitlines():
        print("  | " + line)
    return done.returncode, lines


def expect_pass(reference, lef):
    code, lines = run_check(reference, lef)
    assert code == 0, f"the check exited {code} on a good LEF"
    assert lines and lines[-1] == "PASS", "the check did not end with a PASS line"


def expect_fail(reference, lef, expected):
    code, lines = run_check(reference, lef)
    assert code == 1, f"the check exited {code} on a changed LEF"
    assert lines and lines[-1] == "FAIL", "the check did not end with a FAIL line"
    assert any(expected in line for line in lines), f"no line names '{expected}'"


def pin_block(text, name):
    found = re.search(rf"^\s*PIN {re.escape(name)}\s*\n.*?^\s*END {re.escape(name)}\s*\n", text, re.M | re.S)
    assert found, f"the LEF has no pin {name}"
    return found


def grid_step(text):
    return Decimal(1) / int(re.search(r"DATABASE\s+MICRONS\s+(\d+)", text).group(1))


def move_pin(text, name):
    """Shift every rectangle of one pin east by one database unit."""
    block = pin_block(text, name)
    step = grid_step(text)

    def shift(rect):
        left, bottom, right, top = (Decimal(value) for value in rect.group(2, 3, 4, 5))
        return f"{rect.group(1)}{left + step} {bottom} {right + step} {top}{rect.group(6)}"
    moved = RECT.sub(shift, block.group(0))
    assert moved != block.group(0), f"pin {name} has no rectangle to move"
    return text[: block.start()] + moved + text[block.end():]


def change_layer(text, name, old, new):
    block = pin_block(text, name)
    changed = re.sub(rf"(LAYER\s+){old}(\s*;)", rf"\g<1>{new}\2", block.group(0))
    assert changed != block.group(0), f"pin {name} has no shape on {old}"
    return text[: block.start()] + changed + text[block.end():]


def remove_pin(text, name):
    block = pin_block(text, name)
    return text[: block.start()] + text[block.end():]


def widen(text):
    step = grid_step(text)
    size = re.search(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+\S+\s*;)", text, re.M)
    return text[: size.start()] + f"{size.group(1)}{Decimal(size.group(2)) + step}{size.group(3)}" + text[size.end():]


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as target:
        target.write(text)
    return path


def test_small(out):
    print("part 1: the small LEF of tests/cases", flush=True)
    text = open(os.path.join(ROOT, SMALL_LEF)).read()
    reference = os.path.join(out, "footprint_small.txt")
    done = run(["--write-reference", SMALL_LEF, "--source", "the hand-written test case", "--out", reference])
    print(done.stdout + done.stderr, end="")
    if done.returncode != 0:
        print(f"FAIL writing the reference of {SMALL_LEF}")
        return [False]
    results = []

    def case(label, action):
        try:
            action()
            print(f"pass {label}")
            results.append(True)
        except AssertionError as error:
            print(f"FAIL {label}: {error}")
            results.append(False)

    case("unchanged LEF passes", lambda: expect_pass(reference, SMALL_LEF))
    case("supply straps moved still pass", lambda: expect_pass(reference, write(out, "supply_moved.lef",
                                                                              move_pin(text, "VPWR"))))
    case("pin moved by one database unit fails", lambda: expect_fail(
        reference, write(out, "pin_moved.lef", move_pin(text, "clk")), "pin clk: rect on met3 (0.000"))
    case("pin on another layer fails", lambda: expect_fail(
        reference, write(out, "pin_layer.lef", change_layer(text, "data[0]", "met2", "met4")),
        "pin data[0] is on met3 met4 in the LEF"))
    case("supply pin on another layer fails", lambda: expect_fail(
        reference, write(out, "supply_layer.lef", change_layer(text, "VPWR", "met4", "met5")),
        "pin VPWR is on met5 in the LEF"))
    case("pin removed fails", lambda: expect_fail(
        reference, write(out, "pin_removed.lef", remove_pin(text, "data[0]")),
        "pin data[0] of the reference is missing from the LEF"))
    case("changed size fails", lambda: expect_fail(
        reference, write(out, "size.lef", widen(text)), "size 120.061 x 48.960 um in the LEF"))
    case("LEF without a macro fails", lambda: expect_fail(
        reference, write(out, "no_macro.lef", text[: text.index("MACRO")] + "END LIBRARY\n"), "holds no MACRO"))
    case("truncated LEF fails", lambda: expect_fail(
        reference, write(out, "truncated.lef", text[: text.index("  END data[0]")]), "ends inside a statement"))
    case("missing reference fails", lambda: expect_fail(
        os.path.join(out, "absent.txt"), SMALL_LEF, "no reference"))
    return results


def test_views(out, lef):
    print("part 2: the LEF of the views against the reference of release 1.1.1", flush=True)
    if not os.path.isfile(lef):
        print(f"skip: no LEF at {lef}, so the views part is not run")
        return []
    text = open(lef).read()
    signal = [name for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
              if re.search(r"USE\s+SIGNAL", body)]
    assert signal, f"{lef} has no signal pin"
    try:
        expect_fail(RELEASE_REFERENCE, write(out, "views_pin_moved.lef", move_pin(text, signal[0])),
                    f"pin {signal[0]}: ")
        print(f"pass pin {signal[0]} of the views moved by one database unit fails")
        return [True]
    except AssertionError as error:
        print(f"FAIL pin {signal[0]} of the views moved by one database unit: {error}")
        return [False]


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default=os.path.join("build", "views", "dph_top.lef"), help="LEF of the views")
    parser.add_argument("--out", default=os.path.join("build", "footprint"), help="folder for the changed LEFs")
    options = parser.parse_args()
    out = os.path.join(ROOT, options.out)
    os.makedirs(out, exist_ok=True)
    results = test_small(out) + test_views(out, os.path.join(ROOT, options.lef))
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)
