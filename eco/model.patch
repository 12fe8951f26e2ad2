diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -24,6 +24,7 @@
 ``model/gen_cases.py``        Test vectors and the cycle model of the acceptance rule and burst table
 ``model/gen_rtl_tables.py``   ``rtl/cfo_twiddle_rom.sv`` and ``rtl/cfo_phasor_rom.sv``
 ``model/accuracy.py``         Estimator accuracy over random offsets with noise
+``model/share.py``            Peak share of clean and noise-only heads, for choosing r
 ============================  =====================================================
 
 Run the self-test from the repository root with ``python3 tests/model/test_model.py``.
@@ -33,9 +34,18 @@
 
 The estimator reports the peak bin k, the block exponent E and the window's
 valid-word count for every burst it accepts. A burst is missing, with an
-increment of 0, when its window holds fewer than N/16 valid words or when
-P[k] = 0 (an all-zero window gives k = 0 and E = 0). k, E and the count are
-still reported then. The estimator accepts a start word when est_enable is 1,
+increment of 0, when its window holds fewer than N/16 valid words, when
+P[k] = 0 (an all-zero window gives k = 0 and E = 0), or when the peak-share
+test marks it. k, E and the count are still reported then.
+
+``cfo.estimate(x_words, valid_count, points, keep_stages=False, ratio=0)``
+takes the ratio r of ``PEAK_SHARE`` (0 to 15, anything else raises
+``ValueError``). The result holds the frame power S in ``frame_power``, the
+ratio in ``ratio``, and ``share_low``, which is true when 16 P[k] < r S. The
+test is computed for every accepted head, also one that is missing for another
+reason, and never marks a head at r = 0. In the generator a burst takes its
+ratio from ``Stimulus.burst(..., ratio=r)``, and ``BurstResult.last_peak``
+gives the expected ``LAST_PEAK`` with share_low in bit 18. The estimator accepts a start word when est_enable is 1,
 fixed_enable is 0 and at least ACCEPT_SPACING cycles have passed since the last
 accepted start:
 
@@ -163,6 +173,10 @@
 ``--check`` to compare the committed files with what they would write, and
 return 1 when a file differs.
 
+``python3 -m model.share`` prints the peak share P[k]/S of clean heads with a
+line halfway between two bins and of noise-only heads, at every FFT length,
+with the largest r that each passes (floor(16 P[k]/S)). The seeds are fixed.
+
 ``python3 -m model.accuracy`` prints the RMS error of the estimated offset
 over random offsets with noise for every FFT length. The error is taken modulo
 a quarter turn per symbol, because the fourth power cannot tell offsets apart
diff -ruN a/model/cfo.py b/model/cfo.py
--- a/model/cfo.py
+++ b/model/cfo.py
@@ -12,6 +12,7 @@
 FFT_BITS = 16
 INC_BITS = 18
 PHASE_BITS = 20
+RATIO_BITS = 4
 
 STATUS_PENDING = 0
 STATUS_ESTIMATED = 1
@@ -201,6 +202,31 @@
     return best
 
 
+def frame_power_bits(points):
+    # The FFT scales by 1/N and |z| <= 2^14, so S = sum |z|^2 / N is at most 2^28
+    # but for rounding, at every N. The register holds 29 bits.
+    return 29
+
+
+def frame_power(power, points):
+    """S, the exact sum of all bin powers, checked against its register width."""
+    total = sum(power)
+    if total >> frame_power_bits(points):
+        raise OverflowError(f"S = {total} does not fit {frame_power_bits(points)} bits unsigned")
+    return total
+
+
+def check_ratio(ratio):
+    if not isinstance(ratio, int) or not 0 <= ratio < (1 << RATIO_BITS):
+        raise ValueError(f"peak-share ratio {ratio!r} is not an integer from 0 to 15")
+    return ratio
+
+
+def share_low(peak_power, frame_power, ratio):
+    """Peak-share test of step 8: the peak bin holds less than ratio/16 of the frame power."""
+    return 16 * peak_power < check_ratio(ratio) * frame_power
+
+
 # Steps 6 and 7: refinement and increment
 
 def refine(spectrum, k, points):
