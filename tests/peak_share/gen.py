# Peak-share bench vectors

import argparse
import math
import pathlib
import random
import sys
import zlib

sys.path.insert(0, str(pathlib.Path(__file__).absolute().parents[2]))

from model import cfo, gen_cases
from model.gen_cases import MODE_DISABLED, MODE_ESTIMATE, MODE_FIXED, Stimulus

POINTS = 64

# Ratio under test. At 64 points r = 3 marks every noise-only head of the model's
# peak-share table (python3 -m model.share) and keeps every clean one.
RATIO = 3

# Every burst is one start word, VALID_WORDS valid words and an invalid tail
BURST_CYCLES = 512
VALID_WORDS = 96

# Levels of the main bench vectors: amplitude 8 to 24 LSB with noise 1 LSB, and
# the noise-only heads at the bench noise and at the power of those signals
BENCH_AMPLITUDES = (8.0, 16.0, 24.0)
BENCH_NOISE = 1.0
NOISE_LEVELS = (1.0, 8.0 / math.sqrt(2.0), 16.0 / math.sqrt(2.0), 24.0 / math.sqrt(2.0))

# Clean lines halfway between two bins of the fourth-power spectrum, in bins
HALFWAY_BINS = (-31.5, -16.5, -7.5, -0.5, 0.5, 9.5, 20.5, 31.5)

# Heads whose fourth power repeats with a short period, so that few bins hold all
# the power and 16 P[k] = r S holds exactly. Each entry is (name, period pattern,
# symbol scale, r at equality). Scaled to a largest magnitude of 16 (E = 4), a
# pattern of small symbols keeps the FFT input of the unscaled one.
EQUAL_HEADS = (
    ("period 16, k 8", [(-1, -1)] + [(0, 0)] * 3 + [(0, 1)] + [(0, 0)] * 7 + [(-1, 0)] + [(0, 0)] * 3,
     16, 2),
    ("period 8, k 16", [(-1, 0), (0, 0), (0, 0), (-1, 0), (-1, 0), (0, 0), (-1, 1), (-1, 0)], 16, 4),
    ("period 4, k 32", [(0, 0), (1, -1), (-2, 0), (1, -1)], 8, 8),
    ("period 2, k 0", [(1, 0), (0, 0)], 16, 8),
    ("period 8, k 0", [(0, 0), (0, 0), (0, 0), (-1, -1), (0, 0), (0, 0), (-1, -1), (-1, -1)], 16, 6),
    ("period 8, k 0, 7 of 8", [(0, 0)] + [(-1, -1)] * 7, 16, 14),
    ("comb of 4", [(31, 0)] + [(0, 0)] * 15, 1, 1),
)

# Comb of four teeth with one small symbol between them, so that 16 (P[k] + 1) = S
ONE_BELOW = ("comb of 4, one below", 8, (5, 0))

# The bench holds rst_adc_n over most of this burst, long enough for its reads
ADC_RESET_SPACING = 448


class CaseError(ValueError):
    """The vectors would not show what the run is for."""


# Share plan lines: first value, value and number of PEAK_SHARE writes

def share_line(value=None, first=None):
    if value is None:
        return 0
    if first is None:
        return (value << 4) | 1
    return (first << 8) | (value << 4) | 2


class Run:
    def __init__(self, name):
        self.name = name
        self.stimulus = Stimulus(POINTS, random.Random(zlib.crc32(f"peak_share/{name}".encode())))
        self.writes = []
        self.notes = []

    def burst(self, ratio, write=None, first=None, head=None, invalid=(), mode=MODE_ESTIMATE,
              fixed_inc=0, cycles=BURST_CYCLES, **kind):
        """Append one burst and the PEAK_SHARE writes made after the previous start word."""
        index = len(self.stimulus.bursts)
        start = self.stimulus.cycle()
        gaps = set(invalid) | set(range(VALID_WORDS, cycles))
        self.stimulus.burst(cycles, ratio=ratio, invalid=sorted(gaps), mode=mode,
                            fixed_inc=fixed_inc, **kind)
        if head is not None:
            for offset, word in enumerate(head):
                if offset not in gaps:
                    self.stimulus.data[start + offset] = word
        self.writes.append(share_line(write, first))
        return index

    def clean(self, ratio, offset, amplitude, noise=BENCH_NOISE, **options):
        return self.burst(ratio, offset=offset, amplitude=amplitude, noise=noise, **options)

    def noise(self, ratio, sigma, **options):
        return self.burst(ratio, offset=0.0, amplitude=0.0, noise=sigma, **options)

    def pattern(self, ratio, pattern, scale, **options):
        return self.burst(ratio, head=pattern_words(pattern, scale), kind="zero", **options)

    def build(self):
        self.results, self.out = gen_cases.simulate(self.stimulus)
        return self


