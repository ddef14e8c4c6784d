# Internal bench checks against their bad inputs

import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from simulation import simulate  # noqa: E402
from bench_misses import listed, listed_misses, run_name  # noqa: E402

OUT = os.path.abspath(os.path.join(ROOT, os.environ.get("CHECKS_DIR", os.path.join("build", "checks")), "bench"))
MODELS = os.path.abspath(os.path.join(ROOT, os.environ.get("MODEL_DIR", os.path.join("build", "models")),
                                      "sram_models.v"))
HOOK = os.path.join(ROOT, os.environ.get("SIMULATOR_HOOK", os.path.join("tools", "simulate.sh")))
CELL_MODEL = os.path.join(ROOT, "tb", "cells", "sky130_fd_sc_hd__sdlclkp_4.sv")
DESIGN = json.load(open(os.path.join(ROOT, "design.json")))
PERIOD = f"+period_ns={DESIGN['clocks'][0]['period_ns']}"


def patched_rtl(name, patches):
    """Copy the RTL into a scratch folder and apply the named patches of tests/cases to it."""
    folder = os.path.join(OUT, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for path in DESIGN["files"]:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(folder, path))
    for patch in patches:
        print(f"applying tests/cases/{patch}.patch", flush=True)
        done = subprocess.run(["patch", "-p1", "-i", os.path.join(ROOT, "tests", "cases", patch + ".patch")],
                              cwd=folder, capture_output=True, text=True)
        assert done.returncode == 0, f"{patch}.patch does not apply: {done.stdout}{done.stderr}"
    return folder


def run_bench(name, rtl_folder, plusargs, probes=True, period=PERIOD):
    """Run one bench run on an RTL folder and return the lines of its log."""
    os.makedirs(OUT, exist_ok=True)
    rtl = [os.path.join(rtl_folder, path) for path in DESIGN["files"]]
    bench = [os.path.join(ROOT, path) for path in DESIGN["bench"]["files"]]
    if probes:
        bench.append(os.path.join(ROOT, "tb", "dph_tb_probes.sv"))
    log = os.path.join(OUT, name + ".log")

    # The bench reads its case files from the project's root
    here = os.getcwd()
    os.chdir(ROOT)
    try:
        lines = simulate(HOOK, DESIGN["bench"]["top"], log,
                         [MODELS, CELL_MODEL] + rtl + ["+incdir+" + os.path.join(ROOT, "tb")] + bench
                         + plusargs.split() + [period], 600)
    finally:
        os.chdir(here)
    verdict = [line for line in lines if line.startswith("BENCH ")]
    print(f"  {name}: {verdict[-1] if verdict else 'no verdict'}", flush=True)
    return lines


def failures(lines, check):
    found = [line for line in lines if line.startswith("ERROR") and f": {check}: " in line]
    for line in found[:3]:
        print("  | " + line)
    return found


def passes(lines):
    return "BENCH PASS" in lines and "BENCH FAIL" not in lines


def test_good_rtl_passes_every_check():
    # Every run of design.json on the RTL as it stands, with each internal check at work, at both clk_core periods.
    # A run listed as a miss at a period in signoff/pending must still fail there.
    for period in (DESIGN["clocks"][0]["period_ns"], 13.333):
        misses = listed_misses(os.path.join(ROOT, "signoff", "pending"), period)
        for index, plusargs in enumerate(DESIGN["bench"]["plusargs"]):
            lines = run_bench(f"good_{period}_{index}", ROOT, plusargs, period=f"+period_ns={period}")
            if listed(run_name(plusargs), misses):
                assert not passes(lines), f"run {plusargs} is listed as a miss at {period} ns but passes"
                continue
            assert passes(lines), f"run {plusargs} fails on the RTL at {period} ns"
            shots = [line for line in lines if "T_WB: " in line and "shots written" in line]
            assert shots and not shots[0].split("T_WB: ")[1].startswith("0 "), f"run {plusargs} checked no shot"


def test_late_presum_write_fails_t_wb():
    # Bad input: tests/cases/presum_write_late.patch, one more register stage before the presum macro's write port.
    # The results at the ports stay right, so only the T_WB check can fail.
    lines = run_bench("presum_write_unchanged", patched_rtl("presum_write_unchanged", []), "+test=short +seed=1")
    assert passes(lines) and not failures(lines, "T_WB"), "the T_WB check fails on the unchanged RTL"
    folder = patched_rtl("presum_write_late", ["presum_write_late"])
    lines = run_bench("presum_write_late", folder, "+test=short +seed=1")
    assert not passes(lines), "the bench passed a write one edge late"
    assert failures(lines, "T_WB"), "no T_WB failure"
    assert passes(run_bench("presum_write_late_ports", folder, "+test=short +seed=1", probes=False)), \
        "the ports show the late write, so this bad input no longer isolates the T_WB check"


def test_lost_bin0_write_fails_shot_count():
    # Bad input: tests/cases/presum_address_shift.patch, every write one address up, so bin 0 is never written
    folder = patched_rtl("presum_address_shift", ["presum_address_shift"])
    lines = run_bench("presum_address_shift", folder, "+test=short +seed=1")
    assert any("T_WB: no shot was checked" in line for line in lines), "a run with no shot checked passed"


