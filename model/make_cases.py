#!/usr/bin/env python3
# Testbench case generator

import argparse
import os
import random
import sys
from dataclasses import dataclass, replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dph_model as model  # noqa: E402

COMMAND = "python3 model/make_cases.py"
STIM_MARK = 0x5354
BEAT_MARK = 0x4254
IRQ_MARK = 0x4951
IRQ_NAME = "irq_timing"


def random_coefficients(rng):
    values = [rng.randrange(0x10000) for _ in range(16)]
    values[rng.randrange(16)] = 0xFFFF
    values[rng.randrange(16)] = 0
    return values


def plain_shots(count, gap=0, first_gap=4, frame_gap=None, shots_per_frame=None):
    shots = [model.Shot(gap=gap) for _ in range(count)]
    shots[0].gap = first_gap
    if frame_gap is not None:
        for index in range(shots_per_frame, count, shots_per_frame):
            shots[index].gap = frame_gap
    return shots


def busy_shots(rng, count, length, shots_per_frame, frame_gap):
    """Shots with random gaps, trigger lengths, ignored triggers and invalid samples."""
    shots = []
    for index in range(count):
        gap = rng.choice((0, 0, 1, 2, 5))
        if index == 0:
            gap = 4
        elif index % shots_per_frame == 0:
            gap = frame_gap
        hold = rng.choice((1, 1, 2, 3))
        ignored_at = 0
        if rng.random() < 0.15:
            ignored_at = rng.randrange(1, length - hold - 1)
        invalid = ()
        draw = rng.random()
        if draw < 0.1:
            first = rng.randrange(length - 1)
            invalid = (first, first + 1)
        elif draw < 0.2:
            invalid = (rng.randrange(length),)
        shots.append(model.Shot(gap=gap, hold=hold, ignored_at=ignored_at, invalid_bins=invalid,
                                gap_invalid=gap > 0 and rng.random() < 0.3))
    for index, shot in enumerate(shots[:-1]):
        following = shots[index + 1]
        if shot.ignored_at and shot.hold + shot.ignored_at > length + following.gap - 2:
            shot.ignored_at = 0
    return shots


# Cases of each run
def case_workload(rng):
    shots = plain_shots(2 * 256 + 16)
    return [model.Phase(length=256, presum=16, seed=11, shots=shots)]


def case_short(rng):
    coefficients = random_coefficients(rng)
    phases = [
        model.Phase(length=16, presum=8, coefficients=coefficients, seed=21,
                    shots=busy_shots(rng, 4 * 128, 16, 128, 240)),
        model.Phase(length=16, presum=8, coefficients=coefficients, seed=22, pattern=model.PATTERN_EXTREME,
                    shots=plain_shots(2 * 128, first_gap=300, frame_gap=240, shots_per_frame=128)),
        model.Phase(length=16, presum=8, coefficients=coefficients, seed=23, pattern=model.PATTERN_IMPULSE,
                    shots=plain_shots(128, first_gap=300)),
        model.Phase(length=16, presum=8, coefficients=coefficients, seed=24, pattern=model.PATTERN_MINIMUM,
                    shots=plain_shots(128, first_gap=300)),
        model.Phase(length=37, presum=16, coefficients=random_coefficients(rng), seed=25,
                    shots=busy_shots(rng, 256, 37, 256, 0)),
    ]
    return phases


def case_stall(rng):
    shots = plain_shots(2 * 128, frame_gap=9000, shots_per_frame=128)
    return [model.Phase(length=64, presum=8, coefficients=random_coefficients(rng), seed=31, shots=shots)]


def case_overrun(rng):
    slow = model.Phase(length=16, presum=8, seed=41, shots=plain_shots(2 * 128 + 8, gap=20))
    sweep_shots = plain_shots(16 * 128 + 8)
    for frame in range(1, 17):
        sweep_shots[frame * 128].gap = (frame - 1) % 15
    sweep = model.Phase(length=16, presum=8, seed=42, shots=sweep_shots)
    back_to_back = model.Phase(length=256, presum=8, seed=43, shots=plain_shots(2 * 128 + 8))
    return [slow, sweep, back_to_back]


def case_drop(rng):
    shots = plain_shots(5 * 128, frame_gap=300, shots_per_frame=128)
    return [model.Phase(length=32, presum=8, coefficients=random_coefficients(rng), seed=51, shots=shots)]