def pattern_words(pattern, scale, words=VALID_WORDS, extra=None):
    """Words whose X and Y symbols repeat the pattern, times scale, from symbol 0."""
    symbols = [(i * scale, q * scale) for i, q in pattern]
    period = len(symbols)
    result = []
    for word in range(words):
        lane = [symbols[(8 * word + j) % period] for j in range(8)]
        if extra is not None and word == extra[0] // 8:
            lane[extra[0] % 8] = extra[1]
        result.append(cfo.pack_symbols(lane + lane))
    return result


def head_result(words, ratio):
    x_words = [cfo.x_part(word) for word in words[:cfo.head_words(POINTS)]]
    return cfo.estimate(x_words, len(x_words), POINTS, ratio=ratio)


def share(run, index):
    """16 P[k] / S of a burst's head window, as the model computes it."""
    stimulus = run.stimulus
    words, count = cfo.head_window(stimulus.valid, stimulus.start, stimulus.data,
                                   stimulus.bursts[index].start_cycle, POINTS)
    result = cfo.estimate(words, count, POINTS, ratio=run.results[index].ratio)
    return 16 * result.power[result.k] / result.frame_power


def halfway(bins):
    return bins / (4 * POINTS)


def require(condition, message):
    if not condition:
        raise CaseError(message)


# Checks on the model's results

def expect(run, index, share_low=None, status=None, nonzero=False):
    burst = run.results[index]
    what = f"{run.name} burst {index}"
    if share_low is not None:
        require(burst.share_low == share_low,
                f"{what}: the model gives share_low {int(burst.share_low)}, the run needs {int(share_low)}")
    if status is not None:
        require(burst.status == status, f"{what}: the model gives status {burst.status}, the run needs {status}")
    if nonzero:
        require(burst.inc != 0, f"{what}: the estimate is 0, so the east port cannot tell it from missing")


# Runs

def noise_run():
    run = Run("noise")
    run.stimulus.idle(8)
    noise = []
    first = True
    for sigma in NOISE_LEVELS:
        for _ in range(3):
            noise.append(run.noise(RATIO, sigma, write=RATIO if first else None))
            first = False
        run.clean(RATIO, None, None)

    # Sparse noise head, all-zero head, then a clean head to close
    noise.append(run.noise(RATIO, NOISE_LEVELS[1], invalid=range(3, 8)))
    zero = run.burst(RATIO, kind="zero")
    run.clean(RATIO, None, 16.0)
    run.stimulus.idle(4)
    run.build()
    for index in noise:
        expect(run, index, share_low=True, status=cfo.STATUS_MISSING)
    expect(run, zero, share_low=False, status=cfo.STATUS_MISSING)
    run.notes.append(f"largest 16 P[k] / S of the noise heads {max(share(run, index) for index in noise):.3f}")
    return run


def worst_bin_run():
    run = Run("worst_bin")
    run.stimulus.idle(8)
    counted = []
    controls = []
    first = True
    for amplitude, noise in [(level, BENCH_NOISE) for level in BENCH_AMPLITUDES] + [(5.0, 0.5)]:
        for bins in HALFWAY_BINS:
            counted.append(run.clean(RATIO, halfway(bins), amplitude, noise, write=RATIO if first else None))
            first = False

        # Noise-only control, which the same ratio must mark
        controls.append(run.noise(RATIO, NOISE_LEVELS[0]))

    # Edge-run amplitudes, judged as the model gives them
    low = []
    for amplitude, noise in ((2.5, 0.3), (1.4142, 0.0)):
        for bins in (-7.5, 20.5):
            low.append((run.clean(RATIO, halfway(bins), amplitude, noise), amplitude, noise, bins))
    run.stimulus.idle(4)
    run.build()
    for index in counted:
        expect(run, index, share_low=False, status=cfo.STATUS_ESTIMATED)
    for index in controls:
        expect(run, index, share_low=True)
    run.notes.append(f"smallest 16 P[k] / S of the clean heads {min(share(run, index) for index in counted):.3f}")
    for index, amplitude, noise, bins in low:
        run.notes.append(f"burst {index}, amplitude {amplitude}, noise {noise}, line at bin {bins}: "
                         f"16 P[k] / S {share(run, index):.3f}, share_low {int(run.results[index].share_low)}")
    return run


