# Peak share of clean and noise-only heads

import argparse
import math
import multiprocessing
import random
import sys
import zlib

from . import cfo
from .signal import qpsk_words, random_words

BENCH_NOISE = 1.0
BENCH_AMPLITUDES = (8.0, 24.0)

# Clean heads as (name, amplitude, noise, offset kind, counted for r)
# A line halfway between two bins of the fourth-power spectrum gives the
# smallest peak share, so those rows set the upper end of r. The workload row
# draws its offset as the workload run does, and the small amplitudes are those
# of the edges run, shown for reference only.
CLEAN_CASES = (
    ("halfway, A 8", 8.0, BENCH_NOISE, "halfway", True),
    ("halfway, A 16", 16.0, BENCH_NOISE, "halfway", True),
    ("halfway, A 24", 24.0, BENCH_NOISE, "halfway", True),
    ("halfway, A 8 to 24", None, BENCH_NOISE, "halfway", True),
    ("workload, A 8 to 24", None, BENCH_NOISE, "uniform", False),
    ("halfway, A 5, noise 0.5", 5.0, 0.5, "halfway", False),
    ("halfway, A 2.5, noise 0.3", 2.5, 0.3, "halfway", False),
    ("halfway, A 1.41, noise 0", 1.4142, 0.0, "halfway", False),
)

# Noise-only heads as (name, noise, counted for r)
# The bench's own noise, noise of the bench signal's power (sigma = A / sqrt 2)
# and uniformly random words, which have a fourth-power line at bin 0.
NOISE_CASES = (
    ("noise 1", BENCH_NOISE, True),
    ("noise 5.66 (A 8)", 8.0 / math.sqrt(2.0), True),
    ("noise 11.3 (A 16)", 16.0 / math.sqrt(2.0), True),
    ("noise 17.0 (A 24)", 24.0 / math.sqrt(2.0), True),
    ("random words", None, False),
)

LOW_POINT = 0.001
HIGH_POINT = 0.999
RATIOS_SHOWN = (1, 2, 3, 4)


def head_share(words, points):
    """P[k]/S of one full head as an exact pair, and the peak bin."""
    x_words = [cfo.x_part(word) for word in words]
    result = cfo.estimate(x_words, len(x_words), points)
    return result.power[result.k], result.frame_power, result.k


def clean_head(rng, points, amplitude, noise, offset_kind):
    if amplitude is None:
        amplitude = rng.uniform(*BENCH_AMPLITUDES)
    if offset_kind == "halfway":
        offset = (rng.randrange(-points // 2, points // 2) + 0.5) / (4 * points)
    else:
        offset = rng.uniform(-0.125, 0.125)
    return qpsk_words(rng, cfo.head_words(points), offset, amplitude, noise)


def noise_head(rng, points, noise):
    if noise is None:
        return random_words(rng, cfo.head_words(points))
    return qpsk_words(rng, cfo.head_words(points), 0.0, 0.0, noise)


def run_case(job):
    kind, points, index, heads = job
    rng = random.Random(zlib.crc32(f"share/{kind}/{points}/{index}".encode()))
    shares = []
    for _ in range(heads):
        if kind == "clean":
            _, amplitude, noise, offset_kind, _ = CLEAN_CASES[index]
            words = clean_head(rng, points, amplitude, noise, offset_kind)
        else:
            words = noise_head(rng, points, NOISE_CASES[index][1])
        shares.append(head_share(words, points))
    return job, shares


def nearest_rank(values, point):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(point * len(ordered)) - 1)]