def case_config(rng):
    phases = []
    coefficients = random_coefficients(rng)
    for trial in range(5):
        shots = busy_shots(rng, 128, 16, 128, 0)
        shots[126].ignored_at = 0
        shots[127] = model.Shot()
        phases.append(model.Phase(length=16, presum=8, coefficients=coefficients, seed=61 + trial, shots=shots))
    changed = random_coefficients(rng)
    phases.append(model.Phase(length=20, presum=16, coefficients=changed, seed=66,
                              shots=plain_shots(256 + 10)))
    phases.append(model.Phase(length=20, presum=16, coefficients=changed, seed=67, shots=plain_shots(256)))
    return phases


def case_flags(rng):
    shots = plain_shots(128, gap=200)
    for index, shot in enumerate(shots):
        shot.invalid_bins = (5,)
        if index % 8 == 7:
            shot.invalid_bins = (3, 4)
            shot.ignored_at = 6
    silent = [model.Shot(window_invalid=True) for _ in range(256)]
    silent[0].gap = 4
    return [model.Phase(length=16, presum=8, coefficients=random_coefficients(rng), seed=71, shots=shots),
            model.Phase(length=256, presum=16, seed=72, shots=silent)]


# Release 3.0's sweep had 18 steps, and its queued phase took the seed after them. Later steps take the seeds after
# the queued phase's, so that every phase of release 3.0 keeps its samples.
RELEASE_3_0_STEPS = 18


def reset_sweep_phases(rng, seed, count):
    coefficients = random_coefficients(rng)
    phases = [model.Phase(length=20, presum=8, coefficients=coefficients, seed=seed + k + int(k >= RELEASE_3_0_STEPS),
                          shots=plain_shots(128)) for k in range(count)]
    phases.append(model.Phase(length=20, presum=8, coefficients=coefficients, seed=seed + RELEASE_3_0_STEPS,
                              shots=plain_shots(2 * 128)))
    return phases


# Steps 18 and 19 find fills 15 and 16 with the stream stalled, so that fill 15 is still reached with every FIFO
# write up to 27 edges later
def case_reset_core(rng):
    return reset_sweep_phases(rng, 100, 20)


def case_reset_fab(rng):
    return reset_sweep_phases(rng, 200, 20)


def case_reset_apb(rng):
    # Frame 1 starts 138 edges after frame 0 is complete, so that presetn 160 edges after it falls in shot 129. A
    # gap of 128 or more keeps frame 1's column 0 behind frame 0's drain.
    first = model.Phase(length=16, presum=8, coefficients=random_coefficients(rng), seed=81,
                        shots=plain_shots(128 + 60, frame_gap=144, shots_per_frame=128))
    second = model.Phase(length=24, presum=8, coefficients=random_coefficients(rng), seed=82,
                         shots=plain_shots(128))
    silent = model.Phase(length=256, presum=16, seed=83,
                         shots=[model.Shot(gap=4, ignored_at=249), model.Shot(window_invalid=True)])
    return [first, second, silent]


def case_reset_min(rng):
    phases = [model.Phase(length=16, presum=8, seed=91 + k, shots=plain_shots(128)) for k in range(20)]
    phases.append(model.Phase(length=16, presum=8, seed=90, shots=[model.Shot(gap=8, invalid_bins=(3,))
                                                                   for _ in range(100)]))
    return phases


# A frame and then three frames back to back at 16 bins, both while rst_fab_n is held
def case_reset_fab_held(rng):
    coefficients = random_coefficients(rng)
    return [model.Phase(length=16, presum=8, coefficients=coefficients, seed=401, shots=plain_shots(128)),
            model.Phase(length=16, presum=8, coefficients=coefficients, seed=402, shots=plain_shots(3 * 128))]


# One frame at the length and presum count of the presetn sweep, with DC exclusion, once the sweep has ended
def case_reset_apb_load(rng):
    return [model.Phase(length=16, presum=8, coefficients=random_coefficients(rng), seed=411, shots=plain_shots(128),
                        dc_exclude=True)]