def equality_run():
    run = Run("equality")
    run.stimulus.idle(8)
    checks = []
    for name, pattern, scale, ratio in EQUAL_HEADS:
        result = head_result(pattern_words(pattern, scale), ratio)
        require(16 * result.power[result.k] == ratio * result.frame_power,
                f"{name}: 16 P[k] = {16 * result.power[result.k]}, r S = {ratio * result.frame_power}")
        passed = run.pattern(ratio, pattern, scale, write=ratio)
        marked = run.pattern(ratio + 1, pattern, scale, write=ratio + 1)
        run.notes.append(f"{name}: k {result.k}, 16 P[k] = {ratio} S = {16 * result.power[result.k]}, "
                         f"inc {result.raw_inc}")
        checks += [(passed, False), (marked, True)]

    # One LSB of power below equality at r = 1
    name, position, symbol = ONE_BELOW
    words = pattern_words([(31, 0)] + [(0, 0)] * 15, 1, extra=(position, symbol))
    result = head_result(words, 1)
    require(16 * (result.power[result.k] + 1) == result.frame_power, f"{name}: not one below equality")
    below = run.burst(1, write=1, head=words, kind="zero")
    checks.append((below, True))
    run.stimulus.idle(4)
    run.build()
    for index, low in checks:
        expect(run, index, share_low=low, status=cfo.STATUS_MISSING if low else cfo.STATUS_ESTIMATED)
    return run


def change_run():
    run = Run("change")
    run.stimulus.idle(8)
    period8 = EQUAL_HEADS[1]
    period16 = EQUAL_HEADS[0]

    # Each later ratio is written after the previous start word, while that result
    # is in flight, with another value written just before it
    plan = [
        ("pattern", period8, 4, None, False),
        ("pattern", period8, 5, 10, True),
        ("pattern", period8, 4, 11, False),
        ("noise", None, 3, 12, True),
        ("noise", None, 0, 15, False),
        ("noise", None, 3, 12, True),
        ("pattern", period16, 2, 13, False),
        ("pattern", period16, 3, 12, True),
    ]
    for index, (kind, head, ratio, first, low) in enumerate(plan):
        write = dict(write=ratio, first=first)
        if kind == "pattern":
            run.pattern(ratio, head[1], head[2], **write)
        else:
            run.noise(ratio, NOISE_LEVELS[index % len(NOISE_LEVELS)], **write)
    run.stimulus.idle(4)
    run.build()
    for index, (_, _, _, _, low) in enumerate(plan):
        expect(run, index, share_low=low, nonzero=not low)
    return run


def reset_cfg_run():
    run = Run("reset_cfg")
    run.stimulus.idle(8)

    # Marked before, in flight at and during rst_cfg_n, off after it, then on again
    run.noise(RATIO, NOISE_LEVELS[1], write=RATIO)
    run.noise(RATIO, NOISE_LEVELS[2])
    run.noise(RATIO, NOISE_LEVELS[3])
    run.noise(0, NOISE_LEVELS[1])
    run.noise(RATIO, NOISE_LEVELS[2], write=RATIO)
    run.clean(RATIO, halfway(-7.5), 8.0)
    run.stimulus.idle(4)
    run.build()
    for index in (0, 1, 2, 4):
        expect(run, index, share_low=True)
    expect(run, 3, share_low=False, nonzero=True)
    expect(run, 5, share_low=False, nonzero=True)
    return run