@@ -242,11 +268,18 @@
     raw_inc: int
     status: int
     inc: int
+    frame_power: int
+    ratio: int
+    share_low: bool
     stages: list = field(default_factory=list)
 
 
-def estimate(x_words, valid_count, points, keep_stages=False):
-    """Estimator result for one head window (invalid words already zero)."""
+def estimate(x_words, valid_count, points, keep_stages=False, ratio=0):
+    """Estimator result for one head window (invalid words already zero).
+
+    ratio is the 4-bit r of PEAK_SHARE that the burst took at its start word.
+    """
+    check_ratio(ratio)
     if len(x_words) != head_words(points):
         raise ValueError("head window length differs from N/8 words")
     symbols = window_symbols(x_words)
@@ -256,14 +289,17 @@
     spectrum = fft(z, points, stages)
     power = powers(spectrum)
     k = peak(power)
+    total = frame_power(power, points)
+    low = share_low(power[k], total, ratio)
     refinement = refine(spectrum, k, points)
     raw_inc = increment(k, refinement["d"], points)
-    if valid_count < minimum_valid_words(points) or power[k] == 0:
+    if valid_count < minimum_valid_words(points) or power[k] == 0 or low:
         status, inc = STATUS_MISSING, 0
     else:
         status, inc = STATUS_ESTIMATED, raw_inc
     return Estimate(points, list(x_words), valid_count, largest, exponent, z, spectrum,
-                    power, k, refinement, raw_inc, status, inc, stages or [])
+                    power, k, refinement, raw_inc, status, inc, total, ratio, low,
+                    stages or [])
 
 
 def increment_turns(inc):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -65,6 +65,7 @@
     mode: int
     fixed_inc: int
     offset: float
+    ratio: int = 0
 
 
 @dataclass
@@ -87,6 +88,14 @@
     leave_tag: int = 0
     leave_inc: int = 0
     leave_source: int = -1
+    ratio: int = 0
+    share_low: bool = False
+
+    @property
+    def last_peak(self):
+        """LAST_PEAK after this burst's completion."""
+        return (self.peak_bin | (self.exponent << 8) | (self.valid_count << 12)
+                | (int(self.share_low) << 18))
 
 
 class StimulusError(ValueError):
@@ -125,8 +134,13 @@
             self.data.append(word)
 
     def burst(self, length, offset=None, amplitude=None, noise=1.0, mode=MODE_ESTIMATE,
-              fixed_inc=0, invalid=(), kind="qpsk", level=0, start_flags=(), tag_noise=False):
-        """Append one burst; invalid lists word indices that are sent invalid."""
+              fixed_inc=0, invalid=(), kind="qpsk", level=0, start_flags=(), tag_noise=False,
+              ratio=0):
+        """Append one burst; invalid lists word indices that are sent invalid.
+
+        ratio is the PEAK_SHARE value that the burst takes at its start word.
+        """
+        cfo.check_ratio(ratio)
         rng = self.rng
         if offset is None:
             offset = rng.uniform(-0.125, 0.125)
@@ -149,7 +163,7 @@
             raise ValueError(f"unknown burst kind {kind}")
         garbage = random_words(rng, length)
         tag = rng.randrange(256)
-        self.bursts.append(BurstPlan(self.cycle(), tag, mode, fixed_inc, offset))
+        self.bursts.append(BurstPlan(self.cycle(), tag, mode, fixed_inc, offset, ratio))
         invalid = set(invalid)
         for index in range(length):
             is_valid = index == 0 or index not in invalid
