# Reference model self-test

import os
import random
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import dph_model as model  # noqa: E402
import make_cases  # noqa: E402

ROUNDING_LIMIT = 6


def random_block(rng, limit=32768):
    return [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(16)]


def fft_error(block, cmult):
    exact = numpy.fft.fft(numpy.array([complex(re, im) for re, im in block]))
    result = model.fft(block, cmult)
    return max(max(abs(r[0] - e.real), abs(r[1] - e.imag)) for r, e in zip(result, exact))


def check_fft(block, cmult):
    error = fft_error(block, cmult)
    if error > ROUNDING_LIMIT:
        raise AssertionError(f"FFT with cmult {cmult} is {error:.2f} from numpy")


def test_fft_matches_numpy():
    rng = random.Random(1)
    for cmult in (2, 1):
        for _ in range(300):
            check_fft(random_block(rng), cmult)
        for corner in (-32768, 32767):
            check_fft([(corner, corner)] * 16, cmult)
            check_fft([(corner, -corner - 1) if n % 2 else (corner, corner) for n in range(16)], cmult)
    print("fft: both structures agree with numpy within rounding")


def test_bad_input_is_seen():
    # Flip one input sample after the model has run, so the numpy reference sees other data.
    rng = random.Random(2)
    block = random_block(rng)
    result = model.fft(block, 2)
    corrupted = list(block)
    corrupted[5] = (corrupted[5][0] ^ 0x4000, corrupted[5][1])
    exact = numpy.fft.fft(numpy.array([complex(re, im) for re, im in corrupted]))
    error = max(max(abs(r[0] - e.real), abs(r[1] - e.imag)) for r, e in zip(result, exact))
    assert error > ROUNDING_LIMIT, "a corrupted input went unnoticed"
    print("fft: a corrupted input is caught")


def test_structures_differ_only_in_rounding():
    rng = random.Random(3)
    for _ in range(200):
        block = random_block(rng)
        radix2 = model.fft(block, 2)
        radix22 = model.fft(block, 1)
        assert max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(radix2, radix22)) <= 2 * ROUNDING_LIMIT
    print("fft: radix-2 and radix-2^2 differ only in rounding")


def test_exact_rotations():
    for value in ((12345, -4321), (-131072, 131071), (0, -1)):
        assert model.rotate(value, 0, 21) == value
        assert model.rotate(value, 4, 21) == (value[1], -value[0])
        assert model.rotate(value, 8, 21) == (-value[0], -value[1])
    print("fft: rotations by W^0, W^4 and W^8 are exact")


def test_float_edges():
    cases = {
        0: 0x0000,
        1: 0x0001,
        255: 0x00FF,
        256: 0x0180,
        257: 0x0180,
        511: 0x01FF,
        512: 0x0280,
        (1 << 38): 0x1F80,
        (1 << 39) - 1: 0x1FFF,
        (1 << 39): 0x1FFF,
        (1 << 41) - 1: 0x1FFF,
    }
    for power, code in cases.items():
        assert model.to_float(power) == code, f"float of {power} is {model.to_float(power):04x}, not {code:04x}"
    for power in (300, 4095, 123456789, (1 << 39) - 12345):
        code = model.to_float(power)
        assert 128 <= code & 0xFF <= 255
        assert model.from_float(code) <= power < model.from_float(code) + (1 << (code >> 8))
    print("float: edge cases and saturation hold")


def test_tie_and_neighbours():
    powers = [5] * 16
    assert model.pick_peak(powers) == (0, 5, 5, 5, 5)
    powers = [0] * 16
    powers[3] = powers[7] = 900
    powers[2] = 11
    powers[4] = 13
    peak, top, below, above, noise = model.pick_peak(powers)
    assert (peak, top, below, above) == (3, 900, 11, 13)
    assert noise == 900 // 13
    powers = [0] * 16
    powers[15] = 1000
    powers[14] = 7
    powers[0] = 9
    assert model.pick_peak(powers)[:4] == (15, 1000, 7, 9)
    print("peak: lowest index wins a tie, neighbours wrap")


