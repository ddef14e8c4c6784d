# Register file gate bench against its bad inputs

import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from simulation import simulate  # noqa: E402

OUT = os.path.abspath(os.path.join(ROOT, os.environ.get("CHECKS_DIR", os.path.join("build", "checks")), "regs"))
HOOK = os.path.join(ROOT, os.environ.get("SIMULATOR_HOOK", os.path.join("tools", "simulate.sh")))
TOP = "dph_regs_gates_tb"
SOURCES = ["rtl/dph_regs.sv", "rtl/dph_clock_gate.sv", "rtl/dph_clock_gate_direct.sv", "rtl/dph_sync_bit.sv",
           "rtl/dph_reset_sync.sv"]
BENCH = ["tb/cells/sky130_fd_sc_hd__sdlclkp_4.sv", "tb/dph_regs_gates_tb.sv"]
SEED = 1
TIMEOUT = 120


def sources(name, patch=None):
    """Copy the register file's sources into a scratch folder and apply one patch of tests/cases to them."""
    folder = os.path.join(OUT, name)
    shutil.rmtree(folder, ignore_errors=True)
    for path in SOURCES:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copy(os.path.join(ROOT, path), os.path.join(folder, path))
    if patch:
        print(f"applying tests/cases/{patch}.patch", flush=True)
        done = subprocess.run(["patch", "-p1", "-i", os.path.join(ROOT, "tests", "cases", patch + ".patch")],
                              cwd=folder, capture_output=True, text=True)
        assert done.returncode == 0, f"{patch}.patch does not apply: {done.stdout}{done.stderr}"
    return folder


def run_bench(name, folder):
    """Run the bench on a source folder and return the lines of its log and whether the simulator exited cleanly."""
    log = os.path.join(OUT, name + ".log")
    if os.path.exists(log):
        os.remove(log)
    arguments = [os.path.join(folder, path) for path in SOURCES] + [os.path.join(ROOT, path) for path in BENCH]
    try:
        lines = simulate(HOOK, TOP, log, arguments + [f"+seed={SEED}"], TIMEOUT)
        clean = True
    except RuntimeError as error:
        # The register file's own gate assertions fire on some bad inputs and make the simulator exit with an
        # error, so a log that holds the bench's verdict is still read.
        if "exited with status" not in str(error):
            raise
        lines = open(log, errors="replace").read().splitlines()
        clean = False
    verdicts = [line for line in lines if line.startswith("REGS ")]
    print(f"  {name}: {verdicts[-1] if verdicts else 'no verdict'}", flush=True)
    return lines, clean


def test_clean_sources_pass():
    lines, clean = run_bench("clean", sources("clean"))
    for line in lines:
        if "mismatch" in line or "error" in line.lower():
            print("  | " + line)
    assert clean, "the simulator reported an error on the clean sources"
    assert lines and lines[-1] == "REGS PASS", "the bench did not end with REGS PASS"
    assert not any("mismatch" in line for line in lines), "a mismatch was reported"


def fails_on(patch, signals):
    lines, _ = run_bench(patch, sources(patch, patch))
    for line in [line for line in lines if "mismatch" in line][:4]:
        print("  | " + line)
    assert any(line.startswith("REGS FAIL ") for line in lines), "the bench gave no REGS FAIL"
    assert any(f"mismatch: {signal} " in line for line in lines for signal in signals), \
        f"no mismatch in {' or '.join(signals)}"


def fails_in_mask_check(patch):
    lines, _ = run_bench(patch, sources(patch, patch))
    for line in [line for line in lines if "mismatch" in line or "IRQ_MASK check" in line][:4]:
        print("  | " + line)
    assert any(line.endswith("ns: IRQ_MASK bits") for line in lines), "the run did not reach the IRQ_MASK check"
    assert not any("mismatch" in line for line in lines), "the comparison failed before the IRQ_MASK check"
    assert any(line.startswith("REGS FAIL IRQ_MASK check ") for line in lines), "the IRQ_MASK check did not fail"


def test_read_enable_without_data_term_fails():
    # Bad input: tests/cases/regs_read_enable_select_only.patch, the read data clocked only while PSEL is high, so a
    # read left after its setup cycle keeps its data on PRDATA
    fails_on("regs_read_enable_select_only", ["apb_prdata"])


def test_flags_request_without_write_fails():
    # Bad input: tests/cases/regs_flags_request_unwritten.patch, FLAGS clocked only for events, so a clear is lost
    fails_on("regs_flags_request_unwritten", ["FLAGS"])


def test_counter_request_without_take_fails():
    # Bad input: tests/cases/regs_counter_request_untaken.patch, the counters clocked without the event take, so
    # only writes and abandoned frames reach them
    fails_on("regs_counter_request_untaken", ["OVERRUN_COUNT", "INVALID_COUNT", "IGNORED_COUNT", "DROPPED_COUNT",
                                              "ABANDONED_COUNT", "FRAME_COUNT"])


def test_irq_without_register_fails():
    # Bad input: tests/cases/regs_irq_unregistered.patch, irq formed from FLAGS and IRQ_MASK without its register, so
    # it rises at the edge that sets a flag
    fails_on("regs_irq_unregistered", ["irq"])


def test_irq_register_on_flags_gate_fails():
    # Bad input: tests/cases/regs_irq_flags_clock.patch, the irq register clocked by the FLAGS gate, so it takes the
    # flags of the edge before and misses IRQ_MASK writes
    fails_on("regs_irq_flags_clock", ["irq"])


def test_irq_on_any_mask_bit_fails():
    # Bad input: tests/cases/regs_irq_mask_any.patch, irq raised by any flag while any IRQ_MASK bit is set. The
    # phases run with a full mask pass it, and the IRQ_MASK check must fail first.
    fails_in_mask_check("regs_irq_mask_any")


def test_irq_mask_bits_swapped_fails():
    # Bad input: tests/cases/regs_irq_mask_swapped.patch, IRQ_MASK bits 2 and 3 swapped in the irq term
    fails_in_mask_check("regs_irq_mask_swapped")


TESTS = [test_clean_sources_pass, test_read_enable_without_data_term_fails, test_flags_request_without_write_fails,
         test_counter_request_without_take_fails, test_irq_without_register_fails,
         test_irq_register_on_flags_gate_fails, test_irq_on_any_mask_bit_fails, test_irq_mask_bits_swapped_fails]

if __name__ == "__main__":
    os.makedirs(OUT, exist_ok=True)
    started = time.time()
    failed = 0
    for test in TESTS:
        print(f"running {test.__name__}", flush=True)
        try:
            test()
            print(f"pass {test.__name__}", flush=True)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}: {error}", flush=True)
    print(f"{len(TESTS) - failed} passed, {failed} failed in {time.time() - started:.0f} s")
    sys.exit(1 if failed else 0)
