# Interrupt check and used spares against their bad inputs

import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CHECKS_DIR = os.environ.get("CHECKS_DIR", os.path.join("build", "checks"))
OUT = os.path.join(CHECKS_DIR, "irq_bad")
SIMULATOR = os.environ.get("SIMULATOR_HOOK", "tools/simulate.sh")
CASES = os.path.join("tests", "cases")
GOOD_NETLIST = os.path.join(CASES, "irq_eco.v")
USED_DEF = os.path.join(CASES, "spares_used.def")


def run(command, timeout=1200):
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    lines = done.stdout.splitlines()
    for line in lines + [f"(stderr) {line}" for line in done.stderr.splitlines()]:
        print("  | " + line)
    return done.returncode, lines, done.stderr.splitlines()


def run_failing(command, expected):
    """Run a check that must fail, and see that it says why and ends with FAIL."""
    status, lines, _ = run(command)
    assert status != 0, "the check passed on its bad input"
    assert lines and lines[-1] == "FAIL", "the check did not end with a FAIL line"
    assert any(expected in line for line in lines if line.startswith("failure: ")), f"no failure names '{expected}'"


def run_passing(command, expected):
    status, lines, _ = run(command)
    assert status == 0 and lines and lines[-1] == "PASS", "the check did not pass its good input"
    assert any(expected in line for line in lines), f"no line names '{expected}'"


def floorplan_lines(used_spares):
    """Run the floorplan check on the small ECO layout, which fails the die and macro rules in any case."""
    status, lines, errors = run([sys.executable, "scripts/check_floorplan.py", "--floorplan", USED_DEF,
                                 "--placed", USED_DEF, "--used-spares", used_spares], timeout=300)
    assert status != 0 and errors and errors[-1].endswith("failed"), "no failure count"
    return lines


def check_irq(netlist):
    return [sys.executable, "scripts/check_irq.py", "--netlist", netlist]


def scan_shift(used_spares, name):
    return [sys.executable, "scripts/scan_shift.py", "--netlist", GOOD_NETLIST, "--flow-log",
            os.path.join(CASES, "irq_eco_chains.log"), "--used-spares", used_spares, "--simulator", SIMULATOR,
            "--out", os.path.join(OUT, name)]


def malformed_spares():
    # Bad input: a used-spares line with a space where the tab belongs, written into the output folder.
    os.makedirs(os.path.join(ROOT, OUT), exist_ok=True)
    path = os.path.join(OUT, "used_spares_malformed.txt")
    open(os.path.join(ROOT, path), "w").write("spare_east_end_1_reg u_regs.irq_q\n")
    return path


def test_irq_check_passes_registered_irq():
    # Good input: tests/cases/irq_eco.v, the spare register on a pclk feed and the spare mux2 as the reset AND.
    run_passing(check_irq(GOOD_NETLIST), "irq: spare_east_end_1_reg on the free-running pclk clock")


def test_irq_check_sees_gated_clock():
    # Bad input: tests/cases/irq_gated_clock.v, the register clocked behind the flags clock gate.
    run_failing(check_irq(os.path.join(CASES, "irq_gated_clock.v")), "clock passes clock gate u_regs.u_gate_flags")


def test_irq_check_sees_wrong_reset():
    # Bad input: tests/cases/irq_wrong_reset.v, the AND's select on presetn through a buffer.
    run_failing(check_irq(os.path.join(CASES, "irq_wrong_reset.v")), "reset input comes from port presetn")


def test_irq_check_passes_inverting_select():
    # Good input: tests/cases/irq_select_inverting.v, the register in u_regs and an and2 whose reset comes from an
    # inverting test-mode select through an inverter, as synthesis builds it.
    run_passing(check_irq(os.path.join(CASES, "irq_select_inverting.v")), "irq: u_regs.irq_q")


def test_irq_check_sees_uninverted_select():
    # Bad input: tests/cases/irq_select_uninverted.v, the same with a buffer for the inverter, so the AND takes the
    # reset inverted.
    run_failing(check_irq(os.path.join(CASES, "irq_select_uninverted.v")), "synchronised pclk reset inverted")


def test_irq_check_sees_missing_and():
    # Bad input: tests/cases/irq_and_missing.v, the register driving the output chain with no AND.
    run_failing(check_irq(os.path.join(CASES, "irq_and_missing.v")), "which is no reset AND")


