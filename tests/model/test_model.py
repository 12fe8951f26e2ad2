#!/usr/bin/env python3
# Reference model self-test

import cmath
import math
import pathlib
import random
import shutil
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import cfo, gen_cases, gen_rtl_tables, tables  # noqa: E402
from model.accuracy import accuracy, estimate_turns, wrapped_error  # noqa: E402
from model.signal import qpsk_words, random_words  # noqa: E402


def test_round_half_up():
    assert tables.round_half_up(2.4) == 2
    assert tables.round_half_up(-2.6) == -3
    try:
        tables.round_half_up(-2.5)
    except ValueError:
        return
    raise AssertionError("a rounding tie was accepted")


def test_phasor_symmetry():
    # Compare the quarter-table rule with direct rounding at every phase
    for ph in range(1024):
        angle = 2.0 * math.pi * ph / 1024
        c = tables.phasor_cos(ph)
        s = tables.phasor_sin(ph)
        assert c == tables.round_half_up(128 * math.cos(angle)), ph
        assert s == tables.round_half_up(128 * math.sin(angle)), ph
        assert -128 <= c <= 128 and -128 <= s <= 128
    assert len(tables.QUARTER) == 256 and tables.QUARTER[0] == 128
    assert tables.phasor_cos(256) == 0 and tables.phasor_sin(256) == 128
    assert tables.phasor_sin(0) == 0 and tables.phasor_cos(768) == 0