def test_noise_floor():
    powers = list(range(100, 1700, 100))
    peak, top, below, above, noise = model.pick_peak(powers)
    assert peak == 15 and below == 1500 and above == 100
    assert noise == (sum(powers) - 1600 - 1500 - 100) // 13
    powers = [26] * 16
    powers[8] = 10 ** 9
    assert model.pick_peak(powers)[4] == 26
    print("peak: noise floor is the floor of the mean of the other 13")


def test_impulse_gives_exact_tie():
    words = [0] * 16
    words[0] = (0x0123 << 16) | 0xFEDC
    for cmult in (2, 1):
        fields = model.beat_fields(model.bin_beat(words, [0xFFFF] * 16, 9, cmult))
        assert fields["bin"] == 9 and fields["peak"] == 0
        assert fields["top"] == fields["below"] == fields["above"] == fields["noise"]
    print("beat: an impulse in column 0 gives a flat spectrum and peak 0")


def test_minimum_input_saturates():
    phase = model.Phase(length=16, presum=16, pattern=model.PATTERN_MINIMUM,
                        shots=[model.Shot() for _ in range(256)])
    result = model.run_phase(phase)
    fields = model.beat_fields(result.frames[0].beats2[0])
    assert fields["peak"] == 0 and fields["top"] == 0x1FFF and fields["noise"] == 0
    print("beat: full-scale input saturates the float and overflows no stage")


def test_sequencer_rules():
    shots = [model.Shot(gap=3, hold=2, ignored_at=4, invalid_bins=(5, 6)) for _ in range(128)]
    shots[1] = model.Shot(gap=0, hold=1, invalid_bins=(0, 15), gap_invalid=True)
    phase = model.Phase(length=16, presum=8, shots=shots)
    result = model.run_phase(phase)
    assert len(result.frames) == 1
    assert result.ignored_count == 127
    assert result.invalid_count == 128 * 2
    assert result.trigger_times[1] - result.trigger_times[0] == 16
    print("sequencer: ignored triggers, invalid samples and frames")


def test_invalid_window():
    # Every sample of every shot invalid: the sums are zero and each beat carries only its bin
    shots = [model.Shot(window_invalid=True) for _ in range(128)]
    phase = model.Phase(length=16, presum=8, shots=shots)
    result = model.run_phase(phase)
    assert result.invalid_count == 128 * 16
    assert len(result.frames) == 1
    assert result.frames[0].beats2 == [b << 56 for b in range(16)]
    assert result.frames[0].beats1 == result.frames[0].beats2
    print("sequencer: a window of invalid samples gives zero beats")


def test_trigger_after_disable():
    # Trigger at bin 24 and smp_valid low at bin 40 of a 64-bin window, with the run enable falling at bin 10
    shot = model.Shot(gap=4, hold=1, ignored_at=23, invalid_bins=(40,))
    phase = model.Phase(length=64, presum=8, shots=[shot], tail=40)
    enabled = model.run_phase(phase)
    assert enabled.ignored_count == 1 and enabled.invalid_count == 1
    disabled = model.run_phase(phase, enabled_until=4 + 10)
    assert disabled.trigger_times == [4]
    assert disabled.ignored_count == 0 and disabled.invalid_count == 1
    print("sequencer: a trigger after the disable is not counted, the open window finishes")


