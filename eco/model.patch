--- a/model/dph_model.py
+++ b/model/dph_model.py
@@ -24,6 +24,11 @@
 PATTERN_EXTREME = 1
 PATTERN_IMPULSE = 2
 PATTERN_MINIMUM = 3
+PATTERN_ZERO_DOPPLER = 4
+
+# Slow-time tone of the zero-Doppler pattern, 256 cos and sin of 2 pi m / 16
+TONE_COS = [256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98, 0, 98, 181, 237]
+TONE_SIN = [0, 98, 181, 237, 256, 237, 181, 98, 0, -98, -181, -237, -256, -237, -181, -98]
 
 
 def signed(value, bits):
@@ -47,6 +52,10 @@
     return x
 
 
+def tone_index(range_bin):
+    return 1 + range_bin % 15
+
+
 def sample_value(seed, pattern, shot, range_bin, column):
     x = hash32(seed, shot * 256 + range_bin)
     if pattern == PATTERN_RANDOM:
@@ -59,6 +68,10 @@
         return signed(x, 12), signed(x >> 12, 12)
     if pattern == PATTERN_MINIMUM:
         return -2048, -2048
+    if pattern == PATTERN_ZERO_DOPPLER:
+        # A strong constant return with a weaker tone at Doppler index tone_index(range_bin) and a little noise
+        m = tone_index(range_bin) * column % 16
+        return 1024 + TONE_COS[m] + signed(x, 5), 1024 + TONE_SIN[m] + signed(x >> 5, 5)
     raise ValueError(f"unknown pattern {pattern}")
 
 
@@ -192,19 +205,24 @@
     return (code & 0xFF) << (code >> 8)
 
 
-def pick_peak(powers):
-    peak = max(range(16), key=lambda k: (powers[k], -k))
+def pick_peak(powers, dc_exclude=False):
+    # With DC_EXCLUDE set, P[0] counts as zero everywhere and the search runs over 1 to 15
+    first = 0
+    if dc_exclude:
+        powers = [0] + list(powers[1:])
+        first = 1
+    peak = max(range(first, 16), key=lambda k: (powers[k], -k))
     below = powers[(peak - 1) % 16]
     above = powers[(peak + 1) % 16]
     noise = (sum(powers) - powers[peak] - below - above) // 13
     return peak, powers[peak], below, above, noise
 
 
-def bin_beat(words, coefficients, range_bin, cmult=2):
+def bin_beat(words, coefficients, range_bin, cmult=2, dc_exclude=False):
     x = [window(words[n], coefficients[n]) for n in range(16)]
     spectrum = fft(x, cmult)
     powers = [re * re + im * im for re, im in spectrum]
-    peak, top, below, above, noise = pick_peak(powers)
+    peak, top, below, above, noise = pick_peak(powers, dc_exclude)
     return ((range_bin & 0xFF) << 56 | peak << 52 | to_float(top) << 39 | to_float(below) << 26
             | to_float(above) << 13 | to_float(noise))
 
@@ -240,6 +258,7 @@
     seed: int = 1
     shots: list = field(default_factory=list)
     tail: int = 64
+    dc_exclude: bool = False
 
 
 @dataclass
@@ -355,11 +374,11 @@
     return frames_words, frame_last, accepted, invalid, ignored, end
 
 
-def frame_results(words_by_column, coefficients, length, cmult):
+def frame_results(words_by_column, coefficients, length, cmult, dc_exclude=False):
     beats = []
     for b in range(length):
         words = [words_by_column[c][b] for c in range(16)]
-        beats.append(bin_beat(words, coefficients, b, cmult))
+        beats.append(bin_beat(words, coefficients, b, cmult, dc_exclude))
     return beats
 
 
@@ -399,8 +418,8 @@
     high = overrun_counts(accepted, frame_last, phase.presum, phase.length, DRAIN_START_MAX)
     frames = []
     for f, matrix in enumerate(words):
