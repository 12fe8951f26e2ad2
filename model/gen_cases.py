# Test vector generator

import argparse
import pathlib
import random
import sys
import zlib
from dataclasses import dataclass

from . import cfo
from .signal import constant_words, qpsk_words, random_words

BURST_SPACING = 256
REGS_SPACING = 768
MINIMUM_SPACING = 256

# Missing bursts that take ADC_MISSING past bit 7, closer than the legal spacing
# but far enough apart that the fourth start after a burst comes after its read
MISSING_TAIL = 130
MISSING_SPACING = 104

# Burst table timing in clk_adc cycles after a start word
# A start word writes its descriptor within START_LATE cycles and a result lands
# up to RESULT_LATE cycles after EST_LATENCY, behind the ingress and table
# registers. The read side reads the start word READ_EARLY to READ_LATE cycles
# after it entered, and a descriptor change within UNSTABLE cycles of that read
# leaves the burst's tag and increment undefined, so no stimulus may put one there.
START_LATE = 4
RESULT_LATE = 10
READ_EARLY = 372
READ_LATE = 392
UNSTABLE = 10

# Reuse groups as (step, fourth) per FFT length
# Three refused starts follow the first one step apart, and the fourth start
# after the first comes `fourth` cycles after it and takes the first burst's
# descriptor before its read. From group to group it comes while the first
# result is still in flight, after that result, and so late that its own
# result lands only after the first burst's read. The values keep every start
# and result clear of the windows that the burst table model refuses.
REUSE_GROUPS = {
    64: ((8, 88), (8, 170), (24, 300)),
    128: ((16, 165), (16, 230), (40, 300)),
    256: ((32, 200), (32, 345), (60, 345)),
}
REUSE_GAP = 512

# Controls per burst mode: (est_enable, fixed_enable, derotate_enable)
MODE_ESTIMATE = 0
MODE_DISABLED = 1
MODE_FIXED = 2
MODE_NO_DEROTATION = 3
MODE_CONTROLS = {
    MODE_ESTIMATE: (1, 0, 1),
    MODE_DISABLED: (0, 0, 1),
    MODE_FIXED: (1, 1, 1),
    MODE_NO_DEROTATION: (1, 0, 0),
}


@dataclass
class BurstPlan:
    start_cycle: int
    tag: int
    mode: int
    fixed_inc: int
    offset: float
    ratio: int = 0


@dataclass
class BurstResult:
    start_cycle: int
    tag: int
    inc: int
    status: int
    peak_bin: int
    exponent: int
    valid_count: int
    mode: int
    fixed_inc: int
    accepted: bool
    offset: float
    start_status: int = cfo.STATUS_MISSING
    start_inc: int = 0
    estimate_status: int = cfo.STATUS_MISSING
    estimate_inc: int = 0
    leave_tag: int = 0
    leave_inc: int = 0
    leave_source: int = -1
    ratio: int = 0
    share_low: bool = False

    @property
    def last_peak(self):
        """LAST_PEAK after this burst's completion."""
        return (self.peak_bin | (self.exponent << 8) | (self.valid_count << 12)
                | (int(self.share_low) << 18))


class StimulusError(ValueError):
    """The stimulus meets a case whose outcome the interface leaves open."""


@dataclass
class Descriptor:
    tag: int = 0
    inc: int = 0
    status: int = cfo.STATUS_MISSING
    in_flight: int = 0
    source: int = -1