def largest_passing_ratio(peak_power, frame_power):
    return min(15, 16 * peak_power // frame_power) if frame_power else 15


def counted_shares(jobs, done, points):
    """(P[k], S) of the counted clean heads and of the counted noise heads."""
    clean, noise = [], []
    for job in jobs:
        kind, length, index, _ = job
        if length != points:
            continue
        if kind == "clean" and CLEAN_CASES[index][4]:
            clean += [(peak, total) for peak, total, _ in done[job]]
        if kind == "noise" and NOISE_CASES[index][2]:
            noise += [(peak, total) for peak, total, _ in done[job]]
    return clean, noise


def margin_db(share, ratio):
    return 10.0 * math.log10(16.0 * share / ratio)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.share",
                                     description="Peak share P[k]/S of clean and noise-only heads.")
    parser.add_argument("--heads", type=int, default=2000, help="heads per case at 64 points")
    parser.add_argument("--heads-long", type=int, default=500,
                        help="heads per case at 128 and 256 points")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args(argv)

    # Build every case of every length
    jobs = []
    for points in cfo.POINTS_SUPPORTED:
        heads = args.heads if points == 64 else args.heads_long
        jobs += [("clean", points, index, heads) for index in range(len(CLEAN_CASES))]
        jobs += [("noise", points, index, heads) for index in range(len(NOISE_CASES))]
    print(f"share: {len(jobs)} cases on {args.workers} workers", flush=True)
    done = {}
    with multiprocessing.Pool(args.workers) as pool:
        for job, shares in pool.imap(run_case, jobs):
            done[job] = shares
            if job == [other for other in jobs if other[1] == job[1]][-1]:
                print(f"share: {job[1]} points done", flush=True)

    # Print the clean heads' smallest shares and the noise heads' largest
    print()
    print(f"{'N':>4}  {'head':<28} {'heads':>5}  {'P/S min':>8} {'P/S 0.1%':>9} "
          f"{'P/S 99.9%':>9} {'P/S max':>8}  {'r min':>5} {'r 0.1%':>6} {'r 99.9%':>7} "
          f"{'r max':>5}  {'k = 0':>6}")
    summary = {}
    for points in cfo.POINTS_SUPPORTED:
        for job in jobs:
            if job[1] != points:
                continue
            kind, _, index, heads = job
            shares = done[job]
            ratios = [peak / total if total else 0.0 for peak, total, _ in shares]
            passing = [largest_passing_ratio(peak, total) for peak, total, _ in shares]
            at_zero = sum(1 for _, _, k in shares if k == 0) / len(shares)
            if kind == "clean":
                name, counted = CLEAN_CASES[index][0], CLEAN_CASES[index][4]
            else:
                name, counted = NOISE_CASES[index][0], NOISE_CASES[index][2]
            mark = "" if counted else " *"
            print(f"{points:4d}  {name + mark:<28} {heads:5d}  {min(ratios):8.4f} "
                  f"{nearest_rank(ratios, LOW_POINT):9.4f} {nearest_rank(ratios, HIGH_POINT):9.4f} "
                  f"{max(ratios):8.4f}  {min(passing):5d} {nearest_rank(passing, LOW_POINT):6d} "
                  f"{nearest_rank(passing, HIGH_POINT):7d} {max(passing):5d}  {at_zero:6.1%}")
        summary[points] = counted_shares(jobs, done, points)
        print()
    print("* not counted for r. r is floor(16 P/S), the largest ratio that the head passes.")
    print("k = 0 is the fraction of heads whose peak is bin 0.")
    print()

    # Weigh each ratio by its margins and by the counted heads it misjudges
    print(f"{'N':>4}  {'r':>2}  {'clean margin':>12}  {'clean marked':>12}  "
          f"{'noise margin':>12}  {'noise passed':>12}")
    for points, (clean, noise) in summary.items():
        clean_low = min(peak / total for peak, total in clean)
        noise_high = max(peak / total for peak, total in noise)
        for ratio in RATIOS_SHOWN:
            marked = sum(1 for peak, total in clean if cfo.share_low(peak, total, ratio))
            passed = sum(1 for peak, total in noise if not cfo.share_low(peak, total, ratio))
            print(f"{points:4d}  {ratio:2d}  {margin_db(clean_low, ratio):9.2f} dB  "
                  f"{marked:5d} of {len(clean):<4d}  {-margin_db(noise_high, ratio):9.2f} dB  "
                  f"{passed:5d} of {len(noise):<4d}")
        print()
    print("A margin is 10 log10 of the smallest clean share over r/16, and of r/16 over the")
    print("largest noise share. A negative margin means that some counted head is misjudged.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
