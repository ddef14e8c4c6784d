#!/usr/bin/env python3
# Wimborne-DPH reference model

import argparse
import sys
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

TWIDDLE_COS = [16384, 15137, 11585, 6270, 0, -6270, -11585, -15137, -16384, -15137]
TWIDDLE_SIN = [0, 6270, 11585, 15137, 16384, 15137, 11585, 6270, 0, -6270]

STAGE_BITS = [18, 19, 20, 21]

T_WB = 6
T_COL = 7

# The specification states that presum 16 with back-to-back triggers is no overrun, which holds only while the
# drain's first read reaches its bank within 15 edges of the last column write, so 15 is the slowest start allowed.
DRAIN_START_MIN = 0
DRAIN_START_MAX = 15

PATTERN_RANDOM = 0
PATTERN_EXTREME = 1
PATTERN_IMPULSE = 2
PATTERN_MINIMUM = 3
PATTERN_ZERO_DOPPLER = 4

# Slow-time tone of the zero-Doppler pattern, 256 cos and sin of 2 pi m / 16
TONE_COS = [256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98, 0, 98, 181, 237]
TONE_SIN = [0, 98, 181, 237, 256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} value {value} exceeds {bits} bits")


# Stimulus hash shared with the testbench
def hash32(seed, index):
    x = (seed * 0x9E3779B1 + index * 0x85EBCA6B + 0x6A09E667) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


def tone_index(range_bin):
    return 1 + range_bin % 15


def sample_value(seed, pattern, shot, range_bin, column):
    x = hash32(seed, shot * 256 + range_bin)
    if pattern == PATTERN_RANDOM:
        return signed(x, 12), signed(x >> 12, 12)
    if pattern == PATTERN_EXTREME:
        return (-2048 if x & 1 else 2047), (-2048 if x & 2 else 2047)
    if pattern == PATTERN_IMPULSE:
        if column != 0:
            return 0, 0
        return signed(x, 12), signed(x >> 12, 12)
    if pattern == PATTERN_MINIMUM:
        return -2048, -2048
    if pattern == PATTERN_ZERO_DOPPLER:
        # A strong constant return with a weaker tone at Doppler index tone_index(range_bin) and a little noise
        m = tone_index(range_bin) * column % 16
        return 1024 + TONE_COS[m] + signed(x, 5), 1024 + TONE_SIN[m] + signed(x >> 5, 5)
    raise ValueError(f"unknown pattern {pattern}")


# Window
def window(word, coefficient):
    i = signed(word, 16)
    q = signed(word >> 16, 16)
    return (i * coefficient) >> 16, (q * coefficient) >> 16


# FFT
def rotate(value, m, bits):
    a, b = value
    re = (a * TWIDDLE_COS[m] + b * TWIDDLE_SIN[m] + 8192) >> 14
    im = (b * TWIDDLE_COS[m] - a * TWIDDLE_SIN[m] + 8192) >> 14
    check_width(re, bits, "rotation")
    check_width(im, bits, "rotation")
    return re, im


def add(u, v):
    return u[0] + v[0], u[1] + v[1]


def sub(u, v):
    return u[0] - v[0], u[1] - v[1]


def negate(u):
    return -u[0], -u[1]


def stage_check(values, stage):
    for re, im in values:
        check_width(re, STAGE_BITS[stage], f"stage {stage + 1}")
        check_width(im, STAGE_BITS[stage], f"stage {stage + 1}")
    return values


def fft_radix2(x):
    a = [None] * 16
    for n in range(8):
        a[n] = add(x[n], x[n + 8])
        a[n + 8] = rotate(sub(x[n], x[n + 8]), n, STAGE_BITS[0])
    stage_check(a, 0)

    b = [None] * 16
    for h in (0, 8):
        for n in range(4):
            b[h + n] = add(a[h + n], a[h + n + 4])
            b[h + n + 4] = rotate(sub(a[h + n], a[h + n + 4]), 2 * n, STAGE_BITS[1])
    stage_check(b, 1)

    c = [None] * 16
    for q in (0, 4, 8, 12):
        for n in range(2):
            c[q + n] = add(b[q + n], b[q + n + 2])
            c[q + n + 2] = rotate(sub(b[q + n], b[q + n + 2]), 4 * n, STAGE_BITS[2])
    stage_check(c, 2)

    d = [None] * 16
    for p in range(0, 16, 2):
        d[p] = add(c[p], c[p + 1])
        d[p + 1] = sub(c[p], c[p + 1])
    return stage_check(d, 3)


