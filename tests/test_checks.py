# Check scripts against their bad inputs

import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
OUT = os.path.join("build", "checks", "bad")
PLACED = os.path.join("build", "flow", "3_placed.def")


def run_failing(command, expected):
    """Run a check that must fail, and see that it says why and ends with FAIL."""
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1200)
    lines = done.stdout.splitlines()
    for line in lines:
        print("  | " + line)
    assert done.returncode != 0, "the check passed on its bad input"
    assert lines and lines[-1] == "FAIL", "the check did not end with a FAIL line"
    assert any(expected in line for line in lines if line.startswith("failure: ")), f"no failure names '{expected}'"


def test_scan_shift_sees_open_scan_enable():
    # Bad input: tests/cases/scan_enable_open.v, whose fab chain has a middle flop with its scan enable tied low.
    run_failing([sys.executable, "scripts/scan_shift.py", "--netlist", "tests/cases/scan_enable_open.v",
                 "--out", os.path.join(OUT, "scan")], "chain fab: FAIL")


def test_xcheck_sees_unreset_interrupt():
    # Bad input: tests/cases/xcheck_unreset_irq.sv, a top whose irq register has no reset.
    run_failing([sys.executable, "scripts/xcheck.py", "--rtl", "tests/cases/xcheck_unreset_irq.sv",
                 "--out", os.path.join(OUT, "xcheck")], "output irq: FAIL")


def test_clock_report_refuses_unrouted_layout():
    # Bad input: tests/cases/clock_unrouted.spef, parasitics offered with the placed layout, which has no wires.
    run_failing([sys.executable, "scripts/clock_report.py", "--layout", PLACED, "--spef",
                 "tests/cases/clock_unrouted.spef", "--out", os.path.join(OUT, "clock")], "refused")


def test_clock_report_sees_falling_edge_sink():
    # Bad input: the tree stage's layout with the first leaf buffer made an inverter of the same drive, written into
    # build/checks/bad, so that its clones and their registers see the clock's falling edge.
    source = os.path.join(ROOT, "build", "flow", "4_cts.def")
    text = open(source).read()
    leaf = re.search(r"^\s*- (clock_leaf_\d+_\d+) sky130_fd_sc_hd__clkbuf_(\d+) ", text, re.M)
    assert leaf, f"no leaf buffer in {source}"
    name, drive = leaf.groups()
    text = text.replace(leaf.group(0), leaf.group(0).replace("clkbuf_", "clkinv_"), 1)
    text, count = re.subn(rf"\( {name} X \)", f"( {name} Y )", text)
    assert count == 1, f"{name}'s output found {count} times"
    os.makedirs(os.path.join(ROOT, OUT), exist_ok=True)
    bad = os.path.join(OUT, "clock_inverted_leaf.def")
    open(os.path.join(ROOT, bad), "w").write(text)
    run_failing([sys.executable, "scripts/clock_report.py", "--layout", bad, "--out", os.path.join(OUT, "clock")],
                "falling edge")


POWER_OUT = os.path.join(os.environ.get("CHECKS_DIR", os.path.join("build", "checks")), "bad", "power")
POWER_FLOW = os.environ.get("FLOW_DIR", os.path.join("build", "flow"))
POWER_LAYOUT = os.path.join(POWER_FLOW, "3_placed.def")
POWER_HEADER = "period_ns\tcorner\tidle_mw\tworkload_mw\n"


def write_power_figures(name, rows):
    """Write a figures table of the idle-power check into its output folder and return its path."""
    os.makedirs(os.path.join(ROOT, POWER_OUT), exist_ok=True)
    path = os.path.join(POWER_OUT, name)
    with open(os.path.join(ROOT, path), "w") as output:
        output.write(POWER_HEADER + "".join("\t".join(row) + "\n" for row in rows))
    return path


def test_idle_power_refuses_foreign_activity():
    # Bad input: tests/cases/idle_power_foreign.saif, activity of another design that names none of the layout's nets.
    run_failing([sys.executable, "scripts/idle_power.py", "--layout", POWER_LAYOUT, "--flow-dir", POWER_FLOW,
                 "--workload-activity", "tests/cases/idle_power_foreign.saif",
                 "--idle-activity", "tests/cases/idle_power_foreign.saif", "--out", POWER_OUT],
                "driven nets have activity")


def test_idle_power_refuses_missing_period():
    # Bad input: a period list with the 100 MHz grade alone, which leaves out the 75 MHz grade's 13.333 ns.
    run_failing([sys.executable, "scripts/idle_power.py", "--periods", "10.0", "--out", POWER_OUT],
                "13.333 ns is not among the periods")