def test_late_presum_gate_fails_busy_check():
    # Bad input: tests/cases/presum_request_late.patch, the presum request without the accepted trigger, so the gate
    # opens one edge after busy has risen
    folder = patched_rtl("presum_request_late", ["presum_request_late"])
    lines = run_bench("presum_request_late", folder, "+test=short +seed=1")
    assert failures(lines, "presum gate"), "no presum gate failure"


def test_late_fft_gate_fails_region_check():
    # Bad input: tests/cases/fft_request_late.patch, the fft_a request without the window's lead
    folder = patched_rtl("fft_request_late", ["fft_request_late"])
    lines = run_bench("fft_request_late", folder, "+test=short +seed=1")
    assert any("region fft_a has work" in line for line in failures(lines, "gate")), "no fft_a gate failure"


def test_clocks_left_running_fail_idle_check():
    # Bad inputs: the two surviving mutants that keep a clock running with no work. Each passes at the ports.
    cases = [("trunk_store_inverted", "clk_trunk"), ("events_pending_inverted", "clk_presum")]
    for patch, clock in cases:
        folder = patched_rtl(patch, [patch])
        lines = run_bench(patch, folder, "+test=workload")
        assert any(clock in line for line in failures(lines, "idle")), f"no idle failure for {clock}"


def test_lost_resets_fail_reset_check():
    # Bad inputs: the four surviving mutants that lose a reset, together, from the four-state start
    registers = {"peak_lead_unreset": "u_peak.result_lead", "window_part_unreset": "u_window.part_valid",
                 "fifo_active_unreset": "u_result_fifo.fab_active_q",
                 "coeff_gate_unreset": "u_regs.gen_coeff[2].u_gate_coeff.enable_q"}
    folder = patched_rtl("lost_resets", list(registers))
    lines = run_bench("lost_resets", folder, "+test=reset_min +seed=1")
    found = failures(lines, "reset")
    for register in registers.values():
        assert any(f"reset: {register} " in line for line in found), f"no reset failure for {register}"


def test_unsettled_run_enable_fails_copy_check():
    # Bad input: tests/cases/run_enable_unsettled.patch, the run enable raised at the last load edge without the four
    # edges of settling, as release 3.0 did, so that a presetn in the load starts a run on the reset values
    folder = patched_rtl("run_enable_unsettled", ["run_enable_unsettled"])
    lines = run_bench("run_enable_unsettled", folder, "+test=reset_apb_load +seed=1")
    assert any("window length 256 for 16" in line for line in failures(lines, "config copies")), \
        "no config copies failure"


def sweep_line(lines, reset):
    found = [line for line in lines if "reset sweep: result FIFO fills" in line and f" {reset} assertions" in line]
    for line in found[:1]:
        print("  | " + line)
    return found[0] if found else ""


def test_late_drain_fails_reset_sweep():
    # Bad input: tests/cases/drain_start_late.patch, each frame's first bin started 32 edges late, so every FIFO write
    # comes two sweep steps later and the sweep's top required fill, 15, is lost. The ports stay right.
    unchanged = patched_rtl("drain_start_unchanged", [])
    folder = patched_rtl("drain_start_late", ["drain_start_late"])
    for run, reset in [("reset_core", "rst_core_n"), ("reset_fab", "rst_fab_n")]:
        plusargs = f"+test={run} +seed=1"
        lines = run_bench(f"{run}_unchanged", unchanged, plusargs)
        assert passes(lines) and not failures(lines, "reset sweep"), \
            f"the reset sweep check fails on the unchanged RTL in {run}"
        assert re.search(r" fills 0-1[56] at .*, 0-15 required$", sweep_line(lines, reset)), \
            f"no line of fills 0-15 reached at {reset} in {run}"
        lines = run_bench(f"{run}_drain_start_late", folder, plusargs)
        assert not passes(lines), f"the bench passed a drain 32 edges late in {run}"
        found = failures(lines, "reset sweep")
        assert any(f"no {reset} assertion at result FIFO fills 15," in line for line in found), \
            f"no reset sweep failure for fill 15 at {reset}"
        assert passes(run_bench(f"{run}_drain_start_late_ports", folder, plusargs, probes=False)), \
            f"the ports show the late drain in {run}, so this bad input no longer isolates the reset sweep check"


def test_reset_list_is_current():
    # The committed list equals the one written from the RTL as it stands
    with tempfile.TemporaryDirectory() as folder:
        fresh = os.path.join(folder, "dph_tb_resets.svh")
        done = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "make_reset_checks.py"), "--out", fresh],
                              cwd=ROOT, capture_output=True, text=True)
        print("  | " + done.stdout.strip())
        assert done.returncode == 0, "the list could not be written"
        assert filecmp.cmp(fresh, os.path.join(ROOT, "tb", "dph_tb_resets.svh"), shallow=False), \
            "tb/dph_tb_resets.svh differs from the RTL; run python3 tests/make_reset_checks.py"


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
            print(f"pass {test.__name__}", flush=True)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}: {error}", flush=True)
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
