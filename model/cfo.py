# Vologda-CFO arithmetic

from dataclasses import dataclass, field

from .tables import POINTS_SUPPORTED, phasor_cos, phasor_sin, twiddles

SYMBOLS_PER_WORD = 8
SAMPLE_BITS = 6
SYMBOL_BITS = 2 * SAMPLE_BITS
X_BITS = SYMBOLS_PER_WORD * SYMBOL_BITS
DATA_BITS = 2 * X_BITS
FFT_BITS = 16
INC_BITS = 18
PHASE_BITS = 20
RATIO_BITS = 4

STATUS_PENDING = 0
STATUS_ESTIMATED = 1
STATUS_MISSING = 2
STATUS_FIXED = 3

ACCEPT_SPACING = {64: 80, 128: 128, 256: 192}
DESCRIPTORS = 4


def log2(points):
    if points not in POINTS_SUPPORTED:
        raise ValueError(f"unsupported FFT length {points}")
    return points.bit_length() - 1


def fraction_bits(points):
    return INC_BITS - log2(points)


def head_words(points):
    return points // SYMBOLS_PER_WORD


def minimum_valid_words(points):
    return points // 16


def estimator_latency(points):
    """EST_LATENCY, clk_adc cycles from the accepted start word to the result."""
    return max(points // 8 - 5, points // 16 + 1) + points + 45


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits signed")
    return value


# Sample packing

def unpack_symbols(word, count=2 * SYMBOLS_PER_WORD):
    """Symbols (I, Q) of a data word, X lanes 0..7 first, then Y lanes 0..7."""
    symbols = []
    for lane in range(count):
        field_bits = (word >> (SYMBOL_BITS * lane)) & ((1 << SYMBOL_BITS) - 1)
        i = signed(field_bits, SAMPLE_BITS)
        q = signed(field_bits >> SAMPLE_BITS, SAMPLE_BITS)
        symbols.append((i, q))
    return symbols


def pack_symbols(symbols):
    word = 0
    for lane, (i, q) in enumerate(symbols):
        check_range(i, SAMPLE_BITS, "I")
        check_range(q, SAMPLE_BITS, "Q")
        field_bits = (i & 0x3F) | ((q & 0x3F) << SAMPLE_BITS)
        word |= field_bits << (SYMBOL_BITS * lane)
    return word


def x_part(word):
    return word & ((1 << X_BITS) - 1)


# Head window

def head_window(valid, start, data, start_cycle, points):
    """X words of the window opening at start_cycle and its valid-word count.

    Invalid words, words from the next start on and words past the end of
    the stimulus are zero and not counted.
    """
    words = []
    valid_count = 0
    ended = False
    for cycle in range(start_cycle, start_cycle + head_words(points)):
        if cycle >= len(data) or (cycle > start_cycle and valid[cycle] and start[cycle]):
            ended = True
        if ended or not valid[cycle]:
            words.append(0)
        else:
            words.append(x_part(data[cycle]))
            valid_count += 1
    return words, valid_count


# Steps 1 to 3: exponent, fourth power, scaling

def window_symbols(x_words):
    symbols = []
    for word in x_words:
        symbols.extend(unpack_symbols(word, SYMBOLS_PER_WORD))
    return symbols


def block_exponent(symbols):
    largest = max(max(abs(i), abs(q)) for i, q in symbols)
    if largest == 0:
        return largest, 0
    return largest, (largest - 1).bit_length()


def fourth_power(i, q):
    p = i * i - q * q
    s1 = 2 * i * q
    r = p * p - s1 * s1
    s = 2 * p * s1
    check_range(r, 25, "r")
    check_range(s, 25, "s")
    return r, s


def scale(value, exponent):
    shift = 4 * exponent - 12
    if shift >= 0:
        return value >> shift
    return value << -shift


def fft_input(symbols, exponent):
    z = []
    for i, q in symbols:
        r, s = fourth_power(i, q)
        z.append((check_range(scale(r, exponent), FFT_BITS, "z.re"),
                  check_range(scale(s, exponent), FFT_BITS, "z.im")))
    return z


# Step 4: radix-2 decimation-in-frequency FFT

def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def fft(z, points, stages=None):
    """Natural-order X[k]; stage outputs (in memory order) go to stages if a list."""
    if len(z) != points:
        raise ValueError("FFT input length differs from the FFT length")
    table = twiddles(points)
    a = list(z)
    span = points
    while span >= 2:
        half = span // 2
        for group in range(0, points, span):
            for i in range(half):
                u = a[group + i]
                v = a[group + i + half]
                a[group + i] = ((u[0] + v[0]) >> 1, (u[1] + v[1]) >> 1)
                t_re = (u[0] - v[0]) >> 1
                t_im = (u[1] - v[1]) >> 1
                cos_q, sin_q = table[i * points // span]
                re = (t_re * cos_q - t_im * sin_q + 8192) >> 14
                im = (t_re * sin_q + t_im * cos_q + 8192) >> 14
                a[group + i + half] = (check_range(re, FFT_BITS, "FFT re"),
                                       check_range(im, FFT_BITS, "FFT im"))
        if stages is not None:
            stages.append(list(a))
        span = half
    bits = log2(points)
    return [a[bit_reverse(k, bits)] for k in range(points)]


# Step 5: peak search

def powers(spectrum):
    return [re * re + im * im for re, im in spectrum]


def peak(power):
    best = 0
    for k in range(1, len(power)):
        if power[k] > power[best]:
            best = k
    return best


def frame_power_bits(points):
    # The FFT scales by 1/N and |z| <= 2^14, so S = sum |z|^2 / N is at most 2^28
    # but for rounding, at every N. The register holds 29 bits.
    return 29


def frame_power(power, points):
    """S, the exact sum of all bin powers, checked against its register width."""
    total = sum(power)
    if total >> frame_power_bits(points):
        raise OverflowError(f"S = {total} does not fit {frame_power_bits(points)} bits unsigned")
    return total


def check_ratio(ratio):
    if not isinstance(ratio, int) or not 0 <= ratio < (1 << RATIO_BITS):
        raise ValueError(f"peak-share ratio {ratio!r} is not an integer from 0 to 15")
    return ratio


def share_low(peak_power, frame_power, ratio):
    """Peak-share test of step 8: the peak bin holds less than ratio/16 of the frame power."""
    return 16 * peak_power < check_ratio(ratio) * frame_power


# Steps 6 and 7: refinement and increment

def refine(spectrum, k, points):
    bits = fraction_bits(points)
    xm = spectrum[(k - 1) % points]
    x0 = spectrum[k]
    xp = spectrum[(k + 1) % points]
    a_re = xm[0] - xp[0]
    a_im = xm[1] - xp[1]
    b_re = 2 * x0[0] - xm[0] - xp[0]
    b_im = 2 * x0[1] - xm[1] - xp[1]
    num = a_re * b_re + a_im * b_im
    den = b_re * b_re + b_im * b_im
    if den == 0:
        d = 0
    else:
        quotient = min((abs(num) << bits) // den, 1 << (bits - 1))
        d = -quotient if num < 0 else quotient
    return {"xm": xm, "x0": x0, "xp": xp, "a": (a_re, a_im), "b": (b_re, b_im),
            "num": num, "den": den, "d": d}


def increment(k, d, points):
    return signed((k << fraction_bits(points)) + d, INC_BITS)


@dataclass
class Estimate:
    points: int
    x_words: list
    valid_count: int
    largest: int
    exponent: int
    z: list
    spectrum: list
    power: list
    k: int
    refinement: dict
    raw_inc: int
    status: int
    inc: int
    frame_power: int
    ratio: int
    share_low: bool
    stages: list = field(default_factory=list)


def estimate(x_words, valid_count, points, keep_stages=False, ratio=0):
    """Estimator result for one head window (invalid words already zero).

    ratio is the 4-bit r of PEAK_SHARE that the burst took at its start word.
    """
    check_ratio(ratio)
    if len(x_words) != head_words(points):
        raise ValueError("head window length differs from N/8 words")
    symbols = window_symbols(x_words)
    largest, exponent = block_exponent(symbols)
    z = fft_input(symbols, exponent)
    stages = [] if keep_stages else None
    spectrum = fft(z, points, stages)
    power = powers(spectrum)
    k = peak(power)
    total = frame_power(power, points)
    low = share_low(power[k], total, ratio)
    refinement = refine(spectrum, k, points)
    raw_inc = increment(k, refinement["d"], points)
    if valid_count < minimum_valid_words(points) or power[k] == 0 or low:
        status, inc = STATUS_MISSING, 0
    else:
        status, inc = STATUS_ESTIMATED, raw_inc
    return Estimate(points, list(x_words), valid_count, largest, exponent, z, spectrum,
                    power, k, refinement, raw_inc, status, inc, total, ratio, low,
                    stages or [])


def increment_turns(inc):
    return inc / float(1 << PHASE_BITS)


# Steps 9 to 11: phase, phasor, derotation

def phase(inc, symbol):
    return (inc * symbol) % (1 << PHASE_BITS)


def phasor(phi):
    ph = ((phi + 512) >> 10) % 1024
    return phasor_cos(ph), phasor_sin(ph)


def saturate6(value):
    return max(-32, min(31, value))


def derotate_symbol(i, q, c, s):
    y_i = saturate6((i * c + q * s + 64) >> 7)
    y_q = saturate6((q * c - i * s + 64) >> 7)
    return y_i, y_q


def derotate_word(word, inc, cycle):
    """Derotated 192-bit word, cycle counted from the start word."""
    symbols = unpack_symbols(word)
    lane_phasors = [phasor(phase(inc, SYMBOLS_PER_WORD * cycle + lane))
                    for lane in range(SYMBOLS_PER_WORD)]
    out = []
    for index, (i, q) in enumerate(symbols):
        c, s = lane_phasors[index % SYMBOLS_PER_WORD]
        out.append(derotate_symbol(i, q, c, s))
    return pack_symbols(out)
