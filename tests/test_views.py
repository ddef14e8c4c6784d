# View check against bad views

import argparse
import os
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def bad_views(views, out, name, target, change):
    """Link every view of a good set into a folder of its own, with one file replaced by a changed copy."""
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(views):
        path = os.path.join(views, entry)
        if os.path.isfile(path):
            os.symlink(os.path.abspath(path), os.path.join(folder, entry))
    os.remove(os.path.join(folder, target))
    change(os.path.join(views, target), os.path.join(folder, target))
    return folder


def run_failing(options, folder, expected, read="macro"):
    """Run one read of the check on a bad set, and see it fail with a failure that names the fault."""
    command = [sys.executable, "scripts/check_views.py", "--views", folder, "--pnr", options.pnr, "--threads",
               str(options.threads), "--reads", read, "--out", os.path.join(folder, "check")]
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
    lines = done.stdout.splitlines()
    for line in lines:
        print("  | " + line)
    assert done.returncode != 0, "the check passed on its bad input"
    assert lines and lines[-1] == "FAIL", "the check did not end with a FAIL line"
    assert any(expected in line for line in lines if line.startswith("failure: ")), f"no failure names '{expected}'"


def test_lef_without_pin(options):
    # Bad input: the LEF without its pin smp_valid.
    def change(source, target):
        text = open(source).read()
        start = text.index("  PIN smp_valid\n")
        end = text.index("  END smp_valid\n") + len("  END smp_valid\n")
        open(target, "w").write(text[:start] + text[end:])
    run_failing(options, bad_views(options.views, options.out, "lef_without_pin", "dph_top.lef", change),
                "the LEF has no pin smp_valid")


def test_truncated_liberty(options):
    # Bad input: the slow timing model cut off at half its length.
    def change(source, target):
        text = open(source).read()
        open(target, "w").write(text[: len(text) // 2])
    run_failing(options, bad_views(options.views, options.out, "truncated_liberty", "dph_top.ss_100C_1v60.lib", change),
                "dph_top.ss_100C_1v60.lib")


def test_gds_with_unused_cell(options):
    # Bad input: the GDS with a cell that nothing instantiates, which stands beside dph_top as a second top cell.
    def change(source, target):
        import klayout.db as db

        layout = db.Layout()
        layout.read(source)
        cell = layout.create_cell("views_test_unused")
        cell.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 1000, 1000))
        layout.write(target)
    run_failing(options, bad_views(options.views, options.out, "gds_with_unused_cell", "dph_top.gds", change),
                "2 top cells", read="gds")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join("build", "views"), help="folder of good views")
    parser.add_argument("--pnr", required=True, help="command of the place-and-route tool")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", help="folder for the bad views, by default work/bad among the good ones")
    options = parser.parse_args()
    options.views = os.path.abspath(options.views)
    options.out = os.path.abspath(options.out or os.path.join(options.views, "work", "bad"))
    failed = 0
    for test in TESTS:
        try:
            test(options)
            print(f"pass {test.__name__}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