# Zero-Doppler exclusion, clear and set, around presetn and rst_core_n
def case_dc_exclude(rng):
    tone = model.PATTERN_ZERO_DOPPLER
    return [
        model.Phase(length=16, presum=8, seed=301, pattern=tone, shots=plain_shots(128)),
        model.Phase(length=16, presum=8, seed=302, pattern=tone, shots=plain_shots(128), dc_exclude=True),
        model.Phase(length=16, presum=8, seed=303, pattern=model.PATTERN_IMPULSE, shots=plain_shots(128),
                    dc_exclude=True),
        model.Phase(length=16, presum=8, seed=304, pattern=model.PATTERN_MINIMUM, shots=plain_shots(128),
                    dc_exclude=True),
        model.Phase(length=24, presum=16, coefficients=random_coefficients(rng), seed=305,
                    shots=busy_shots(rng, 256, 24, 256, 0), dc_exclude=True),
        model.Phase(length=32, presum=8, seed=306, pattern=tone, shots=plain_shots(128), dc_exclude=True),
        model.Phase(length=16, presum=8, seed=307, pattern=tone, shots=plain_shots(128)),
        model.Phase(length=16, presum=8, seed=308, pattern=tone, shots=plain_shots(128), dc_exclude=True),
        model.Phase(length=16, presum=8, seed=309, pattern=tone, shots=plain_shots(128), dc_exclude=True),
    ]


# Draw DC_EXCLUDE once for each set of coefficients, since a run writes the configuration once for all the phases
# that share them. The bit is set three times in four, because the release runs already cover it clear. A run with
# one set of coefficients always sets it, since a clear draw would only repeat the run without DC exclusion.
def with_dc_exclude(case):
    def drawn(rng):
        phases = case(rng)
        bits = {}
        for phase in phases:
            key = id(phase.coefficients)
            if key not in bits:
                bits[key] = rng.random() < 0.75
        if len(bits) == 1:
            bits = dict.fromkeys(bits, True)
        for phase in phases:
            phase.dc_exclude = bits[id(phase.coefficients)]
        return phases
    return drawn


CASES = {
    "workload": case_workload,
    "short": case_short,
    "stall": case_stall,
    "overrun": case_overrun,
    "drop": case_drop,
    "config": case_config,
    "flags": case_flags,
    "reset_core": case_reset_core,
    "reset_fab": case_reset_fab,
    "reset_apb": case_reset_apb,
    "reset_min": case_reset_min,
    "dc_exclude": case_dc_exclude,
    "reset_fab_held": case_reset_fab_held,
    "reset_apb_load": case_reset_apb_load,
}

# Runs of random configuration again, with DC_EXCLUDE drawn into the configuration
for name in ("short", "stall", "drop", "config", "flags", "reset_core", "reset_fab", "reset_apb"):
    CASES[f"{name}_dc"] = with_dc_exclude(CASES[name])


# Interrupt timing cases. Each is a window of pclk edges around its edge 0, the edge that ends the case's write or
# at which its event reaches FLAGS, and gives the levels of irq that the bench expects after every edge.
@dataclass
class IrqCase:
    name: str
    flags: int
    mask: int
    cycles: dict
    first: int = -2
    last: int = 4
    reads: tuple = ()
    reset: tuple = ()


INVALID = model.FLAG_INVALID
IGNORED = model.FLAG_IGNORED
DONE = model.FLAG_DONE

# The clear with an event writes INVALID as well. An event wins only at the edge of the write itself, so the flag
# read after the case shows that the event came no earlier than the write.
IRQ_CASES = [
    IrqCase("mask_rise", INVALID, 0, {0: model.PclkCycle(mask=INVALID)}),
    IrqCase("event_ignored_held", IGNORED, INVALID, {0: model.PclkCycle(events=INVALID)}),
    IrqCase("clear_with_event", IGNORED, INVALID | IGNORED,
            {0: model.PclkCycle(events=INVALID, clear=INVALID | IGNORED)}),
    IrqCase("event", 0, INVALID, {0: model.PclkCycle(events=INVALID)}),
    IrqCase("mask_with_event", 0, INVALID, {0: model.PclkCycle(events=INVALID, mask=0)}),
    IrqCase("clear_read_back", INVALID, INVALID, {0: model.PclkCycle(clear=INVALID)}, reads=(3,)),
    IrqCase("reset", INVALID | DONE, INVALID | DONE, {}, last=7, reset=(0, 1, 2, 3)),
]