-        beats2 = frame_results(matrix, phase.coefficients, phase.length, 2)
-        beats1 = frame_results(matrix, phase.coefficients, phase.length, 1)
+        beats2 = frame_results(matrix, phase.coefficients, phase.length, 2, phase.dc_exclude)
+        beats1 = frame_results(matrix, phase.coefficients, phase.length, 1, phase.dc_exclude)
         frames.append(Frame(f, beats2, beats1, frame_last[f], frame_last[f] + T_COL, low[f], high[f]))
     return PhaseResult(frames, accepted, invalid, ignored, end)
 
@@ -421,6 +440,7 @@
     beat.add_argument("--bin", type=int, default=0, help="range bin number")
     beat.add_argument("--cmult", type=int, choices=(1, 2), default=2, help="DOPPLER_CMULT")
     beat.add_argument("--coeff", help="16 hex window coefficients (default all 0xFFFF)")
+    beat.add_argument("--dc-exclude", action="store_true", help="leave Doppler index 0 out of the peak search")
 
     frame = sub_commands.add_parser("frames", help="frames of a run of back-to-back or spaced shots")
     frame.add_argument("--length", type=int, default=256, help="window length in bins")
@@ -428,8 +448,9 @@
     frame.add_argument("--frames", type=int, default=1)
     frame.add_argument("--gap", type=int, default=0, help="idle edges between windows")
     frame.add_argument("--seed", type=int, default=1)
-    frame.add_argument("--pattern", type=int, default=0, choices=(0, 1, 2, 3))
+    frame.add_argument("--pattern", type=int, default=0, choices=(0, 1, 2, 3, 4))
     frame.add_argument("--cmult", type=int, choices=(1, 2), default=2)
+    frame.add_argument("--dc-exclude", action="store_true", help="leave Doppler index 0 out of the peak search")
 
     floating = sub_commands.add_parser("float", help="13-bit float code of a power")
     floating.add_argument("power", type=int)
@@ -440,11 +461,12 @@
         coefficients = parse_words(args.coeff) if args.coeff else [0xFFFF] * 16
         if len(words) != 16 or len(coefficients) != 16:
             parser.error("16 words and 16 coefficients are needed")
-        value = bin_beat(words, coefficients, args.bin, args.cmult)
+        value = bin_beat(words, coefficients, args.bin, args.cmult, args.dc_exclude)
         print(f"{value:016x}", beat_fields(value))
     elif args.command == "frames":
         shots = [Shot(gap=args.gap) for _ in range(16 * args.presum * args.frames)]
-        phase = Phase(length=args.length, presum=args.presum, seed=args.seed, pattern=args.pattern, shots=shots)
+        phase = Phase(length=args.length, presum=args.presum, seed=args.seed, pattern=args.pattern, shots=shots,
+                      dc_exclude=args.dc_exclude)
         result = run_phase(phase)
         for f in result.frames:
             beats = f.beats2 if args.cmult == 2 else f.beats1
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -164,6 +164,40 @@
     return phases
 
 