class Stimulus:
    def __init__(self, points, rng):
        self.points = points
        self.rng = rng
        self.valid = []
        self.start = []
        self.tag = []
        self.data = []
        self.bursts = []

    def cycle(self):
        return len(self.data)

    def idle(self, cycles, valid=0):
        """Idle words, or valid words outside any burst when valid is set."""
        words = random_words(self.rng, cycles) if valid else [0] * cycles
        for word in words:
            self.valid.append(valid)
            self.start.append(0)
            self.tag.append(0)
            self.data.append(word)

    def burst(self, length, offset=None, amplitude=None, noise=1.0, mode=MODE_ESTIMATE,
              fixed_inc=0, invalid=(), kind="qpsk", level=0, start_flags=(), tag_noise=False,
              ratio=0):
        """Append one burst; invalid lists word indices that are sent invalid.

        ratio is the PEAK_SHARE value that the burst takes at its start word.
        """
        cfo.check_ratio(ratio)
        rng = self.rng
        if offset is None:
            offset = rng.uniform(-0.125, 0.125)
        if amplitude is None:
            amplitude = rng.uniform(8.0, 24.0)
        if kind == "qpsk":
            words = qpsk_words(rng, length, offset, amplitude, noise)
        elif kind == "constant":
            words = constant_words(length, level, level)
        elif kind == "zero":
            words = constant_words(length, 0, 0)
        elif kind == "impulse":
            # Clear the head's X symbols but the first, which takes (level, 0)
            words = qpsk_words(rng, length, offset, amplitude, noise)
            x_mask = (1 << cfo.X_BITS) - 1
            for index in range(min(length, cfo.head_words(self.points))):
                words[index] &= ~x_mask
            words[0] |= cfo.pack_symbols([(level, 0)])
        else:
            raise ValueError(f"unknown burst kind {kind}")
        garbage = random_words(rng, length)
        tag = rng.randrange(256)
        self.bursts.append(BurstPlan(self.cycle(), tag, mode, fixed_inc, offset, ratio))
        invalid = set(invalid)
        for index in range(length):
            is_valid = index == 0 or index not in invalid
            self.valid.append(1 if is_valid else 0)
            self.start.append(1 if index == 0 or index in start_flags else 0)
            if is_valid:
                self.data.append(words[index])
                other = tag ^ 0xFF if tag_noise and index else tag
                self.tag.append(other)
            else:
                self.data.append(garbage[index])
                self.tag.append(rng.randrange(256) if tag_noise else 0)


def simulate(stimulus):
    """Burst results and expected east words, assuming no reset."""
    points = stimulus.points
    valid, start, data = stimulus.valid, stimulus.start, stimulus.data
    starts = [cycle for cycle in range(len(data)) if valid[cycle] and start[cycle]]
    plans = {plan.start_cycle: plan for plan in stimulus.bursts}
    if sorted(plans) != starts:
        raise AssertionError("burst plans and start words disagree")

    # Apply the acceptance rule and estimate each accepted head
    results = []
    last_accepted = None
    for start_cycle in starts:
        plan = plans[start_cycle]
        est_enable, fixed_enable, _ = MODE_CONTROLS[plan.mode]
        accepted = bool(est_enable and not fixed_enable and
                        (last_accepted is None or
                         start_cycle - last_accepted >= cfo.ACCEPT_SPACING[points]))
        burst = BurstResult(start_cycle, plan.tag, 0, cfo.STATUS_MISSING, 0, 0, 0, plan.mode,
                            plan.fixed_inc, accepted, plan.offset, ratio=plan.ratio)
        if accepted:
            last_accepted = start_cycle
            words, burst.valid_count = cfo.head_window(valid, start, data, start_cycle, points)
            result = cfo.estimate(words, burst.valid_count, points, ratio=plan.ratio)
            burst.peak_bin, burst.exponent = result.k, result.exponent
            burst.share_low = result.share_low
            burst.start_status = cfo.STATUS_PENDING
            burst.estimate_status, burst.estimate_inc = result.status, result.inc
        elif fixed_enable:
            burst.start_status = cfo.STATUS_FIXED
            burst.start_inc = cfo.signed(plan.fixed_inc, cfo.INC_BITS)
        burst.status, burst.inc = burst.start_status, burst.start_inc
        results.append(burst)

    burst_table(results, points)

    out = [0] * len(data)
    for number, burst in enumerate(results):
        end = starts[number + 1] if number + 1 < len(starts) else len(data)
        for cycle in range(burst.start_cycle, end):
            if not valid[cycle]:
                continue
            word = cfo.derotate_word(data[cycle], burst.leave_inc, cycle - burst.start_cycle)
            first = 1 if cycle == burst.start_cycle else 0
            out[cycle] = (1 << 201) | (first << 200) | (burst.leave_tag << 192) | word
    return results, out