def fft_radix22(x):
    a = [None] * 16
    for n in range(8):
        a[n] = add(x[n], x[n + 8])
        a[n + 8] = sub(x[n], x[n + 8])
    stage_check(a, 0)

    b = [None] * 16
    for k1 in (0, 1):
        for k2 in (0, 1):
            g = 8 * k1 + 4 * k2
            for n3 in range(4):
                other = a[8 * k1 + 4 + n3]
                if k1:
                    other = rotate(other, 4, STAGE_BITS[1])
                if k2:
                    other = negate(other)
                value = add(a[8 * k1 + n3], other)
                b[g + n3] = rotate(value, n3 * (k1 + 2 * k2), STAGE_BITS[1])
    stage_check(b, 1)

    c = [None] * 16
    for g in (0, 4, 8, 12):
        for k3a in (0, 1):
            for m2 in (0, 1):
                other = b[g + m2 + 2]
                c[g + 2 * k3a + m2] = sub(b[g + m2], other) if k3a else add(b[g + m2], other)
    stage_check(c, 2)

    d = [None] * 16
    for g in (0, 4, 8, 12):
        for k3a in (0, 1):
            other = c[g + 2 * k3a + 1]
            if k3a:
                other = rotate(other, 4, STAGE_BITS[3])
            d[g + 2 * k3a] = add(c[g + 2 * k3a], other)
            d[g + 2 * k3a + 1] = sub(c[g + 2 * k3a], other)
    return stage_check(d, 3)


def bit_reverse4(i):
    return int(f"{i:04b}"[::-1], 2)


def fft(x, cmult=2):
    d = fft_radix2(x) if cmult == 2 else fft_radix22(x)
    spectrum = [None] * 16
    for i in range(16):
        spectrum[bit_reverse4(i)] = d[i]
    return spectrum


# Power, peak and float
def to_float(power):
    if power < 256:
        return power
    exponent = power.bit_length() - 8
    if exponent > 31:
        return 0x1FFF
    return (exponent << 8) | (power >> exponent)


def from_float(code):
    return (code & 0xFF) << (code >> 8)


def pick_peak(powers, dc_exclude=False):
    # With DC_EXCLUDE set, P[0] counts as zero everywhere and the search runs over 1 to 15
    first = 0
    if dc_exclude:
        powers = [0] + list(powers[1:])
        first = 1
    peak = max(range(first, 16), key=lambda k: (powers[k], -k))
    below = powers[(peak - 1) % 16]
    above = powers[(peak + 1) % 16]
    noise = (sum(powers) - powers[peak] - below - above) // 13
    return peak, powers[peak], below, above, noise


def bin_beat(words, coefficients, range_bin, cmult=2, dc_exclude=False):
    x = [window(words[n], coefficients[n]) for n in range(16)]
    spectrum = fft(x, cmult)
    powers = [re * re + im * im for re, im in spectrum]
    peak, top, below, above, noise = pick_peak(powers, dc_exclude)
    return ((range_bin & 0xFF) << 56 | peak << 52 | to_float(top) << 39 | to_float(below) << 26
            | to_float(above) << 13 | to_float(noise))


def beat_fields(beat):
    return {
        "bin": beat >> 56 & 0xFF,
        "peak": beat >> 52 & 0xF,
        "top": beat >> 39 & 0x1FFF,
        "below": beat >> 26 & 0x1FFF,
        "above": beat >> 13 & 0x1FFF,
        "noise": beat & 0x1FFF,
    }


# Sequencer and frames
@dataclass
class Shot:
    gap: int = 0
    hold: int = 1
    ignored_at: int = 0
    invalid_bins: tuple = ()
    gap_invalid: bool = False
    window_invalid: bool = False


@dataclass
class Phase:
    length: int = 256
    presum: int = 16
    coefficients: list = field(default_factory=lambda: [0xFFFF] * 16)
    pattern: int = PATTERN_RANDOM
    seed: int = 1
    shots: list = field(default_factory=list)
    tail: int = 64
    dc_exclude: bool = False


@dataclass
class Frame:
    index: int
    beats2: list
    beats1: list
    last_sample: int
    written: int
    overrun_min: int = 0
    overrun_max: int = 0


@dataclass
class PhaseResult:
    frames: list
    trigger_times: list
    invalid_count: int
    ignored_count: int
    end: int
    levels: list = None

    @property
    def overrun_min(self):
        return sum(f.overrun_min for f in self.frames)

    @property
    def overrun_max(self):
        return sum(f.overrun_max for f in self.frames)


def timeline(phase):
    times = []
    start = 0
    for index, shot in enumerate(phase.shots):
        start = shot.gap if index == 0 else start + phase.length + shot.gap
        times.append(start)
    end = (times[-1] + phase.length if times else 0) + phase.tail
    return times, end