+# Zero-Doppler exclusion, clear and set, around presetn and rst_core_n
+def case_dc_exclude(rng):
+    tone = model.PATTERN_ZERO_DOPPLER
+    return [
+        model.Phase(length=16, presum=8, seed=301, pattern=tone, shots=plain_shots(128)),
+        model.Phase(length=16, presum=8, seed=302, pattern=tone, shots=plain_shots(128), dc_exclude=True),
+        model.Phase(length=16, presum=8, seed=303, pattern=model.PATTERN_IMPULSE, shots=plain_shots(128),
+                    dc_exclude=True),
+        model.Phase(length=16, presum=8, seed=304, pattern=model.PATTERN_MINIMUM, shots=plain_shots(128),
+                    dc_exclude=True),
+        model.Phase(length=24, presum=16, coefficients=random_coefficients(rng), seed=305,
+                    shots=busy_shots(rng, 256, 24, 256, 0), dc_exclude=True),
+        model.Phase(length=32, presum=8, seed=306, pattern=tone, shots=plain_shots(128), dc_exclude=True),
+        model.Phase(length=16, presum=8, seed=307, pattern=tone, shots=plain_shots(128)),
+        model.Phase(length=16, presum=8, seed=308, pattern=tone, shots=plain_shots(128), dc_exclude=True),
+        model.Phase(length=16, presum=8, seed=309, pattern=tone, shots=plain_shots(128), dc_exclude=True),
+    ]
+
+
+# Draw DC_EXCLUDE once for each set of coefficients, since a run writes the configuration once for all the phases
+# that share them. The bit is set three times in four, because the release runs already cover it clear.
+def with_dc_exclude(case):
+    def drawn(rng):
+        phases = case(rng)
+        bits = {}
+        for phase in phases:
+            key = id(phase.coefficients)
+            if key not in bits:
+                bits[key] = rng.random() < 0.75
+            phase.dc_exclude = bits[key]
+        return phases
+    return drawn
+
+
 CASES = {
     "workload": case_workload,
     "short": case_short,
@@ -176,15 +210,20 @@
     "reset_fab": case_reset_fab,
     "reset_apb": case_reset_apb,
     "reset_min": case_reset_min,
+    "dc_exclude": case_dc_exclude,
 }
 
+# Runs of random configuration again, with DC_EXCLUDE drawn into the configuration
+for name in ("short", "stall", "drop", "config", "flags", "reset_core", "reset_fab", "reset_apb"):
+    CASES[f"{name}_dc"] = with_dc_exclude(CASES[name])
+
 
 # File writing
 def stim_words(number, phase):
     words = [
         STIM_MARK << 48 | number << 40 | phase.length << 28 | phase.presum << 20 | phase.pattern << 16
         | len(phase.shots),
-        phase.seed << 32 | phase.tail,
+        phase.seed << 32 | int(phase.dc_exclude) << 16 | phase.tail,
     ]
     for group in range(4):
         word = 0
@@ -232,7 +271,8 @@
         beats.extend(beat_words(number, phase, result))
         print(f"{name}: phase {number} L={phase.length} N={phase.presum} shots={len(phase.shots)} "
               f"frames={len(result.frames)} edges={result.end} invalid={result.invalid_count} "
-              f"ignored={result.ignored_count} overrun={result.overrun_min}..{result.overrun_max}")
+              f"ignored={result.ignored_count} overrun={result.overrun_min}..{result.overrun_max} "
+              f"dc_exclude={int(phase.dc_exclude)}")
     write_hex(os.path.join(out_dir, f"{name}.stim.hex"), stim, f"stimulus of run {name}, {len(phases)} phases")
     write_hex(os.path.join(out_dir, f"{name}.beats.hex"), beats, f"expected beats of run {name}")
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -8,6 +8,7 @@
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
 import dph_model as model  # noqa: E402
+import make_cases  # noqa: E402
 
 ROUNDING_LIMIT = 6
 
@@ -193,6 +194,95 @@
     print("overrun: presum 16 follows the drain, presum 8 overtakes near bin 120")
 
 