def burst_table(results, points):
    """Complete each burst's descriptor and give the tag and increment it leaves with.

    Burst n (from 0) of a run carries burst number n + 1 modulo 4. The result
    of an accepted burst lands only while its descriptor is pending with one
    accepted burst in flight, so a result never lands once a later start has
    taken the descriptor. A burst takes the descriptor as it stands at its
    read. StimulusError reports a start and a result on one descriptor whose
    order is not certain, or a change too close to a read.
    """
    latency = cfo.estimator_latency(points)
    entries = {}
    for number, burst in enumerate(results):
        entry = entries.setdefault((number + 1) % cfo.DESCRIPTORS, [])
        entry.append((burst.start_cycle, burst.start_cycle + START_LATE, "start", number))
        if burst.accepted:
            ready = burst.start_cycle + latency
            entry.append((ready, ready + RESULT_LATE, "result", number))

    for index, events in sorted(entries.items()):
        events.sort()
        for first, second in zip(events, events[1:]):
            if first[1] >= second[0]:
                raise StimulusError(
                    f"descriptor {index}: the {first[2]} of burst {first[3]} and the {second[2]} "
                    f"of burst {second[3]} meet, so their order is free")

        # Replay the writes, keeping the span and contents of each change
        descriptor = Descriptor()
        changes = []
        for early, late, kind, number in events:
            burst = results[number]
            if kind == "start":
                descriptor.tag = burst.tag
                descriptor.status, descriptor.inc = burst.start_status, burst.start_inc
                descriptor.source = number
                descriptor.in_flight += 1 if burst.accepted else 0
            else:
                lands = descriptor.status == cfo.STATUS_PENDING and descriptor.in_flight == 1
                descriptor.in_flight -= 1
                if not lands:
                    continue
                descriptor.status, descriptor.inc = burst.estimate_status, burst.estimate_inc
                burst.status, burst.inc = burst.estimate_status, burst.estimate_inc
            changes.append((early, late, Descriptor(descriptor.tag, descriptor.inc,
                                                    descriptor.status, 0, descriptor.source)))

        # Read each burst's descriptor, away from every change
        for early, _, kind, number in events:
            if kind != "start":
                continue
            burst = results[number]
            low = early + READ_EARLY - UNSTABLE
            high = early + READ_LATE + UNSTABLE
            held = None
            for change_early, change_late, contents in changes:
                if change_early <= high and change_late >= low:
                    raise StimulusError(
                        f"descriptor {index} changes at cycle {change_early} within {UNSTABLE} "
                        f"cycles of the read of burst {number} (start word at {early}), "
                        "where its tag and increment are undefined")
                if change_late < low:
                    held = contents
            _, _, derotate_enable = MODE_CONTROLS[burst.mode]
            complete = held.status in (cfo.STATUS_ESTIMATED, cfo.STATUS_FIXED)
            burst.leave_tag = held.tag
            burst.leave_inc = held.inc if derotate_enable and complete else 0
            burst.leave_source = held.source


# Runs

def workload_run(stimulus, bursts):
    stimulus.idle(8)
    for _ in range(bursts):
        stimulus.burst(BURST_SPACING)
    stimulus.idle(4)