def test_irq_check_sees_bypassed_register():
    # Bad input: tests/cases/irq_unregistered.v, the AND's A1 left on the OR instead of the register.
    run_failing(check_irq(os.path.join(CASES, "irq_unregistered.v")), "not from a register")


def test_scan_shift_counts_used_spares():
    # Good input: the ECO netlist with its used spares, against the stitcher's lines of tests/cases/irq_eco_chains.log.
    run_passing(scan_shift(os.path.join(CASES, "irq_eco_used_spares.txt"), "scan_used"),
                "chain pclk: 8 flops (0 spare, 1 used spare)")


def test_scan_shift_refuses_functional_cell():
    # Bad input: tests/cases/irq_eco_used_not_spare.txt, which names the functional ready register as used.
    run_failing(scan_shift(os.path.join(CASES, "irq_eco_used_not_spare.txt"), "scan_not_spare"),
                "u_regs.ready_q$_DFF_PP0_ is not a spare cell")


def test_scan_shift_sees_unlisted_spare():
    # Bad input: tests/cases/irq_eco_used_missing.txt, which leaves out the spare register that the ECO wired.
    run_failing(scan_shift(os.path.join(CASES, "irq_eco_used_missing.txt"), "scan_missing"),
                "chain pclk: 1 spare flops traced, stitcher reported 0")


def test_scan_shift_refuses_malformed_spares():
    run_failing(scan_shift(malformed_spares(), "scan_malformed"), "not an instance and a role apart by a tab")


def test_floorplan_check_judges_used_spares():
    # Good input: tests/cases/spares_used.def with its used spares listed, which pass every spare rule.
    lines = floorplan_lines(os.path.join(CASES, "irq_eco_used_spares.txt"))
    for expected in ("pass  every spare input tied to a spare tie cell (0 not)",
                     "pass  every spare output free or on the next scan input (0 not)",
                     "pass  every spare register behind a regional gate (0 not)",
                     "pass  chain scan_pclk_in: 2 flops (0 spare, 1 used spare) on pclk",
                     "pass  2 used spares named, each a spare cell of the layout",
                     "check_floorplan: 1 used spare register, 1 used spare gate, judged as functional cells",
                     "pass  every used spare drives a functional pin (0 not)"):
        assert any(line.startswith(expected) for line in lines), f"no line '{expected}'"


def test_floorplan_check_refuses_functional_cell():
    # Bad input: tests/cases/irq_eco_used_not_spare.txt, which names the functional ready register as used.
    lines = floorplan_lines(os.path.join(CASES, "irq_eco_used_not_spare.txt"))
    expected = "FAIL  2 used spares named, each a spare cell of the layout (1 not: u_regs.ready_q$_DFF_PP0_ is no spare"
    assert any(line.startswith(expected) for line in lines), f"no line '{expected}'"


def test_floorplan_check_sees_unlisted_spare():
    # Bad input: tests/cases/irq_eco_used_missing.txt, which leaves out the spare register that the ECO wired.
    lines = floorplan_lines(os.path.join(CASES, "irq_eco_used_missing.txt"))
    failed = [line for line in lines if line.startswith("FAIL  ")]
    for expected in ("spare input tied to a spare tie cell (1 not: spare_east_end_1_reg/D",
                     "spare output free or on the next scan input (1 not: spare_east_end_1_reg/Q drives",
                     "regional gate (1 not: spare_east_end_1_reg on clock_pclk_feed_1"):
        assert any(expected in line for line in failed), f"no failure names '{expected}'"


def test_floorplan_check_sees_idle_used_spare():
    # Bad input: tests/cases/irq_eco_used_idle.txt, which also names a spare nand2 that is still tied.
    lines = floorplan_lines(os.path.join(CASES, "irq_eco_used_idle.txt"))
    expected = "FAIL  every used spare drives a functional pin (1 not: spare_east_end_1_nand2)"
    assert expected in lines, f"no line '{expected}'"


def test_floorplan_check_refuses_malformed_spares():
    lines = floorplan_lines(malformed_spares())
    assert any(line.startswith("FAIL  0 used spares read from") and "lines not read: 1" in line for line in lines), \
        "no failure for the unread line"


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