+# List the DC_EXCLUDE rules that a peak picker breaks
+def dc_exclude_faults(pick):
+    faults = []
+    powers = [10 ** 9, 40, 300, 20, 11, 9, 8, 7, 6, 5, 4, 3, 2, 1, 12, 250]
+    if pick(powers, False)[:4] != (0, 10 ** 9, 250, 40):
+        faults.append("clear: P[0] is not the peak")
+    peak, top, below, above, noise = pick(powers, True)
+    if (peak, top, below, above) != (2, 300, 40, 20):
+        faults.append(f"set: peak {peak} with {top}, {below}, {above} instead of 2 with 300, 40, 20")
+    if noise != (sum(powers[1:]) - 300 - 40 - 20) // 13:
+        faults.append(f"set: noise {noise} counts P[0]")
+    powers = [10 ** 9] + [0] * 15
+    powers[1] = 500
+    powers[2] = 70
+    if pick(powers, True)[:4] != (1, 500, 0, 70):
+        faults.append("set: P[0] is not zero as the lower neighbour of k = 1")
+    powers = [10 ** 9] + [0] * 15
+    powers[15] = 500
+    powers[14] = 70
+    if pick(powers, True)[:4] != (15, 500, 70, 0):
+        faults.append("set: P[0] is not zero as the upper neighbour of k = 15")
+    if pick([7] * 16, True) != (1, 7, 0, 7, 7):
+        faults.append("set: a flat spectrum does not give k = 1 with P[0] as zero")
+    if pick([5] + [0] * 15, True) != (1, 0, 0, 0, 0):
+        faults.append("set: P[0] alone does not give k = 1 and zero powers")
+    return faults
+
+
+def test_dc_exclude_rules():
+    faults = dc_exclude_faults(model.pick_peak)
+    assert not faults, "; ".join(faults)
+    rng = random.Random(4)
+    for _ in range(500):
+        powers = [rng.randrange(1 << 20) for _ in range(16)]
+        if rng.random() < 0.3:
+            powers[rng.randrange(16)] = powers[rng.randrange(16)]
+        assert model.pick_peak(powers, False) == model.pick_peak(powers)
+        zeroed = [0] + powers[1:]
+        peak = model.pick_peak(powers, True)[0]
+        assert peak == min(k for k in range(1, 16) if zeroed[k] == max(zeroed[1:]))
+    print("peak: DC_EXCLUDE takes P[0] as zero and searches 1 to 15, the lowest on a tie")
+
+
+def test_dc_exclude_faults_are_seen():
+    # Pickers that keep P[0] in the noise, search from 0, or keep P[0] as a neighbour must each be caught
+    def noise_with_p0(powers, dc_exclude):
+        peak, top, below, above, noise = model.pick_peak(powers, dc_exclude)
+        return peak, top, below, above, (sum(powers) - top - below - above) // 13
+
+    def search_from_zero(powers, dc_exclude):
+        return model.pick_peak([0] + list(powers[1:]) if dc_exclude else powers, False)
+
+    def neighbour_p0(powers, dc_exclude):
+        peak, top, below, above, noise = model.pick_peak(powers, dc_exclude)
+        return peak, top, powers[(peak - 1) % 16], powers[(peak + 1) % 16], noise
+
+    for picker in (noise_with_p0, search_from_zero, neighbour_p0):
+        assert dc_exclude_faults(picker), f"{picker.__name__} went unnoticed"
+    print("peak: three wrong DC_EXCLUDE pickers are caught")
+
+
+def test_zero_doppler_pattern():
+    shots = [model.Shot() for _ in range(128)]
+    for dc_exclude in (False, True):
+        phase = model.Phase(length=32, presum=8, pattern=model.PATTERN_ZERO_DOPPLER, seed=5, shots=shots,
+                            dc_exclude=dc_exclude)
+        result = model.run_phase(phase)
+        for cmult, beats in ((2, result.frames[0].beats2), (1, result.frames[0].beats1)):
+            for b, value in enumerate(beats):
+                fields = model.beat_fields(value)
+                tone = model.tone_index(b)
+                if not dc_exclude:
+                    assert fields["peak"] == 0 and fields["below"] and fields["above"], (cmult, b, fields)
+                    continue
+                assert fields["peak"] == tone, (cmult, b, fields)
+                assert (fields["below"] == 0) == (tone == 1), (cmult, b, fields)
+                assert (fields["above"] == 0) == (tone == 15), (cmult, b, fields)
+    print("beat: a dominant zero-Doppler return is the peak when clear and is left out when set")
+
+
+def test_dc_exclude_in_stimulus():
+    phase = model.Phase(length=16, presum=8, seed=7, shots=[model.Shot()])
+    clear = make_cases.stim_words(0, phase)
+    phase.dc_exclude = True
+    assert make_cases.stim_words(0, phase)[1] == clear[1] | 1 << 16
+    assert clear[1] == 7 << 32 | 64
+    print("cases: DC_EXCLUDE is bit 16 of a phase's second word, zero in release 1.0 files")
+
+
 TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
 
 if __name__ == "__main__":