def gaps_run(stimulus):
    points = stimulus.points
    window = cfo.head_words(points)
    accept = cfo.ACCEPT_SPACING[points]
    minimum = cfo.minimum_valid_words(points)

    # Drop valid words that come before the first start
    stimulus.idle(4)
    stimulus.idle(4, valid=1)

    # Invalid words after the head and a start flag on an invalid word
    stimulus.burst(BURST_SPACING, invalid=list(range(40, 46)) + [50], start_flags=(50,),
                   tag_noise=True)

    # One invalid word in the middle of the head at 1/64 turn per symbol
    stimulus.burst(BURST_SPACING, offset=1.0 / 64.0, invalid=(window // 2,), tag_noise=True)

    # One valid word short of the minimum, and a long gap after the head
    short_head = [index for index in range(window) if index % 2 or index >= 2 * (minimum - 1)]
    stimulus.burst(BURST_SPACING, invalid=short_head + list(range(window, window + 100)),
                   tag_noise=True)

    # Exactly the minimum number of valid words
    stimulus.burst(BURST_SPACING, invalid=[index for index in range(window) if index % 2],
                   tag_noise=True)

    # Clean burst at the legal spacing after the gappy ones
    stimulus.burst(BURST_SPACING)

    # Burst shorter than the head, the next start inside its window
    stimulus.burst(window * 5 // 8)
    stimulus.burst(384)

    # Spacings of 384 and 256
    stimulus.burst(384)
    stimulus.burst(BURST_SPACING)

    # Acceptance at exactly the spacing limit and one cycle short of it
    stimulus.burst(accept)
    stimulus.burst(accept - 1)
    stimulus.burst(BURST_SPACING)
    stimulus.burst(BURST_SPACING)

    # Missing heads at a close spacing, all-zero ones and ones a valid word short
    for index in range(MISSING_TAIL):
        if index % 2:
            stimulus.burst(MISSING_SPACING, kind="zero")
        else:
            stimulus.burst(MISSING_SPACING, invalid=short_head)
    stimulus.idle(4)


def edges_run(stimulus):
    points = stimulus.points
    quarter_bin = 1.0 / (4 * points)
    stimulus.idle(8)

    # Offsets near and at the ends of the range
    stimulus.burst(BURST_SPACING, offset=0.12422, amplitude=16.0)
    stimulus.burst(BURST_SPACING, offset=-0.12422, amplitude=16.0)
    stimulus.burst(BURST_SPACING, offset=-0.125, amplitude=16.0)

    # Tone halfway between two bins, zero and small offsets
    stimulus.burst(BURST_SPACING, offset=(points // 8 + 0.5) * quarter_bin, amplitude=16.0)
    stimulus.burst(BURST_SPACING, offset=0.0, amplitude=16.0)
    stimulus.burst(BURST_SPACING, offset=-0.0003, amplitude=16.0)

    # All-zero burst and full-scale symbols
    stimulus.burst(BURST_SPACING, kind="zero")
    stimulus.burst(BURST_SPACING, kind="constant", level=-32)
    stimulus.burst(BURST_SPACING, offset=0.05, amplitude=46.0)

    # Small amplitudes for the low block exponents
    stimulus.burst(BURST_SPACING, offset=0.03, amplitude=1.4142, noise=0.0)
    stimulus.burst(BURST_SPACING, offset=-0.07, amplitude=2.5, noise=0.3)
    stimulus.burst(BURST_SPACING, offset=0.09, amplitude=5.0, noise=0.5)

    # A lone head symbol makes every bin equal, so den = 0 with a nonzero peak
    stimulus.burst(BURST_SPACING, kind="impulse", level=31)

    # Peaks at bins N - 1 and N/2 - 1, whose neighbours lie in the other bin macro
    stimulus.burst(BURST_SPACING, offset=-quarter_bin, amplitude=16.0)
    stimulus.burst(BURST_SPACING, offset=(points // 2 - 1) * quarter_bin, amplitude=16.0)
    stimulus.idle(4)


def regs_run(stimulus):
    plan = [
        (MODE_ESTIMATE, 0),
        (MODE_DISABLED, 0),
        (MODE_FIXED, 0x01000),
        (MODE_NO_DEROTATION, 0),
        (MODE_ESTIMATE, 0),
        (MODE_FIXED, (-0x12345) & 0x3FFFF),
        (MODE_DISABLED, 0),
        (MODE_ESTIMATE, 0),
    ]
    stimulus.idle(8)
    for mode, fixed_inc in plan:
        stimulus.burst(REGS_SPACING, mode=mode, fixed_inc=fixed_inc)
    stimulus.idle(4)


def reuse_run(stimulus):
    stimulus.idle(8)
    for step, fourth in REUSE_GROUPS[stimulus.points]:
        # First start, three refused ones and the fourth after the first
        for _ in range(3):
            stimulus.burst(step)
        stimulus.burst(fourth - 3 * step)
        stimulus.burst(BURST_SPACING)

        # Start at the legal spacing, then a gap that keeps its descriptor until its read
        stimulus.burst(REUSE_GAP)
    stimulus.idle(4)


RUNS = {
    "workload": lambda stimulus: workload_run(stimulus, 48),
    "gaps": gaps_run,
    "edges": edges_run,
    "reset_adc": lambda stimulus: workload_run(stimulus, 24),
    "reset_dsp": lambda stimulus: workload_run(stimulus, 24),
    "reset_cfg": lambda stimulus: workload_run(stimulus, 24),
    "regs": regs_run,
    "phase_a": lambda stimulus: workload_run(stimulus, 12),
    "phase_b": lambda stimulus: workload_run(stimulus, 12),
    "slip": lambda stimulus: workload_run(stimulus, 12),
    "test_modes": lambda stimulus: workload_run(stimulus, 6),
    "reuse": reuse_run,
}


def build(name, points):
    seed = zlib.crc32(f"{name}/{points}".encode())
    stimulus = Stimulus(points, random.Random(seed))
    RUNS[name](stimulus)
    results, out = simulate(stimulus)
    return stimulus, results, out


# Files

def stim_word(valid, start, tag, data):
    return (valid << 201) | (start << 200) | (tag << 192) | data


def render(stimulus, results, out):
    stim_lines = [f"{stim_word(*fields):052x}\n" for fields in
                  zip(stimulus.valid, stimulus.start, stimulus.tag, stimulus.data)]
    out_lines = [f"{word:052x}\n" for word in out]
    burst_lines = [f"count {len(results)}\n"]

    # Add the ratio and share_low fields only to runs that set a ratio, so the
    # vectors of runs without the peak-share test keep their eleven fields.
    share = any(burst.ratio for burst in results)
    for burst in results:
        line = (f"{burst.start_cycle:05x} {burst.tag:02x} {burst.inc & 0x3FFFF:05x} "
                f"{burst.status:x} {burst.peak_bin:02x} {burst.exponent:x} "
                f"{burst.valid_count:02x} {burst.mode:x} {burst.fixed_inc:05x} "
                f"{burst.leave_tag:02x} {burst.leave_inc & 0x3FFFF:05x}")
        if share:
            line += f" {burst.ratio:x} {int(burst.share_low):x}"
        burst_lines.append(line + "\n")
    return {
        "stim": "".join(stim_lines),
        "out": "".join(out_lines),
        "bursts": "".join(burst_lines),
        "len": f"{len(stimulus.data)}\n",
    }


def summary(name, stimulus, results):
    starts = [burst.start_cycle for burst in results]
    spacing_errors = sum(1 for first, second in zip(starts, starts[1:])
                         if second - first < MINIMUM_SPACING)
    counts = {status: sum(1 for burst in results if burst.status == status)
              for status in (cfo.STATUS_ESTIMATED, cfo.STATUS_MISSING, cfo.STATUS_FIXED)}
    dropped = sum(1 for burst in results if burst.status == cfo.STATUS_PENDING)
    reused = sum(1 for number, burst in enumerate(results) if burst.leave_source != number)
    text = (f"{name}: {len(stimulus.data)} cycles, {len(results)} bursts, "
            f"{counts[cfo.STATUS_ESTIMATED]} estimated, {counts[cfo.STATUS_MISSING]} missing, "
            f"{counts[cfo.STATUS_FIXED]} fixed, {spacing_errors} spacing errors")
    if dropped or reused:
        text += f", {dropped} results not written, {reused} bursts leave on a later descriptor"
    share_low = sum(1 for burst in results if burst.share_low)
    if any(burst.ratio for burst in results):
        text += f", {share_low} with a low peak share"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases",
                                     description="Write or check the bench vectors.")
    parser.add_argument("--points", type=int, default=64, choices=(64, 128, 256))
    parser.add_argument("--out", default="tests/cases", help="output folder (default tests/cases)")
    parser.add_argument("--only", action="append", choices=sorted(RUNS), help="run to write")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    args = parser.parse_args(argv)

    folder = pathlib.Path(args.out)
    stale = 0
    for name in args.only or RUNS:
        stimulus, results, out = build(name, args.points)
        print(summary(name, stimulus, results), flush=True)
        for extension, text in render(stimulus, results, out).items():
            path = folder / f"{name}.{extension}"
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    print(f"gen_cases: {path} is missing or differs from the generator")
                    stale += 1
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    if args.check:
        print("gen_cases: vectors are up to date" if not stale else
              f"gen_cases: {stale} files differ")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