def test_idle_power_sees_period_missing_from_figures():
    # Bad input: a figures table, written into the output folder, that holds both corners at 10.0 ns and nothing at
    # 13.333 ns.
    figures = write_power_figures("figures_one_period.tsv", [("10.000", "ss_100C_1v60", "0.8000", "6.0000"),
                                                             ("10.000", "tt_025C_1v80", "0.9800", "7.4000")])
    run_failing([sys.executable, "scripts/idle_power.py", "--figures", figures, "--out", POWER_OUT],
                "no figures for 13.333 ns ss_100C_1v60")


def test_idle_power_sees_slower_grade_over_limit():
    # Bad input: a figures table, written into the output folder, with every pair under the limit at 10.0 ns and ss at
    # 13.333 ns at 16.5%.
    figures = write_power_figures("figures_slow_over.tsv", [("10.000", "ss_100C_1v60", "0.8000", "6.0000"),
                                                            ("10.000", "tt_025C_1v80", "0.9800", "7.4000"),
                                                            ("13.333", "ss_100C_1v60", "0.7425", "4.5000"),
                                                            ("13.333", "tt_025C_1v80", "0.8000", "5.6000")])
    run_failing([sys.executable, "scripts/idle_power.py", "--figures", figures, "--out", POWER_OUT],
                "at 13.333 ns ss_100C_1v60 is 16.50% of the workload's, over 15%")


def test_idle_power_refuses_corner_without_liberty():
    # Bad input: the corner name in tests/cases/idle_power_corners.txt, which the kit has no cell Liberty for, beside
    # the statement of work's corner.
    corners = open(os.path.join(ROOT, "tests", "cases", "idle_power_corners.txt")).read().split()
    run_failing([sys.executable, "scripts/idle_power.py", "--layout", POWER_LAYOUT, "--corners", " ".join(corners),
                 "--workload-activity", "tests/cases/idle_power_foreign.saif",
                 "--idle-activity", "tests/cases/idle_power_foreign.saif", "--out", POWER_OUT],
                "has no cell Liberty")


def test_floorplan_check_sees_bad_layout():
    # Bad input: tests/cases/floorplan_bad.def, a die of the wrong shape with pins on a long edge and no chains.
    command = [sys.executable, "scripts/check_floorplan.py", "--floorplan", "tests/cases/floorplan_bad.def",
               "--placed", "tests/cases/floorplan_bad.def"]
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = (done.stdout + done.stderr).splitlines()
    for line in lines:
        print("  | " + line)
    assert done.returncode != 0, "the check passed on its bad input"
    assert lines and lines[-1].startswith("check_floorplan:") and lines[-1].endswith("failed"), "no failure count"


def test_floorplan_check_sees_bad_spares():
    # Bad input: tests/cases/spares_bad.def, with no spare in the crossing or the east end, a spare nand2 input on a
    # port, a spare inverter driving a register, and a spare register on the ungated clock, with SCE on test_mode,
    # on no chain.
    command = [sys.executable, "scripts/check_floorplan.py", "--floorplan", "tests/cases/spares_bad.def",
               "--placed", "tests/cases/spares_bad.def"]
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = (done.stdout + done.stderr).splitlines()
    for line in lines:
        print("  | " + line)
    assert done.returncode != 0, "the check passed on its bad input"
    failed = [line for line in lines if line.startswith("FAIL  ")]
    for expected in ("FAIL  crossing: 0 spare gates", "FAIL  east_end: 0 spare gates",
                     "not: spare_west_end_1_nand2/B", "not: spare_west_end_1_inv/Y drives u_input.valid_q/D",
                     "regional gate (1 not: spare_west_end_1_reg on clk_core", "SCE on scan_en (1 not: spare_west_end_1_reg",
                     "on a scan chain (1 not: spare_west_end_1_reg"):
        assert any(expected in line for line in failed), f"no failure names '{expected}'"


def test_floorplan_check_sees_bad_pclk_spares():
    # Bad input: tests/cases/spares_pclk_bad.def, whose register file clusters put three spare registers on the
    # free-running pclk, one of them 500 um from the register file, one behind u_regs.u_gate_flags and one on the
    # clk_fab gate.
    command = [sys.executable, "scripts/check_floorplan.py", "--floorplan", "tests/cases/spares_pclk_bad.def",
               "--placed", "tests/cases/spares_pclk_bad.def"]
    print("running " + " ".join(command), flush=True)
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    lines = (done.stdout + done.stderr).splitlines()
    for line in lines:
        print("  | " + line)
    assert done.returncode != 0, "the check passed on its bad input"
    failed = [line for line in lines if line.startswith("FAIL  ")]
    for expected in ("FAIL  every register file spare register on pclk, free-running or behind a u_regs gate "
                     "(1 not: spare_regs_4_reg on u_gate_fab.u_cell)",
                     "FAIL  2 spare registers on the free-running pclk within 50 um",
                     "FAIL  1 spare registers on gated pclk clocks within 50 um"):
        assert any(line.startswith(expected) for line in failed), f"no failure names '{expected}'"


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