def test_twiddles():
    for points in tables.POINTS_SUPPORTED:
        table = tables.twiddles(points)
        assert table[0] == (16384, 0)
        assert table[points // 4] == (0, -16384)


def test_rtl_tables_current():
    assert gen_rtl_tables.main(["--check", "--out", str(ROOT / "rtl")]) == 0

    # Show that the check fails on a changed table
    with tempfile.TemporaryDirectory() as folder:
        for name in (gen_rtl_tables.TWIDDLE_FILE, gen_rtl_tables.PHASOR_FILE):
            shutil.copy(ROOT / "rtl" / name, folder)
        path = pathlib.Path(folder) / gen_rtl_tables.PHASOR_FILE
        path.write_text(path.read_text().replace("8'd1: magnitude = 8'd128;",
                                                 "8'd1: magnitude = 8'd127;"))
        assert gen_rtl_tables.main(["--check", "--out", folder]) == 1


def test_fft_against_dft():
    rng = random.Random(11)
    for points in tables.POINTS_SUPPORTED:
        words = qpsk_words(rng, cfo.head_words(points), rng.uniform(-0.125, 0.125), 20.0, 1.0)
        result = estimate_turns(words, points)[1]
        z = [complex(*value) for value in result.z]
        for k in range(points):
            reference = sum(z[n] * cmath.exp(-2j * math.pi * k * n / points)
                            for n in range(points)) / points
            assert abs(reference - complex(*result.spectrum[k])) < 5.0, (points, k)


def test_jacobsen_sign():
    # Place clean tones a known fraction above or below a bin
    for points in tables.POINTS_SUPPORTED:
        bits = cfo.fraction_bits(points)
        for bin_number in (3, points // 4, points - 5):
            for fraction in (-0.4, -0.2, 0.2, 0.4):
                offset = cfo.signed(round((bin_number + fraction) * 2 ** bits), 18) / 2 ** 20
                words = qpsk_words(random.Random(bin_number), cfo.head_words(points),
                                   offset, 20.0, 0.0)
                result = estimate_turns(words, points)[1]
                d = result.refinement["d"] / 2 ** bits
                assert result.k == bin_number, (points, bin_number, fraction, result.k)
                assert (d > 0) == (fraction > 0), (points, bin_number, fraction, d)
                assert abs(d - fraction) < 0.05, (points, bin_number, fraction, d)


def test_review_case_1():
    # Eight valid words, one invalid, seven valid, at 1/64 turn per symbol
    points = 128
    offset = 1.0 / 64.0
    words = qpsk_words(random.Random(5), 17, offset, 16.0, 0.5)
    valid = [1] * 17
    valid[8] = 0
    start = [1] + [0] * 16
    window, count = cfo.head_window(valid, start, words, 0, points)
    assert count == 15 and window[8] == 0
    result = cfo.estimate(window, count, points)
    assert result.k == 8
    window_turns = cfo.increment_turns(result.inc)
    assert abs(window_turns - 8 / 512) < 0.1 / 512

    # Packing the valid words together puts a half-turn step into the fourth power
    packed = [cfo.x_part(word) for index, word in enumerate(words) if valid[index]]
    result = cfo.estimate(packed, 16, points)
    packed_turns = cfo.increment_turns(result.inc)
    assert min(abs(packed_turns - 7 / 512), abs(packed_turns - 9 / 512)) < 0.1 / 512
    return window_turns, packed_turns


def test_review_case_2():
    for points in tables.POINTS_SUPPORTED:
        for offset in (0.12422, -0.12422, -0.125):
            for seed in range(8):
                words = qpsk_words(random.Random(seed), cfo.head_words(points),
                                   offset, 16.0, 1.0)
                turns = estimate_turns(words, points)[0]
                assert -0.125 <= turns < 0.125
                if offset == -0.125:
                    # The fourth power cannot tell -1/8 from +1/8
                    assert abs(wrapped_error(turns, offset)) < 1e-3, (points, offset, turns)
                else:
                    assert abs(turns - offset) < 1e-3, (points, offset, turns)


def test_accuracy():
    # Hold the RMS error at 21 dB Es/N0 to a tenth of a bin
    for points in tables.POINTS_SUPPORTED:
        rms, _, outliers = accuracy(points, 40, 16.0, 1.0, 7)
        assert rms < 0.1 / (4 * points) and outliers == 0, (points, rms, outliers)


def test_status_rules():
    points = 128
    zero = cfo.estimate([0] * 16, 16, points)
    assert zero.status == cfo.STATUS_MISSING and zero.inc == 0 and zero.exponent == 0
    words = [cfo.x_part(word) for word in qpsk_words(random.Random(2), 16, 0.05, 16.0, 1.0)]
    assert cfo.estimate(words, 8, points).status == cfo.STATUS_ESTIMATED
    assert cfo.estimate(words, 7, points).status == cfo.STATUS_MISSING
    assert cfo.estimate(words, 7, points).inc == 0


def test_exponent():
    assert cfo.block_exponent([(0, 0)]) == (0, 0)
    assert cfo.block_exponent([(1, 0)]) == (1, 0)
    assert cfo.block_exponent([(0, -2)]) == (2, 1)
    assert cfo.block_exponent([(17, 3)]) == (17, 5)
    assert cfo.block_exponent([(-32, -32)]) == (32, 5)
    assert cfo.fft_input([(-32, -32)], 5) == [(-16384, 0)]
    assert cfo.fft_input([(1, 1)], 0) == [(-16384, 0)]


def test_derotation():
    rng = random.Random(3)

    # Check that a zero increment leaves every word unchanged
    for word in [rng.getrandbits(192) for _ in range(50)] + [0, (1 << 192) - 1]:
        for cycle in (0, 1, 300):
            assert cfo.derotate_word(word, 0, cycle) == word

    # Derotate a burst with its own estimate and measure what is left
    offset = 0.0731
    words = qpsk_words(rng, 256, offset, 16.0, 0.5)
    turns, result = estimate_turns(words[:16], 128)
    symbols = []
    for cycle, word in enumerate(words):
        symbols.extend(cfo.unpack_symbols(cfo.derotate_word(word, result.inc, cycle), 8))
    fourth = [complex(i, q) ** 4 for i, q in symbols]
    drift = sum(b * a.conjugate() for a, b in zip(fourth, fourth[1:]))
    residual = cmath.phase(drift) / (2 * math.pi) / 4
    assert abs(residual - (offset - turns)) < 2e-5, (residual, offset - turns)
    assert abs(residual) < 1e-4


def test_saturation():
    assert cfo.derotate_symbol(-32, -32, 91, 91) == (-32, 0)
    assert cfo.derotate_symbol(31, 31, 91, -91) == (0, 31)
    assert cfo.derotate_symbol(31, -32, 91, 91) == (-1, -32)


def comb_head(points, teeth, level=31, extra=None):
    """Head of equal symbols (level, 0) spaced points/teeth apart, whose bins are exact.

    Every nonzero bin then holds teeth/points of the frame power, so
    16 P[k] = r S holds exactly for r = 16 teeth / points. extra adds one
    symbol (position, (i, q)) between the teeth.
    """
    symbols = [(0, 0)] * points
    for tooth in range(teeth):
        symbols[tooth * points // teeth] = (level, 0)
    if extra is not None:
        symbols[extra[0]] = extra[1]
    words = [cfo.pack_symbols(symbols[8 * w:8 * w + 8]) for w in range(cfo.head_words(points))]
    return words


def share_heads(points, seed):
    """Heads with and without a carrier line, each as (name, x words)."""
    rng = random.Random(seed)
    words = cfo.head_words(points)
    heads = [("zero", [0] * words), ("comb", comb_head(points, points // 16))]
    for trial in range(4):
        heads.append((f"random {trial}", [cfo.x_part(word) for word in random_words(rng, words)]))
        noise = qpsk_words(rng, words, 0.0, 0.0, 4.0)
        heads.append((f"noise {trial}", [cfo.x_part(word) for word in noise]))
        tone = qpsk_words(rng, words, rng.uniform(-0.125, 0.125), 16.0, 1.0)
        heads.append((f"tone {trial}", [cfo.x_part(word) for word in tone]))
    return heads


def test_share_off():
    # Check that r = 0 never marks and leaves the release 1.1 result
    marked_at_15 = 0
    for points in tables.POINTS_SUPPORTED:
        for name, words in share_heads(points, 21):
            count = cfo.head_words(points)
            plain = cfo.estimate(words, count, points)
            off = cfo.estimate(words, count, points, ratio=0)
            assert not plain.share_low and not off.share_low, (points, name)
            assert plain.ratio == 0 and off.frame_power == sum(off.power), (points, name)
            assert (off.status, off.inc, off.k) == (plain.status, plain.inc, plain.k)
            if name != "zero":
                assert off.status == cfo.STATUS_ESTIMATED, (points, name)
            marked_at_15 += cfo.estimate(words, count, points, ratio=15).share_low
    assert not cfo.share_low(0, (1 << 40) - 1, 0) and not cfo.share_low(0, 0, 0)

    # Check that the same heads do get marked at the largest ratio
    assert marked_at_15 >= 24, marked_at_15
    return marked_at_15


def test_share_equality():
    for points in tables.POINTS_SUPPORTED:
        count = cfo.head_words(points)
        for teeth in (points // 16, points // 8, points // 4, points // 2):
            ratio = 16 * teeth // points
            words = comb_head(points, teeth)
            result = cfo.estimate(words, count, points, ratio=ratio)
            assert 16 * result.power[result.k] == ratio * result.frame_power, (points, teeth)

            # Pass at equality and mark one step of r above it
            assert not result.share_low and result.status == cfo.STATUS_ESTIMATED
            assert result.inc == result.raw_inc
            above = cfo.estimate(words, count, points, ratio=ratio + 1)
            assert above.share_low and above.status == cfo.STATUS_MISSING, (points, teeth)
            assert above.inc == 0 and above.raw_inc == result.raw_inc
            assert (above.k, above.exponent, above.valid_count) == (result.k, result.exponent,
                                                                   count)

    # Check the rule on every ratio at equality
    for ratio in range(16):
        for frame_power in range(1, 200):
            if ratio * frame_power % 16 == 0:
                assert not cfo.share_low(ratio * frame_power // 16, frame_power, ratio)


def test_share_one_below():
    # Take the comb at r = 1 and add one small symbol, so that 16 (P[k] + 1) = S
    points = 64
    count = cfo.head_words(points)
    words = comb_head(points, points // 16, extra=(8, (5, 0)))
    result = cfo.estimate(words, count, points, ratio=1)
    assert 16 * (result.power[result.k] + 1) == result.frame_power, result.frame_power
    assert result.share_low and result.status == cfo.STATUS_MISSING and result.inc == 0

    # Check the rule one below equality on every ratio
    for ratio in range(1, 16):
        for frame_power in range(1, 200):
            if (ratio * frame_power - 1) % 16 == 0:
                assert cfo.share_low((ratio * frame_power - 1) // 16, frame_power, ratio)
            if ratio * frame_power % 16 == 0:
                assert cfo.share_low(ratio * frame_power // 16 - 1, frame_power, ratio)


def test_frame_power_width():
    # Check that the width check fails at 2^29
    points = 64
    assert cfo.frame_power_bits(points) == 29
    assert cfo.frame_power([(1 << 23) - 1] * points, points) < 1 << 29
    try:
        cfo.frame_power([1 << 23] * points, points)
    except OverflowError:
        pass
    else:
        raise AssertionError("S of 2^29 was accepted")

    # Check the largest S that full-scale heads reach at each length
    rng = random.Random(7)
    largest = 0
    for points in tables.POINTS_SUPPORTED:
        count = cfo.head_words(points)
        heads = [[cfo.pack_symbols([(-32, -32)] * 8)] * count, comb_head(points, points)]
        for _ in range(40):
            heads.append([cfo.pack_symbols([(rng.choice((-32, 31)), rng.choice((-32, 31))) for _ in range(8)])
                          for _ in range(count)])
        for head in heads:
            result = cfo.estimate(head, count, points, ratio=15)
            largest = max(largest, result.frame_power)
            assert result.frame_power < 1 << cfo.frame_power_bits(points)
            assert (16 * result.power[result.k]).bit_length() <= 33
            assert (15 * result.frame_power).bit_length() <= 33
    print(f"largest S of full-scale heads: {largest} (2^{largest.bit_length() - 1} to 2^{largest.bit_length()})")


def test_ratio_range():
    words = comb_head(64, 4)
    assert cfo.estimate(words, 8, 64, ratio=15).ratio == 15
    for ratio in (-1, 16, 1.0, None):
        try:
            cfo.estimate(words, 8, 64, ratio=ratio)
        except ValueError:
            pass
        else:
            raise AssertionError(f"ratio {ratio!r} was accepted")
    stimulus = gen_cases.Stimulus(64, random.Random(1))
    try:
        stimulus.burst(256, ratio=16)
    except ValueError:
        return
    raise AssertionError("a burst plan took ratio 16")


def share_stimulus():
    stimulus = gen_cases.Stimulus(64, random.Random(4))
    stimulus.idle(8)
    stimulus.burst(256, offset=0.02, amplitude=16.0, ratio=4)
    stimulus.burst(256, amplitude=0.0, noise=4.0, ratio=8)
    stimulus.burst(256, amplitude=0.0, noise=4.0)
    stimulus.burst(256, kind="zero", ratio=15)
    stimulus.burst(256, amplitude=0.0, noise=4.0, mode=gen_cases.MODE_DISABLED, ratio=15)
    stimulus.idle(4)
    return stimulus


def test_share_in_vectors():
    stimulus = share_stimulus()
    results, out = gen_cases.simulate(stimulus)
    assert [burst.ratio for burst in results] == [4, 8, 0, 15, 15]
    assert [burst.share_low for burst in results] == [False, True, False, False, False]
    statuses = [burst.status for burst in results]
    assert statuses == [cfo.STATUS_ESTIMATED, cfo.STATUS_MISSING, cfo.STATUS_ESTIMATED,
                        cfo.STATUS_MISSING, cfo.STATUS_MISSING], statuses

    # Check LAST_PEAK of the marked burst and of the refused one
    marked = results[1]
    assert marked.inc == 0 and marked.leave_inc == 0 and marked.valid_count == 8
    assert marked.last_peak == (marked.peak_bin | (marked.exponent << 8) | (8 << 12) | (1 << 18))
    assert results[0].last_peak >> 18 == 0 and results[4].last_peak == 0

    # Check that the marked burst leaves unchanged
    first = marked.start_cycle
    for cycle in range(first, first + 256):
        assert out[cycle] & ((1 << 192) - 1) == stimulus.data[cycle]

    # Check the extra fields of a run with ratios and their absence in one without
    lines = gen_cases.render(stimulus, results, out)["bursts"].splitlines()[1:]
    assert [line.split()[11:] for line in lines] == [["4", "0"], ["8", "1"], ["0", "0"],
                                                     ["f", "0"], ["f", "0"]], lines
    stimulus, results, out = gen_cases.build("edges", 64)
    lines = gen_cases.render(stimulus, results, out)["bursts"].splitlines()[1:]
    assert {len(line.split()) for line in lines} == {11}


def small_stimulus(points):
    accept = cfo.ACCEPT_SPACING[points]
    window = cfo.head_words(points)
    stimulus = gen_cases.Stimulus(points, random.Random(9))
    stimulus.burst(accept)
    stimulus.burst(accept - 1)
    stimulus.burst(3)
    stimulus.burst(window + 300, mode=gen_cases.MODE_FIXED, fixed_inc=0x3FFFF)
    stimulus.burst(256, mode=gen_cases.MODE_DISABLED)
    stimulus.burst(256, mode=gen_cases.MODE_NO_DEROTATION)
    return stimulus


def test_acceptance():
    for points in tables.POINTS_SUPPORTED:
        stimulus = small_stimulus(points)
        results, out = gen_cases.simulate(stimulus)
        statuses = [burst.status for burst in results]
        accepted = [burst.accepted for burst in results]

        # Accept at the spacing limit, refuse one cycle short of it
        assert accepted == [True, True, False, False, False, True], (points, accepted)
        assert statuses[3] == cfo.STATUS_FIXED and results[3].inc == -1
        assert statuses[4] == cfo.STATUS_MISSING and results[4].inc == 0
        assert results[5].status == cfo.STATUS_ESTIMATED and results[5].leave_inc == 0

        # Check that the short second burst cut its head window
        assert results[1].valid_count == cfo.head_words(points)
        cut = stimulus.bursts[2].start_cycle
        window, count = cfo.head_window(stimulus.valid, stimulus.start, stimulus.data,
                                        cut, points)
        assert count == 3 and window[3:] == [0] * (len(window) - 3)

        # Check that output words carry the burst tag and leave derotation off in mode 3
        first = results[5].start_cycle
        assert out[first] >> 192 == (0x3 << 8) | results[5].tag
        assert out[first + 1] & ((1 << 192) - 1) == stimulus.data[first + 1]


def test_descriptor_reuse():
    for points in tables.POINTS_SUPPORTED:
        stimulus = gen_cases.Stimulus(points, random.Random(12))
        gen_cases.reuse_run(stimulus)
        results, out = gen_cases.simulate(stimulus)
        latency = cfo.estimator_latency(points)
        size = 6
        assert len(results) == size * len(gen_cases.REUSE_GROUPS[points])
        for group in range(len(results) // size):
            first, fourth, legal = (results[group * size + index] for index in (0, 4, 5))
            assert first.accepted and fourth.accepted and legal.accepted, (points, group)
            assert not any(results[group * size + index].accepted for index in (1, 2, 3))

            # The fourth start takes the first burst's descriptor before its read
            assert first.leave_tag == fourth.tag and first.leave_source == group * size + 4
            assert first.tag != fourth.tag
            gap = fourth.start_cycle - first.start_cycle
            if gap < latency:
                # Two accepted bursts in flight, so the first result is never written
                assert first.status == cfo.STATUS_PENDING and first.inc == 0
                assert first.estimate_inc != fourth.inc, points
            else:
                assert first.status == cfo.STATUS_ESTIMATED and first.inc == first.estimate_inc
            if gap + latency + gen_cases.RESULT_LATE < gen_cases.READ_EARLY - gen_cases.UNSTABLE:
                assert first.leave_inc == fourth.inc != 0
            else:
                assert first.leave_inc == 0

            # The burst at the legal spacing leaves clean
            assert legal.start_cycle - fourth.start_cycle == gen_cases.BURST_SPACING
            assert legal.status == cfo.STATUS_ESTIMATED
            assert (legal.leave_tag, legal.leave_inc) == (legal.tag, legal.inc) != (legal.tag, 0)

            # Check that the east words carry the descriptor's tag and increment
            word = stimulus.data[first.start_cycle + 1]
            expected = cfo.derotate_word(word, first.leave_inc, 1)
            assert out[first.start_cycle + 1] == (1 << 201) | (first.leave_tag << 192) | expected

        # Three refused and one accepted spacing error in each group
        statuses = [burst.status for burst in results]
        assert statuses.count(cfo.STATUS_MISSING) == 3 * len(results) // size
        starts = [burst.start_cycle for burst in results]
        errors = sum(1 for a, b in zip(starts, starts[1:]) if b - a < gen_cases.MINIMUM_SPACING)
        assert errors == 4 * len(results) // size

    # A fourth start that meets the first result, and one that changes a descriptor at its read
    for fourth in (cfo.estimator_latency(64) - 2, 370):
        stimulus = gen_cases.Stimulus(64, random.Random(3))
        for _ in range(3):
            stimulus.burst(8)
        stimulus.burst(fourth - 24)
        stimulus.burst(600)
        try:
            gen_cases.simulate(stimulus)
        except gen_cases.StimulusError:
            continue
        raise AssertionError(f"a fourth start at {fourth} cycles was not refused")


def test_vectors_current():
    folder = ROOT / "tests" / "cases"
    assert gen_cases.main(["--check", "--out", str(folder)]) == 0

    # Show that the check fails on a changed vector
    with tempfile.TemporaryDirectory() as scratch:
        for extension in ("stim", "out", "bursts", "len"):
            shutil.copy(folder / f"edges.{extension}", scratch)
        path = pathlib.Path(scratch) / "edges.bursts"
        lines = path.read_text().splitlines(keepends=True)
        lines[1] = lines[1].replace(" 1 ", " 2 ", 1)
        path.write_text("".join(lines))
        assert gen_cases.main(["--check", "--only", "edges", "--out", scratch]) == 1


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        print(f"{name} ...", flush=True)
        try:
            value = function()
        except Exception as error:  # report every test, then fail
            failures += 1
            print(f"{name} FAILED: {type(error).__name__}: {error}", flush=True)
            continue
        if name == "test_review_case_1":
            print(f"  head window {value[0] * 512:.3f}/512, packed head {value[1] * 512:.3f}/512 "
                  "turn per symbol")
        if name == "test_share_off":
            print(f"  {value} of the same heads marked at r = 15")
        print(f"{name} passed", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
