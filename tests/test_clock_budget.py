# Clock budget calculator checks

import contextlib
import copy
import io
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
STAGES = os.path.join(ROOT, "flow", "clock_stages.json")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import clock_budget as budget  # noqa: E402

# sdlclkp_4 CLK to GCLK cell_rise at ss 100C 1.60V, read from the Liberty rows 3 and 4, columns 4 and 5
GRID_POINT = (0.2236070, 0.0238490, 0.4245391)
CORNERS = (0.3725783, 0.5784730, 0.4245391, 0.6306710)
MIDPOINT = ((0.0793701 + 0.2236070) / 2, (0.0238490 + 0.0864910) / 2, sum(CORNERS) / 4)
CLAMPED = (0.0010, 2.0, 3.8204262)


def run_budget(arguments):
    command = [sys.executable, os.path.join(ROOT, "scripts", "clock_budget.py")] + arguments
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    for line in done.stdout.splitlines():
        print("  | " + line)
    return done


def check_interpolation(library, points):
    table = library.arcs["sdlclkp_4"]["cell_rise"]
    for transition, load, expected in points:
        value = budget.lookup(table, transition, load, "sdlclkp_4 cell_rise")
        print(f"cell_rise at {transition:.4f} ns, {load:.4f} pF: {value:.7f}, expected {expected:.7f}")
        assert abs(value - expected) < 1e-6, f"interpolated {value:.7f} where the table gives {expected:.7f}"


def check_refused(plan, expected):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stages.json")
        with open(path, "w") as handle:
            json.dump(plan, handle)
        done = run_budget(["--stages", path])
    assert done.returncode != 0, "the stage list was accepted"
    assert any(line.startswith("error: ") and expected in line for line in done.stdout.splitlines()), \
        f"no error names '{expected}'"


def check_total(text):
    rows = [block.split("\n     - ") for block in text.split("\n   * - ")[2:]]
    delays = [float(row[4]) for row in rows[:-1]]
    total = float(rows[-1][4])
    print(f"{len(delays)} rows sum to {sum(delays):.3f} ns, total {total:.3f} ns")
    assert abs(sum(delays) - total) <= 0.0005 * (len(delays) + 1), "the total is not the sum of the rows"
    assert abs(float(rows[-2][5]) - total) <= 0.0005, "the last cumulative figure is not the total"


def test_interpolation_matches_table():
    with open(STAGES) as handle:
        plan = json.load(handle)
    library = budget.Library([os.path.join(ROOT, os.path.expandvars(path)) for path in plan["liberty"][:1]])
    check_interpolation(library, [GRID_POINT, MIDPOINT])

    # Clamp a point beyond the table, with a warning
    budget.WARNED.clear()
    printed = io.StringIO()
    with contextlib.redirect_stdout(printed):
        check_interpolation(library, [CLAMPED])
    print(printed.getvalue(), end="")
    assert "outside the table" in printed.getvalue(), "no warning for a point outside the table"


def test_bad_stage_lists_fail():
    with open(STAGES) as handle:
        plan = json.load(handle)
    unknown = copy.deepcopy(plan)
    unknown["stages"][2]["cell"] = "clkbuf_32"
    check_refused(unknown, "unknown cell 'clkbuf_32'")
    missing = copy.deepcopy(plan)
    del missing["stages"][3]["inverts"]
    check_refused(missing, "missing field 'inverts'")


def test_total_is_sum_of_rows():
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "stages.rst")
        done = run_budget(["--rst", path])
        assert done.returncode == 0, "the default stages failed"
        with open(path) as handle:
            check_total(handle.read())


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