def irq_words(number, case, interrupt=model.Interrupt):
    edges = list(range(case.first, case.last + 1))
    state = interrupt(case.flags, case.mask)
    words = []
    for offset in edges:
        cycle = replace(case.cycles.get(offset, model.PclkCycle()), presetn=offset not in case.reset)
        word = (offset & 0xFF) << 56 | cycle.events << 48 | int(cycle.presetn) << 24

        # presetn falls in the cycle before the first edge that it holds
        if offset in case.reset and offset - 1 not in case.reset:
            state.assert_reset()
            word |= 1 << 17 | state.irq << 16
        word |= state.edge(cycle)
        if cycle.clear:
            word |= 1 << 47 | cycle.clear << 40
        if cycle.mask is not None:
            word |= 1 << 39 | cycle.mask << 32
        if offset in case.reads:
            word |= 1 << 31
        words.append(word)
    header = [IRQ_MARK << 48 | number << 40 | len(edges) << 32,
              case.flags << 56 | case.mask << 48 | state.flags << 40 | state.mask << 32]
    return header + words


def generate_irq(out_dir):
    words = []
    for number, case in enumerate(IRQ_CASES):
        case_words = irq_words(number, case)
        levels = "".join(str(word & 1) for word in case_words[2:])
        print(f"{IRQ_NAME}: case {number} {case.name} edges {case.first}..{case.last} irq {levels} "
              f"flags {case_words[1] >> 40 & 0x3F:02x} mask {case_words[1] >> 32 & 0x3F:02x} after")
        words.extend(case_words)
    names = ", ".join(f"{number} {case.name}" for number, case in enumerate(IRQ_CASES))
    write_hex(os.path.join(out_dir, f"{IRQ_NAME}.hex"), words, f"expected irq of the interrupt timing cases: {names}")


# File writing
def stim_words(number, phase):
    words = [
        STIM_MARK << 48 | number << 40 | phase.length << 28 | phase.presum << 20 | phase.pattern << 16
        | len(phase.shots),
        phase.seed << 32 | int(phase.dc_exclude) << 16 | phase.tail,
    ]
    for group in range(4):
        word = 0
        for j in range(4):
            word |= phase.coefficients[4 * group + j] << (16 * j)
        words.append(word)
    for shot in phase.shots:
        invalid = list(shot.invalid_bins) + [None, None]
        first = 0 if invalid[0] is None else invalid[0] + 1
        second = 0 if invalid[1] is None else invalid[1] + 1
        words.append(shot.gap | shot.hold << 16 | shot.ignored_at << 28 | first << 40 | second << 49
                     | int(shot.gap_invalid) << 58 | int(shot.window_invalid) << 59)
    return words


def beat_words(number, phase, result):
    words = [
        BEAT_MARK << 48 | number << 40 | phase.length << 28 | len(result.frames),
        result.invalid_count << 32 | result.ignored_count << 16,
        result.overrun_min << 32 | result.overrun_max,
    ]
    for frame in result.frames:
        words.append(frame.last_sample << 32 | frame.overrun_min << 16 | frame.overrun_max)
        words.extend(frame.beats2)
        words.extend(frame.beats1)
    return words


def write_hex(path, words, note):
    with open(path, "w") as handle:
        handle.write(f"// generated by {COMMAND}, do not edit\n")
        handle.write(f"// {note}\n")
        for word in words:
            handle.write(f"{word:016x}\n")


def generate(name, out_dir):
    rng = random.Random(f"dph-{name}")
    phases = CASES[name](rng)
    stim = []
    beats = []
    for number, phase in enumerate(phases):
        result = model.run_phase(phase)
        stim.extend(stim_words(number, phase))
        beats.extend(beat_words(number, phase, result))
        print(f"{name}: phase {number} L={phase.length} N={phase.presum} shots={len(phase.shots)} "
              f"frames={len(result.frames)} edges={result.end} invalid={result.invalid_count} "
              f"ignored={result.ignored_count} overrun={result.overrun_min}..{result.overrun_max} "
              f"dc_exclude={int(phase.dc_exclude)}")
    write_hex(os.path.join(out_dir, f"{name}.stim.hex"), stim, f"stimulus of run {name}, {len(phases)} phases")
    write_hex(os.path.join(out_dir, f"{name}.beats.hex"), beats, f"expected beats of run {name}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench's stimulus and expected beats.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("names", nargs="*", help=f"runs to write (default all: {' '.join(CASES)} {IRQ_NAME})")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or [*CASES, IRQ_NAME]:
        if name == IRQ_NAME:
            generate_irq(args.out)
        else:
            generate(name, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