def test_overrun_rules():
    presum16 = model.Phase(length=256, presum=16, shots=[model.Shot() for _ in range(256 + 16)])
    words, last, accepted, _, _, _ = model.run_sequencer(presum16)
    for start in range(model.DRAIN_START_MIN, model.DRAIN_START_MAX + 1):
        assert model.overrun_counts(accepted, last, 16, 256, start) == [0]
    presum8 = model.Phase(length=256, presum=8, shots=[model.Shot() for _ in range(128 + 8)])
    words, last, accepted, _, _, _ = model.run_sequencer(presum8)
    low = model.overrun_counts(accepted, last, 8, 256, model.DRAIN_START_MIN)[0]
    high = model.overrun_counts(accepted, last, 8, 256, model.DRAIN_START_MAX)[0]
    assert 256 - 121 <= low <= high <= 256 - 118
    slow = model.Phase(length=256, presum=8, shots=[model.Shot(gap=300) for _ in range(128 + 8)])
    words, last, accepted, _, _, _ = model.run_sequencer(slow)
    assert model.overrun_counts(accepted, last, 8, 256, model.DRAIN_START_MAX) == [0]
    print("overrun: presum 16 follows the drain, presum 8 overtakes near bin 120")


# List the DC_EXCLUDE rules that a peak picker breaks
def dc_exclude_faults(pick):
    faults = []
    powers = [10 ** 9, 40, 300, 20, 11, 9, 8, 7, 6, 5, 4, 3, 2, 1, 12, 250]
    if pick(powers, False)[:4] != (0, 10 ** 9, 250, 40):
        faults.append("clear: P[0] is not the peak")
    peak, top, below, above, noise = pick(powers, True)
    if (peak, top, below, above) != (2, 300, 40, 20):
        faults.append(f"set: peak {peak} with {top}, {below}, {above} instead of 2 with 300, 40, 20")
    if noise != (sum(powers[1:]) - 300 - 40 - 20) // 13:
        faults.append(f"set: noise {noise} counts P[0]")
    powers = [10 ** 9] + [0] * 15
    powers[1] = 500
    powers[2] = 70
    if pick(powers, True)[:4] != (1, 500, 0, 70):
        faults.append("set: P[0] is not zero as the lower neighbour of k = 1")
    powers = [10 ** 9] + [0] * 15
    powers[15] = 500
    powers[14] = 70
    if pick(powers, True)[:4] != (15, 500, 70, 0):
        faults.append("set: P[0] is not zero as the upper neighbour of k = 15")
    if pick([7] * 16, True) != (1, 7, 0, 7, 7):
        faults.append("set: a flat spectrum does not give k = 1 with P[0] as zero")
    if pick([5] + [0] * 15, True) != (1, 0, 0, 0, 0):
        faults.append("set: P[0] alone does not give k = 1 and zero powers")
    return faults


def test_dc_exclude_rules():
    faults = dc_exclude_faults(model.pick_peak)
    assert not faults, "; ".join(faults)
    rng = random.Random(4)
    for _ in range(500):
        powers = [rng.randrange(1 << 20) for _ in range(16)]
        if rng.random() < 0.3:
            powers[rng.randrange(16)] = powers[rng.randrange(16)]
        assert model.pick_peak(powers, False) == model.pick_peak(powers)
        zeroed = [0] + powers[1:]
        peak = model.pick_peak(powers, True)[0]
        assert peak == min(k for k in range(1, 16) if zeroed[k] == max(zeroed[1:]))
    print("peak: DC_EXCLUDE takes P[0] as zero and searches 1 to 15, the lowest on a tie")


def test_dc_exclude_faults_are_seen():
    # Pickers that keep P[0] in the noise, search from 0, or keep P[0] as a neighbour must each be caught
    def noise_with_p0(powers, dc_exclude):
        peak, top, below, above, noise = model.pick_peak(powers, dc_exclude)
        return peak, top, below, above, (sum(powers) - top - below - above) // 13

    def search_from_zero(powers, dc_exclude):
        return model.pick_peak([0] + list(powers[1:]) if dc_exclude else powers, False)

    def neighbour_p0(powers, dc_exclude):
        peak, top, below, above, noise = model.pick_peak(powers, dc_exclude)
        return peak, top, powers[(peak - 1) % 16], powers[(peak + 1) % 16], noise

    for picker in (noise_with_p0, search_from_zero, neighbour_p0):
        assert dc_exclude_faults(picker), f"{picker.__name__} went unnoticed"
    print("peak: three wrong DC_EXCLUDE pickers are caught")