@@ -183,12 +197,13 @@
                         (last_accepted is None or
                          start_cycle - last_accepted >= cfo.ACCEPT_SPACING[points]))
         burst = BurstResult(start_cycle, plan.tag, 0, cfo.STATUS_MISSING, 0, 0, 0, plan.mode,
-                            plan.fixed_inc, accepted, plan.offset)
+                            plan.fixed_inc, accepted, plan.offset, ratio=plan.ratio)
         if accepted:
             last_accepted = start_cycle
             words, burst.valid_count = cfo.head_window(valid, start, data, start_cycle, points)
-            result = cfo.estimate(words, burst.valid_count, points)
+            result = cfo.estimate(words, burst.valid_count, points, ratio=plan.ratio)
             burst.peak_bin, burst.exponent = result.k, result.exponent
+            burst.share_low = result.share_low
             burst.start_status = cfo.STATUS_PENDING
             burst.estimate_status, burst.estimate_inc = result.status, result.inc
         elif fixed_enable:
@@ -442,12 +457,18 @@
                   zip(stimulus.valid, stimulus.start, stimulus.tag, stimulus.data)]
     out_lines = [f"{word:052x}\n" for word in out]
     burst_lines = [f"count {len(results)}\n"]
+
+    # Add the ratio and share_low fields only to runs that set a ratio, so the
+    # vectors of runs without the peak-share test keep their eleven fields.
+    share = any(burst.ratio for burst in results)
     for burst in results:
-        burst_lines.append(
-            f"{burst.start_cycle:05x} {burst.tag:02x} {burst.inc & 0x3FFFF:05x} "
-            f"{burst.status:x} {burst.peak_bin:02x} {burst.exponent:x} "
-            f"{burst.valid_count:02x} {burst.mode:x} {burst.fixed_inc:05x} "
-            f"{burst.leave_tag:02x} {burst.leave_inc & 0x3FFFF:05x}\n")
+        line = (f"{burst.start_cycle:05x} {burst.tag:02x} {burst.inc & 0x3FFFF:05x} "
+                f"{burst.status:x} {burst.peak_bin:02x} {burst.exponent:x} "
+                f"{burst.valid_count:02x} {burst.mode:x} {burst.fixed_inc:05x} "
+                f"{burst.leave_tag:02x} {burst.leave_inc & 0x3FFFF:05x}")
+        if share:
+            line += f" {burst.ratio:x} {int(burst.share_low):x}"
+        burst_lines.append(line + "\n")
     return {
         "stim": "".join(stim_lines),
         "out": "".join(out_lines),
@@ -469,6 +490,9 @@
             f"{counts[cfo.STATUS_FIXED]} fixed, {spacing_errors} spacing errors")
     if dropped or reused:
         text += f", {dropped} results not written, {reused} bursts leave on a later descriptor"
+    share_low = sum(1 for burst in results if burst.share_low)
+    if any(burst.ratio for burst in results):
+        text += f", {share_low} with a low peak share"
     return text
 
 