def reset_adc_run():
    run = Run("reset_adc")
    run.stimulus.idle(8)

    # The burst in flight at rst_adc_n is lost, the one in the reload window takes
    # r = 0 and the later ones take the reloaded PEAK_SHARE
    run.noise(RATIO, NOISE_LEVELS[1], write=RATIO)
    run.noise(RATIO, NOISE_LEVELS[2], cycles=ADC_RESET_SPACING)
    run.noise(0, NOISE_LEVELS[3])
    run.noise(RATIO, NOISE_LEVELS[1])
    run.clean(RATIO, halfway(9.5), 8.0)
    run.noise(RATIO, NOISE_LEVELS[2])
    run.stimulus.idle(4)
    run.build()
    for index in (0, 1, 3, 5):
        expect(run, index, share_low=True)
    expect(run, 2, share_low=False, nonzero=True)
    expect(run, 4, share_low=False, nonzero=True)
    return run


def regs_run():
    run = Run("regs")
    run.stimulus.idle(8)
    top = 15
    run.noise(top, NOISE_LEVELS[2], write=top)
    run.clean(top, 8 / (4 * POINTS), 16.0, noise=0.0)
    run.noise(top, NOISE_LEVELS[1], invalid=range(3, 8))
    run.burst(top, kind="zero")
    run.noise(top, NOISE_LEVELS[1], mode=MODE_DISABLED)
    run.noise(top, NOISE_LEVELS[1], mode=MODE_FIXED, fixed_inc=0x02468)
    run.noise(1, NOISE_LEVELS[0], write=1)
    run.noise(0, NOISE_LEVELS[0], write=0)
    run.stimulus.idle(4)
    run.build()
    expect(run, 0, share_low=True)
    expect(run, 2, share_low=True, status=cfo.STATUS_MISSING)
    expect(run, 3, share_low=False, status=cfo.STATUS_MISSING)
    expect(run, 4, share_low=False, status=cfo.STATUS_MISSING)
    expect(run, 5, share_low=False, status=cfo.STATUS_FIXED)
    expect(run, 7, share_low=False, status=cfo.STATUS_ESTIMATED, nonzero=True)
    run.notes.append(f"on-bin tone at r = 15: share_low {int(run.results[1].share_low)}")
    run.notes.append(f"noise at r = 1: share_low {int(run.results[6].share_low)}")
    return run


def ratio_off_run():
    run = Run("ratio_off")
    run.stimulus.idle(8)
    for sigma in NOISE_LEVELS[:2]:
        run.noise(0, sigma)
    run.clean(0, halfway(-16.5), 8.0)
    name, pattern, scale, _ = EQUAL_HEADS[0]
    run.pattern(0, pattern, scale)
    run.noise(0, NOISE_LEVELS[1], invalid=range(3, 8))
    run.burst(0, kind="zero")
    run.stimulus.idle(4)
    run.build()
    for index in range(len(run.results)):
        expect(run, index, share_low=False)
    for index in (0, 1, 2, 3):
        expect(run, index, status=cfo.STATUS_ESTIMATED, nonzero=True)
    return run


RUNS = {
    "noise": noise_run,
    "worst_bin": worst_bin_run,
    "equality": equality_run,
    "change": change_run,
    "reset_cfg": reset_cfg_run,
    "reset_adc": reset_adc_run,
    "regs": regs_run,
    "ratio_off": ratio_off_run,
}


def files(run):
    texts = gen_cases.render(run.stimulus, run.results, run.out)
    texts["share"] = "".join(f"{line:03x}\n" for line in run.writes)
    return texts


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 tests/peak_share/gen.py",
                                     description="Write or check the peak-share bench vectors.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--only", action="append", choices=sorted(RUNS), help="run to write")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    folder = pathlib.Path(args.out)
    stale = 0
    print(f"peak_share: N = {POINTS}, r = {RATIO}", flush=True)
    for name in args.only or RUNS:
        try:
            run = RUNS[name]()
        except (CaseError, gen_cases.StimulusError) as error:
            print(f"peak_share: {name}: {error}")
            return 1
        print(gen_cases.summary(name, run.stimulus, run.results), flush=True)
        for note in run.notes:
            print(f"  {note}")
        for extension, text in files(run).items():
            path = folder / f"{name}.{extension}"
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    print(f"peak_share: {path} is missing or differs from the generator")
                    stale += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    if args.check:
        print("peak_share: vectors are up to date" if not stale else f"peak_share: {stale} files differ")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