def test_zero_doppler_pattern():
    shots = [model.Shot() for _ in range(128)]
    for dc_exclude in (False, True):
        phase = model.Phase(length=32, presum=8, pattern=model.PATTERN_ZERO_DOPPLER, seed=5, shots=shots,
                            dc_exclude=dc_exclude)
        result = model.run_phase(phase)
        for cmult, beats in ((2, result.frames[0].beats2), (1, result.frames[0].beats1)):
            for b, value in enumerate(beats):
                fields = model.beat_fields(value)
                tone = model.tone_index(b)
                if not dc_exclude:
                    assert fields["peak"] == 0 and fields["below"] and fields["above"], (cmult, b, fields)
                    continue
                assert fields["peak"] == tone, (cmult, b, fields)
                assert (fields["below"] == 0) == (tone == 1), (cmult, b, fields)
                assert (fields["above"] == 0) == (tone == 15), (cmult, b, fields)
    print("beat: a dominant zero-Doppler return is the peak when clear and is left out when set")


def test_dc_exclude_in_stimulus():
    phase = model.Phase(length=16, presum=8, seed=7, shots=[model.Shot()])
    clear = make_cases.stim_words(0, phase)
    phase.dc_exclude = True
    assert make_cases.stim_words(0, phase)[1] == clear[1] | 1 << 16
    assert clear[1] == 7 << 32 | 64
    print("cases: DC_EXCLUDE is bit 16 of a phase's second word, zero in release 1.0 files")


# Interrupt levels of each timing case, irq just after presetn falls, and FLAGS after the case
IRQ_EXPECTED = {
    "mask_rise": ("0001111", [], 0x02),
    "event_ignored_held": ("0001111", [], 0x06),
    "clear_with_event": ("1111111", [], 0x02),
    "event": ("0001111", [], 0x02),
    "mask_with_event": ("0000000", [], 0x02),
    "clear_read_back": ("1110000", [], 0x00),
    "reset": ("1100000000", [0], 0x00),
}


def irq_faults(interrupt):
    faults = []
    if [case.name for case in make_cases.IRQ_CASES] != list(IRQ_EXPECTED):
        faults.append("the interrupt cases are not the expected ones")
    for number, case in enumerate(make_cases.IRQ_CASES):
        words = make_cases.irq_words(number, case, interrupt)
        levels = "".join(str(word & 1) for word in words[2:])
        at_fall = [word >> 16 & 1 for word in words[2:] if word >> 17 & 1]
        flags = words[1] >> 40 & model.FLAG_BITS
        expected = IRQ_EXPECTED.get(case.name)
        if (levels, at_fall, flags) != expected:
            faults.append(f"{case.name}: irq {levels} at presetn {at_fall} flags {flags:02x}, expected {expected}")
    return faults


def test_irq_cases():
    faults = irq_faults(model.Interrupt)
    assert not faults, "; ".join(faults)
    print("interrupt: irq one pclk edge late, no dip or pulse where a write meets an event, low from presetn")


def test_irq_faults_are_seen():
    # Release 2.0, a register fed from the next flags, no AND with the reset and a clear that beats the event must
    # each be caught
    class Combinational(model.Interrupt):
        @property
        def irq(self):
            return int(bool(self.flags & self.mask))

    class NextFlags(model.Interrupt):
        def edge(self, cycle):
            term = (self.flags & ~cycle.clear | cycle.events) & self.mask
            super().edge(cycle)
            self.irq_q = int(bool(term))
            return self.irq

    class Unqualified(model.Interrupt):
        @property
        def irq(self):
            return self.irq_q

    class ClearWins(model.Interrupt):
        def edge(self, cycle):
            return super().edge(model.PclkCycle(cycle.events & ~cycle.clear, cycle.clear, cycle.mask, cycle.presetn))

    for interrupt in (Combinational, NextFlags, Unqualified, ClearWins):
        assert irq_faults(interrupt), f"{interrupt.__name__} went unnoticed"
    print("interrupt: four wrong interrupt models are caught")


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