def input_levels(phase):
    times, end = timeline(phase)
    trigger = [0] * end
    valid = [1] * end
    window_of = [None] * end
    for index, (shot, start) in enumerate(zip(phase.shots, times)):
        for t in range(start, start + shot.hold):
            trigger[t] = 1
        if shot.ignored_at:
            trigger[start + shot.hold + shot.ignored_at] = 1
        for b in range(phase.length):
            window_of[start + b] = (index, b)
        for b in shot.invalid_bins:
            valid[start + b] = 0
        if shot.window_invalid:
            for b in range(phase.length):
                valid[start + b] = 0
        if shot.gap_invalid and index > 0:
            for t in range(start - shot.gap, start):
                valid[t] = 0
    return trigger, valid, window_of, end


def run_sequencer(phase, enabled_until=None):
    """Cycle-level sequencer: edges from the trigger level, window rules, presum and columns."""
    trigger, valid, _, end = input_levels(phase)
    if enabled_until is None:
        enabled_until = end
    length, presum = phase.length, phase.presum
    sums = [0] * length
    columns = []
    frames_words = []
    frame_last = []
    accepted = []
    invalid = ignored = 0
    previous = 0
    window_end = -1
    shot = -1
    start = 0
    for t in range(end):
        edge = trigger[t] and not previous
        previous = trigger[t]
        if edge and t < enabled_until:
            if t <= window_end:
                ignored += 1
            else:
                shot += 1
                start = t
                window_end = t + length - 1
                accepted.append(t)
        if t <= window_end:
            b = t - start
            group_shot = shot % presum
            column = (shot // presum) % 16
            if valid[t]:
                i, q = sample_value(phase.seed, phase.pattern, shot, b, column)
            else:
                i, q = 0, 0
                invalid += 1
            if group_shot == 0:
                sums[b] = (i, q)
            else:
                sums[b] = (sums[b][0] + i, sums[b][1] + q)
            check_width(sums[b][0], 16, "presum")
            check_width(sums[b][1], 16, "presum")
            if group_shot == presum - 1 and b == length - 1:
                columns.append([(s[1] & 0xFFFF) << 16 | (s[0] & 0xFFFF) for s in sums])
                if len(columns) == 16:
                    frames_words.append(columns)
                    frame_last.append(t)
                    columns = []
    return frames_words, frame_last, accepted, invalid, ignored, end


def frame_results(words_by_column, coefficients, length, cmult, dc_exclude=False):
    beats = []
    for b in range(length):
        words = [words_by_column[c][b] for c in range(16)]
        beats.append(bin_beat(words, coefficients, b, cmult, dc_exclude))
    return beats


def column_write_times(accepted, presum, length, frame):
    """Edge at which each bin of each column of a frame is written into its bank."""
    times = []
    for column in range(16):
        shot = frame * 16 * presum + column * presum + presum - 1
        if shot >= len(accepted):
            times.append(None)
        else:
            times.append(accepted[shot] + T_COL)
    return times


def overrun_counts(accepted, frame_last, presum, length, drain_start):
    """Overrunning writes per frame with the stream ready and the drain issuing one read per edge."""
    counts = [0] * len(frame_last)
    drain_free = -1
    for f, last in enumerate(frame_last):
        complete = last + T_COL
        first_read = max(complete + drain_start, drain_free)
        drain_free = first_read + 16 * length
        writes = column_write_times(accepted, presum, length, f + 1)
        for column, write_start in enumerate(writes):
            if write_start is None:
                continue
            for b in range(length):
                if write_start + b <= first_read + 16 * b + column:
                    counts[f] += 1
    return counts


def run_phase(phase, cmult_list=(2, 1), enabled_until=None):
    words, frame_last, accepted, invalid, ignored, end = run_sequencer(phase, enabled_until)
    low = overrun_counts(accepted, frame_last, phase.presum, phase.length, DRAIN_START_MIN)
    high = overrun_counts(accepted, frame_last, phase.presum, phase.length, DRAIN_START_MAX)
    frames = []
    for f, matrix in enumerate(words):
        beats2 = frame_results(matrix, phase.coefficients, phase.length, 2, phase.dc_exclude)
        beats1 = frame_results(matrix, phase.coefficients, phase.length, 1, phase.dc_exclude)
        frames.append(Frame(f, beats2, beats1, frame_last[f], frame_last[f] + T_COL, low[f], high[f]))
    return PhaseResult(frames, accepted, invalid, ignored, end)


# Interrupt
FLAG_OVERRUN = 0x01
FLAG_INVALID = 0x02
FLAG_IGNORED = 0x04
FLAG_DROPPED = 0x08
FLAG_ABANDONED = 0x10
FLAG_DONE = 0x20
FLAG_BITS = 0x3F


@dataclass
class PclkCycle:
    """The register file's inputs in the pclk cycle that ends at one edge."""
    events: int = 0
    clear: int = 0
    mask: int = None
    presetn: bool = True


class Interrupt:
    """FLAGS, IRQ_MASK and irq at the level of their registers, one step per pclk edge."""

    def __init__(self, flags=0, mask=0):
        self.flags = flags & FLAG_BITS
        self.mask = mask & FLAG_BITS
        self.irq_q = int(bool(self.flags & self.mask))
        self.release_first = 1
        self.release_second = 1

    @property
    def rst_n(self):
        return self.release_second

    @property
    def irq(self):
        return self.irq_q & self.rst_n

    # presetn clears the flags, the mask and the synchroniser without waiting for an edge
    def assert_reset(self):
        self.flags = 0
        self.mask = 0
        self.release_first = 0
        self.release_second = 0

    def edge(self, cycle):
        if not cycle.presetn:
            self.assert_reset()

        # irq_q has no reset and takes the term at every edge
        irq_q = int(bool(self.flags & self.mask))

        # An event wins over the clear of its own flag
        flags = self.flags
        mask = self.mask
        if self.rst_n:
            flags = (flags & ~cycle.clear | cycle.events) & FLAG_BITS
            if cycle.mask is not None:
                mask = cycle.mask & FLAG_BITS

        if cycle.presetn:
            self.release_first, self.release_second = 1, self.release_first
        self.flags = flags
        self.mask = mask
        self.irq_q = irq_q
        return self.irq


# Command line
def parse_words(text):
    return [int(word, 16) for word in text.replace(",", " ").split()]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact model of the Wimborne-DPH Doppler block.",
        epilog="Test vectors for the testbench are written by model/make_cases.py.")
    sub_commands = parser.add_subparsers(dest="command")

    beat = sub_commands.add_parser("beat", help="result beat of one range bin from its 16 presum words")
    beat.add_argument("words", help="16 hex words {q[15:0], i[15:0]} in column order")
    beat.add_argument("--bin", type=int, default=0, help="range bin number")
    beat.add_argument("--cmult", type=int, choices=(1, 2), default=2, help="DOPPLER_CMULT")
    beat.add_argument("--coeff", help="16 hex window coefficients (default all 0xFFFF)")
    beat.add_argument("--dc-exclude", action="store_true", help="leave Doppler index 0 out of the peak search")

    frame = sub_commands.add_parser("frames", help="frames of a run of back-to-back or spaced shots")
    frame.add_argument("--length", type=int, default=256, help="window length in bins")
    frame.add_argument("--presum", type=int, default=16, choices=(8, 16))
    frame.add_argument("--frames", type=int, default=1)
    frame.add_argument("--gap", type=int, default=0, help="idle edges between windows")
    frame.add_argument("--seed", type=int, default=1)
    frame.add_argument("--pattern", type=int, default=0, choices=(0, 1, 2, 3, 4))
    frame.add_argument("--cmult", type=int, choices=(1, 2), default=2)
    frame.add_argument("--dc-exclude", action="store_true", help="leave Doppler index 0 out of the peak search")

    floating = sub_commands.add_parser("float", help="13-bit float code of a power")
    floating.add_argument("power", type=int)

    args = parser.parse_args(argv)
    if args.command == "beat":
        words = parse_words(args.words)
        coefficients = parse_words(args.coeff) if args.coeff else [0xFFFF] * 16
        if len(words) != 16 or len(coefficients) != 16:
            parser.error("16 words and 16 coefficients are needed")
        value = bin_beat(words, coefficients, args.bin, args.cmult, args.dc_exclude)
        print(f"{value:016x}", beat_fields(value))
    elif args.command == "frames":
        shots = [Shot(gap=args.gap) for _ in range(16 * args.presum * args.frames)]
        phase = Phase(length=args.length, presum=args.presum, seed=args.seed, pattern=args.pattern, shots=shots,
                      dc_exclude=args.dc_exclude)
        result = run_phase(phase)
        for f in result.frames:
            beats = f.beats2 if args.cmult == 2 else f.beats1
            print(f"frame {f.index} last sample at edge {f.last_sample}, overrun writes {f.overrun_min} to "
                  f"{f.overrun_max}")
            for value in beats:
                print(f"  {value:016x}")
        print(f"invalid {result.invalid_count} ignored {result.ignored_count} edges {result.end}")
    elif args.command == "float":
        code = to_float(args.power)
        print(f"{code:04x} e={code >> 8} m={code & 0xFF} value={from_float(code)}")
    else:
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