diff -ruN a/model/share.py b/model/share.py
--- a/model/share.py
+++ b/model/share.py
@@ -0,0 +1,184 @@
+# Peak share of clean and noise-only heads
+
+import argparse
+import math
+import multiprocessing
+import random
+import sys
+import zlib
+
+from . import cfo
+from .signal import qpsk_words, random_words
+
+BENCH_NOISE = 1.0
+BENCH_AMPLITUDES = (8.0, 24.0)
+
+# Clean heads as (name, amplitude, noise, offset kind, counted for r)
+# A line halfway between two bins of the fourth-power spectrum gives the
+# smallest peak share, so those rows set the upper end of r. The workload row
+# draws its offset as the workload run does, and the small amplitudes are those
+# of the edges run, shown for reference only.
+CLEAN_CASES = (
+    ("halfway, A 8", 8.0, BENCH_NOISE, "halfway", True),
+    ("halfway, A 16", 16.0, BENCH_NOISE, "halfway", True),
+    ("halfway, A 24", 24.0, BENCH_NOISE, "halfway", True),
+    ("halfway, A 8 to 24", None, BENCH_NOISE, "halfway", True),
+    ("workload, A 8 to 24", None, BENCH_NOISE, "uniform", False),
+    ("halfway, A 5, noise 0.5", 5.0, 0.5, "halfway", False),
+    ("halfway, A 2.5, noise 0.3", 2.5, 0.3, "halfway", False),
+    ("halfway, A 1.41, noise 0", 1.4142, 0.0, "halfway", False),
+)
+
+# Noise-only heads as (name, noise, counted for r)
+# The bench's own noise, noise of the bench signal's power (sigma = A / sqrt 2)
+# and uniformly random words, which have a fourth-power line at bin 0.
+NOISE_CASES = (
+    ("noise 1", BENCH_NOISE, True),
+    ("noise 5.66 (A 8)", 8.0 / math.sqrt(2.0), True),
+    ("noise 11.3 (A 16)", 16.0 / math.sqrt(2.0), True),
+    ("noise 17.0 (A 24)", 24.0 / math.sqrt(2.0), True),
+    ("random words", None, False),
+)
+
+LOW_POINT = 0.001
+HIGH_POINT = 0.999
+RATIOS_SHOWN = (1, 2, 3, 4)
+
+
+def head_share(words, points):
+    """P[k]/S of one full head as an exact pair, and the peak bin."""
+    x_words = [cfo.x_part(word) for word in words]
+    result = cfo.estimate(x_words, len(x_words), points)
+    return result.power[result.k], result.frame_power, result.k
+
+
+def clean_head(rng, points, amplitude, noise, offset_kind):
+    if amplitude is None:
+        amplitude = rng.uniform(*BENCH_AMPLITUDES)
+    if offset_kind == "halfway":
+        offset = (rng.randrange(-points // 2, points // 2) + 0.5) / (4 * points)
+    else:
+        offset = rng.uniform(-0.125, 0.125)
+    return qpsk_words(rng, cfo.head_words(points), offset, amplitude, noise)
+
+
+def noise_head(rng, points, noise):
+    if noise is None:
+        return random_words(rng, cfo.head_words(points))
+    return qpsk_words(rng, cfo.head_words(points), 0.0, 0.0, noise)
+
+
+def run_case(job):
+    kind, points, index, heads = job
+    rng = random.Random(zlib.crc32(f"share/{kind}/{points}/{index}".encode()))
+    shares = []
+    for _ in range(heads):
+        if kind == "clean":
+            _, amplitude, noise, offset_kind, _ = CLEAN_CASES[index]
+            words = clean_head(rng, points, amplitude, noise, offset_kind)
+        else:
+            words = noise_head(rng, points, NOISE_CASES[index][1])
+        shares.append(head_share(words, points))
+    return job, shares
+
+
+def nearest_rank(values, point):
+    ordered = sorted(values)
+    return ordered[max(0, math.ceil(point * len(ordered)) - 1)]
+
+
+def largest_passing_ratio(peak_power, frame_power):
+    return min(15, 16 * peak_power // frame_power) if frame_power else 15
+
+
+def counted_shares(jobs, done, points):
+    """(P[k], S) of the counted clean heads and of the counted noise heads."""
+    clean, noise = [], []
+    for job in jobs:
+        kind, length, index, _ = job
+        if length != points:
+            continue
+        if kind == "clean" and CLEAN_CASES[index][4]:
+            clean += [(peak, total) for peak, total, _ in done[job]]
+        if kind == "noise" and NOISE_CASES[index][2]:
+            noise += [(peak, total) for peak, total, _ in done[job]]
+    return clean, noise
+
+
+def margin_db(share, ratio):
+    return 10.0 * math.log10(16.0 * share / ratio)
+
+
+def main(argv=None):
+    parser = argparse.ArgumentParser(prog="python3 -m model.share",
+                                     description="Peak share P[k]/S of clean and noise-only heads.")
+    parser.add_argument("--heads", type=int, default=2000, help="heads per case at 64 points")
+    parser.add_argument("--heads-long", type=int, default=500,
+                        help="heads per case at 128 and 256 points")
+    parser.add_argument("--workers", type=int, default=4)
+    args = parser.parse_args(argv)
+
+    # Build every case of every length
+    jobs = []
+    for points in cfo.POINTS_SUPPORTED:
+        heads = args.heads if points == 64 else args.heads_long
+        jobs += [("clean", points, index, heads) for index in range(len(CLEAN_CASES))]
+        jobs += [("noise", points, index, heads) for index in range(len(NOISE_CASES))]
+    print(f"share: {len(jobs)} cases on {args.workers} workers", flush=True)
+    done = {}
+    with multiprocessing.Pool(args.workers) as pool:
+        for job, shares in pool.imap(run_case, jobs):
+            done[job] = shares
+            if job == [other for other in jobs if other[1] == job[1]][-1]:
+                print(f"share: {job[1]} points done", flush=True)
+
+    # Print the clean heads' smallest shares and the noise heads' largest
+    print()
+    print(f"{'N':>4}  {'head':<28} {'heads':>5}  {'P/S min':>8} {'P/S 0.1%':>9} "
+          f"{'P/S 99.9%':>9} {'P/S max':>8}  {'r min':>5} {'r 0.1%':>6} {'r 99.9%':>7} "
+          f"{'r max':>5}  {'k = 0':>6}")
+    summary = {}
+    for points in cfo.POINTS_SUPPORTED:
+        for job in jobs:
+            if job[1] != points:
+                continue
+            kind, _, index, heads = job
+            shares = done[job]
+            ratios = [peak / total if total else 0.0 for peak, total, _ in shares]
+            passing = [largest_passing_ratio(peak, total) for peak, total, _ in shares]
+            at_zero = sum(1 for _, _, k in shares if k == 0) / len(shares)
+            if kind == "clean":
+                name, counted = CLEAN_CASES[index][0], CLEAN_CASES[index][4]
+            else:
+                name, counted = NOISE_CASES[index][0], NOISE_CASES[index][2]
+            mark = "" if counted else " *"
+            print(f"{points:4d}  {name + mark:<28} {heads:5d}  {min(ratios):8.4f} "
+                  f"{nearest_rank(ratios, LOW_POINT):9.4f} {nearest_rank(ratios, HIGH_POINT):9.4f} "
+                  f"{max(ratios):8.4f}  {min(passing):5d} {nearest_rank(passing, LOW_POINT):6d} "
+                  f"{nearest_rank(passing, HIGH_POINT):7d} {max(passing):5d}  {at_zero:6.1%}")
+        summary[points] = counted_shares(jobs, done, points)
+        print()
+    print("* not counted for r. r is floor(16 P/S), the largest ratio that the head passes.")
+    print("k = 0 is the fraction of heads whose peak is bin 0.")
+    print()
+
+    # Weigh each ratio by its margins and by the counted heads it misjudges
+    print(f"{'N':>4}  {'r':>2}  {'clean margin':>12}  {'clean marked':>12}  "
+          f"{'noise margin':>12}  {'noise passed':>12}")
+    for points, (clean, noise) in summary.items():
+        clean_low = min(peak / total for peak, total in clean)
+        noise_high = max(peak / total for peak, total in noise)
+        for ratio in RATIOS_SHOWN:
+            marked = sum(1 for peak, total in clean if cfo.share_low(peak, total, ratio))
+            passed = sum(1 for peak, total in noise if not cfo.share_low(peak, total, ratio))
+            print(f"{points:4d}  {ratio:2d}  {margin_db(clean_low, ratio):9.2f} dB  "
+                  f"{marked:5d} of {len(clean):<4d}  {-margin_db(noise_high, ratio):9.2f} dB  "
+                  f"{passed:5d} of {len(noise):<4d}")
+        print()
+    print("A margin is 10 log10 of the smallest clean share over r/16, and of r/16 over the")
+    print("largest noise share. A negative margin means that some counted head is misjudged.")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -59,6 +59,22 @@
 leave_inc is 0 when that descriptor is missing or still pending, and when the
 burst's mode turns derotation off.
 
+A run in which some burst sets a peak-share ratio has two more fields on every
+line, so that the runs without one keep the format above:
+
+=======  =================  ===============================================================
+Field    Name               Meaning
+=======  =================  ===============================================================
+12       ratio              r of ``PEAK_SHARE`` that the burst takes at its start word
+13       share_low          1 when the peak-share test marked the result missing
+=======  =================  ===============================================================
+
+share_low is ``LAST_PEAK`` bit 18 after the burst's completion. It is 0 for a
+burst that the estimator did not accept. Only the clk_adc domain takes r, at
+the accepted start word, so ``PEAK_SHARE`` must be written after the previous
+burst's start word and early enough for its copy to land before the burst's
+own start word.
+
 peak_bin, exponent and valid_count are those that the estimator reports, also
 when a head with too few valid words makes the burst missing. They are 0 for a
 burst that the estimator did not accept (refused by the spacing rule,
diff -ruN a/tests/model/test_model.py b/tests/model/test_model.py
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -14,7 +14,7 @@
 
 from model import cfo, gen_cases, gen_rtl_tables, tables  # noqa: E402
 from model.accuracy import accuracy, estimate_turns, wrapped_error  # noqa: E402
-from model.signal import qpsk_words  # noqa: E402
+from model.signal import qpsk_words, random_words  # noqa: E402
 
 
 def test_round_half_up():
@@ -182,6 +182,189 @@
     assert cfo.derotate_symbol(31, -32, 91, 91) == (-1, -32)
 
 
+def comb_head(points, teeth, level=31, extra=None):
+    """Head of equal symbols (level, 0) spaced points/teeth apart, whose bins are exact.
+
+    Every nonzero bin then holds teeth/points of the frame power, so
+    16 P[k] = r S holds exactly for r = 16 teeth / points. extra adds one
+    symbol (position, (i, q)) between the teeth.
+    """
+    symbols = [(0, 0)] * points
+    for tooth in range(teeth):
+        symbols[tooth * points // teeth] = (level, 0)
+    if extra is not None:
+        symbols[extra[0]] = extra[1]
+    words = [cfo.pack_symbols(symbols[8 * w:8 * w + 8]) for w in range(cfo.head_words(points))]
+    return words
+
+
+def share_heads(points, seed):
+    """Heads with and without a carrier line, each as (name, x words)."""
+    rng = random.Random(seed)
+    words = cfo.head_words(points)
+    heads = [("zero", [0] * words), ("comb", comb_head(points, points // 16))]
+    for trial in range(4):
+        heads.append((f"random {trial}", [cfo.x_part(word) for word in random_words(rng, words)]))
+        noise = qpsk_words(rng, words, 0.0, 0.0, 4.0)
+        heads.append((f"noise {trial}", [cfo.x_part(word) for word in noise]))
+        tone = qpsk_words(rng, words, rng.uniform(-0.125, 0.125), 16.0, 1.0)
+        heads.append((f"tone {trial}", [cfo.x_part(word) for word in tone]))
+    return heads
+
+
+def test_share_off():
+    # Check that r = 0 never marks and leaves the release 1.1 result
+    marked_at_15 = 0
+    for points in tables.POINTS_SUPPORTED:
+        for name, words in share_heads(points, 21):
+            count = cfo.head_words(points)
+            plain = cfo.estimate(words, count, points)
+            off = cfo.estimate(words, count, points, ratio=0)
+            assert not plain.share_low and not off.share_low, (points, name)
+            assert plain.ratio == 0 and off.frame_power == sum(off.power), (points, name)
+            assert (off.status, off.inc, off.k) == (plain.status, plain.inc, plain.k)
+            if name != "zero":
+                assert off.status == cfo.STATUS_ESTIMATED, (points, name)
+            marked_at_15 += cfo.estimate(words, count, points, ratio=15).share_low
+    assert not cfo.share_low(0, (1 << 40) - 1, 0) and not cfo.share_low(0, 0, 0)
+
+    # Check that the same heads do get marked at the largest ratio
+    assert marked_at_15 >= 24, marked_at_15
+    return marked_at_15
+
+
+def test_share_equality():
+    for points in tables.POINTS_SUPPORTED:
+        count = cfo.head_words(points)
+        for teeth in (points // 16, points // 8, points // 4, points // 2):
+            ratio = 16 * teeth // points
+            words = comb_head(points, teeth)
+            result = cfo.estimate(words, count, points, ratio=ratio)
+            assert 16 * result.power[result.k] == ratio * result.frame_power, (points, teeth)
+
+            # Pass at equality and mark one step of r above it
+            assert not result.share_low and result.status == cfo.STATUS_ESTIMATED
+            assert result.inc == result.raw_inc
+            above = cfo.estimate(words, count, points, ratio=ratio + 1)
+            assert above.share_low and above.status == cfo.STATUS_MISSING, (points, teeth)
+            assert above.inc == 0 and above.raw_inc == result.raw_inc
+            assert (above.k, above.exponent, above.valid_count) == (result.k, result.exponent,
+                                                                   count)
+
+    # Check the rule on every ratio at equality
+    for ratio in range(16):
+        for frame_power in range(1, 200):
+            if ratio * frame_power % 16 == 0:
+                assert not cfo.share_low(ratio * frame_power // 16, frame_power, ratio)
+
+
+def test_share_one_below():
+    # Take the comb at r = 1 and add one small symbol, so that 16 (P[k] + 1) = S
+    points = 64
+    count = cfo.head_words(points)
+    words = comb_head(points, points // 16, extra=(8, (5, 0)))
+    result = cfo.estimate(words, count, points, ratio=1)
+    assert 16 * (result.power[result.k] + 1) == result.frame_power, result.frame_power
+    assert result.share_low and result.status == cfo.STATUS_MISSING and result.inc == 0
+
+    # Check the rule one below equality on every ratio
+    for ratio in range(1, 16):
+        for frame_power in range(1, 200):
+            if (ratio * frame_power - 1) % 16 == 0:
+                assert cfo.share_low((ratio * frame_power - 1) // 16, frame_power, ratio)
+            if ratio * frame_power % 16 == 0:
+                assert cfo.share_low(ratio * frame_power // 16 - 1, frame_power, ratio)
+
+
+def test_frame_power_width():
+    # Check that the width check fails at 2^29
+    points = 64
+    assert cfo.frame_power_bits(points) == 29
+    assert cfo.frame_power([(1 << 23) - 1] * points, points) < 1 << 29
+    try:
+        cfo.frame_power([1 << 23] * points, points)
+    except OverflowError:
+        pass
+    else:
+        raise AssertionError("S of 2^29 was accepted")
+
+    # Check the largest S that full-scale heads reach at each length
+    rng = random.Random(7)
+    largest = 0
+    for points in tables.POINTS_SUPPORTED:
+        count = cfo.head_words(points)
+        heads = [[cfo.pack_symbols([(-32, -32)] * 8)] * count, comb_head(points, points)]
+        for _ in range(40):
+            heads.append([cfo.pack_symbols([(rng.choice((-32, 31)), rng.choice((-32, 31))) for _ in range(8)])
+                          for _ in range(count)])
+        for head in heads:
+            result = cfo.estimate(head, count, points, ratio=15)
+            largest = max(largest, result.frame_power)
+            assert result.frame_power < 1 << cfo.frame_power_bits(points)
+            assert (16 * result.power[result.k]).bit_length() <= 33
+            assert (15 * result.frame_power).bit_length() <= 33
+    print(f"largest S of full-scale heads: {largest} (2^{largest.bit_length() - 1} to 2^{largest.bit_length()})")
+
+
+def test_ratio_range():
+    words = comb_head(64, 4)
+    assert cfo.estimate(words, 8, 64, ratio=15).ratio == 15
+    for ratio in (-1, 16, 1.0, None):
+        try:
+            cfo.estimate(words, 8, 64, ratio=ratio)
+        except ValueError:
+            pass
+        else:
+            raise AssertionError(f"ratio {ratio!r} was accepted")
+    stimulus = gen_cases.Stimulus(64, random.Random(1))
+    try:
+        stimulus.burst(256, ratio=16)
+    except ValueError:
+        return
+    raise AssertionError("a burst plan took ratio 16")
+
+
+def share_stimulus():
+    stimulus = gen_cases.Stimulus(64, random.Random(4))
+    stimulus.idle(8)
+    stimulus.burst(256, offset=0.02, amplitude=16.0, ratio=4)
+    stimulus.burst(256, amplitude=0.0, noise=4.0, ratio=8)
+    stimulus.burst(256, amplitude=0.0, noise=4.0)
+    stimulus.burst(256, kind="zero", ratio=15)
+    stimulus.burst(256, amplitude=0.0, noise=4.0, mode=gen_cases.MODE_DISABLED, ratio=15)
+    stimulus.idle(4)
+    return stimulus
+
+
+def test_share_in_vectors():
+    stimulus = share_stimulus()
+    results, out = gen_cases.simulate(stimulus)
+    assert [burst.ratio for burst in results] == [4, 8, 0, 15, 15]
+    assert [burst.share_low for burst in results] == [False, True, False, False, False]
+    statuses = [burst.status for burst in results]
+    assert statuses == [cfo.STATUS_ESTIMATED, cfo.STATUS_MISSING, cfo.STATUS_ESTIMATED,
+                        cfo.STATUS_MISSING, cfo.STATUS_MISSING], statuses
+
+    # Check LAST_PEAK of the marked burst and of the refused one
+    marked = results[1]
+    assert marked.inc == 0 and marked.leave_inc == 0 and marked.valid_count == 8
+    assert marked.last_peak == (marked.peak_bin | (marked.exponent << 8) | (8 << 12) | (1 << 18))
+    assert results[0].last_peak >> 18 == 0 and results[4].last_peak == 0
+
+    # Check that the marked burst leaves unchanged
+    first = marked.start_cycle
+    for cycle in range(first, first + 256):
+        assert out[cycle] & ((1 << 192) - 1) == stimulus.data[cycle]
+
+    # Check the extra fields of a run with ratios and their absence in one without
+    lines = gen_cases.render(stimulus, results, out)["bursts"].splitlines()[1:]
+    assert [line.split()[11:] for line in lines] == [["4", "0"], ["8", "1"], ["0", "0"],
+                                                     ["f", "0"], ["f", "0"]], lines
+    stimulus, results, out = gen_cases.build("edges", 64)
+    lines = gen_cases.render(stimulus, results, out)["bursts"].splitlines()[1:]
+    assert {len(line.split()) for line in lines} == {11}
+
+
 def small_stimulus(points):
     accept = cfo.ACCEPT_SPACING[points]
     window = cfo.head_words(points)
@@ -310,6 +493,8 @@
         if name == "test_review_case_1":
             print(f"  head window {value[0] * 512:.3f}/512, packed head {value[1] * 512:.3f}/512 "
                   "turn per symbol")
+        if name == "test_share_off":
+            print(f"  {value} of the same heads marked at r = 15")
         print(f"{name} passed", flush=True)
     print(f"{len(tests) - failures} of {len(tests)} tests passed")
     return 1 if failures else 0
