"""Maizet-PRACH arithmetic."""

import math

__all__ = [
    "floor_shift", "round_shift", "sat", "to_signed", "COV_PAIRS", "FACTOR_PAIRS",
    "accumulate_tone", "tone_word_halves", "replace_half",
    "subband_sum", "covariance_update", "subband_of",
    "RSQRT_ROM", "rsqrt", "refresh_subband", "IDENTITY_FACTOR", "IDENTITY_EXPONENT",
    "whiten", "root_product", "TWIDDLE", "idft_pass", "idft256", "digit_reverse4",
    "bin_power", "job_profile", "noise", "threshold", "search_windows",
    "pack_cov_words", "unpack_cov_words", "pack_factor_word", "unpack_factor_word",
    "pack_root_word", "unpack_root_word",
    "report_detection", "report_end_of_slot", "decode_report",
]


# Basic operators

def floor_shift(v, n):
    if n >= 0:
        return v >> n
    return v << -n


def round_shift(v, n):
    if n == 0:
        return v
    return floor_shift(v + (1 << (n - 1)), n)


def sat(v, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return max(low, min(high, v))


def to_signed(v, w):
    v &= (1 << w) - 1
    if v >> (w - 1):
        v -= 1 << w
    return v


def _field(word, position, width):
    return to_signed(word >> position, width)


# Entry order of covariance and factor lists (row, column, part)
COV_PAIRS = [(0, 0, None), (1, 1, None), (2, 2, None), (3, 3, None),
             (1, 0, "re"), (1, 0, "im"), (2, 0, "re"), (2, 0, "im"),
             (2, 1, "re"), (2, 1, "im"), (3, 0, "re"), (3, 0, "im"),
             (3, 1, "re"), (3, 1, "im"), (3, 2, "re"), (3, 2, "im")]
FACTOR_PAIRS = COV_PAIRS

_DIAGONAL = {0: 0, 1: 1, 2: 2, 3: 3}
_LOWER = {(1, 0): 4, (2, 0): 6, (2, 1): 8, (3, 0): 10, (3, 1): 12, (3, 2): 14}


def _to_matrix(entries):
    matrix = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        matrix[i][i] = (entries[_DIAGONAL[i]], 0)
    for (i, j), position in _LOWER.items():
        matrix[i][j] = (entries[position], entries[position + 1])
        matrix[j][i] = (entries[position], -entries[position + 1])
    return matrix


def _from_matrix(matrix):
    entries = [0] * 16
    for i in range(4):
        entries[_DIAGONAL[i]] = matrix[i][i][0]
    for (i, j), position in _LOWER.items():
        entries[position] = matrix[i][j][0]
        entries[position + 1] = matrix[i][j][1]
    return entries


def _cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _conj(a):
    return (a[0], -a[1])


# Tone accumulation

def tone_word_halves(word):
    """Return the two occasions' (I, Q) sums of a 128-bit tone word."""
    return [(_field(word, 64 * o, 32), _field(word, 64 * o + 32, 32)) for o in range(2)]


def replace_half(word, o, value):
    keep = word & ~(((1 << 64) - 1) << (64 * o))
    half = (value[0] & 0xFFFFFFFF) | ((value[1] & 0xFFFFFFFF) << 32)
    return keep | (half << (64 * o))


def accumulate_tone(word, r, o, sample):
    if r == 0:
        return replace_half(word, o, sample)
    current = tone_word_halves(word)[o]
    return replace_half(word, o, (current[0] + sample[0], current[1] + sample[1]))


# Covariance

def subband_of(k):
    return min(k // 12, 11)


def subband_sum(tones):
    total = [0] * 16
    for x in tones:
        for position, (i, j, part) in enumerate(COV_PAIRS):
            ii, qi = x[i]
            ij, qj = x[j]
            if part is None:
                total[position] += ii * ii + qi * qi
            elif part == "re":
                total[position] += ii * ij + qi * qj
            else:
                total[position] += qi * ij - ii * qj
    return total


def covariance_update(R, valid, T, r):
    if r == 0 and not valid:
        return list(T), True
    if r == 0:
        return [sat(a - floor_shift(a, 4) + t, 32) for a, t in zip(R, T)], True
    return [sat(a + t, 32) for a, t in zip(R, T)], valid


# Reciprocal square root

def _rom_entry(i):
    # round(2**19 / sqrt(i + 0.5)) in integers: largest n with (2n - 1)**2 (2i + 1) <= 2**41
    m = math.isqrt((1 << 41) // (2 * i + 1))
    return (m + 1) // 2


RSQRT_ROM = {i: _rom_entry(i) for i in range(16, 64)}


def rsqrt(d):
    assert (1 << 20) <= d < (1 << 30)
    s = 0
    while (d << (2 * s)) < (1 << 28):
        s += 1
    u = d << (2 * s)
    u_short = u >> 11
    y = RSQRT_ROM[u >> 24]
    for _ in range(2):
        t1 = (y * y) >> 16
        t2 = (u_short * t1) >> 19
        t3 = 3 * (1 << 16) - t2
        y = (y * t3) >> 17
    return y, s


# Inverter

IDENTITY_FACTOR = [16384] * 4 + [0] * 12
IDENTITY_EXPONENT = 13


def refresh_subband(R, valid, load_shift):
    if not valid:
        return list(IDENTITY_FACTOR), IDENTITY_EXPONENT

    # Load the diagonal
    a = [max(R[i], 0) for i in range(4)]
    trace = sum(a)
    delta = floor_shift(trace, load_shift) + 1
    loaded = list(R)
    for i in range(4):
        loaded[i] = a[i] + delta

    # Normalise to an even exponent
    p = max(loaded[:4]).bit_length() - 1
    e = 2 * ((29 - p) // 2)
    f = e // 2
    B = [floor_shift(v, -e) for v in loaded]
    for position in range(4, 16):
        B[position] = sat(B[position], 32)
    Bm = _to_matrix(B)

    # Factor
    L = [[(0, 0)] * 4 for _ in range(4)]
    y = [0] * 4
    s = [0] * 4
    for j in range(4):
        d = Bm[j][j][0] - sum(L[j][k][0] ** 2 + L[j][k][1] ** 2 for k in range(j))
        d = min(max(d, 1 << 20), (1 << 30) - 1)
        y[j], s[j] = rsqrt(d)
        for i in range(j + 1, 4):
            c_re, c_im = Bm[i][j]
            for k in range(j):
                product = _cmul(L[i][k], _conj(L[j][k]))
                c_re -= product[0]
                c_im -= product[1]
            short = (sat(floor_shift(c_re, 12), 20), sat(floor_shift(c_im, 12), 20))
            L[i][j] = tuple(sat(floor_shift(component * y[j], 19 - s[j]), 18)
                            for component in short)

    # Invert the triangle with 20-bit entries
    W = [[(0, 0)] * 4 for _ in range(4)]
    for j in range(4):
        W[j][j] = (floor_shift(y[j], 4 - s[j]), 0)
    for i, j in [(1, 0), (2, 1), (2, 0), (3, 2), (3, 1), (3, 0)]:
        v_re = 0
        v_im = 0
        for k in range(j, i):
            product = _cmul(L[i][k], W[k][j])
            v_re += product[0]
            v_im += product[1]
        short = (sat(floor_shift(v_re, 14), 20), sat(floor_shift(v_im, 14), 20))
        W[i][j] = tuple(sat(-floor_shift(component * y[i], 17 - s[i]), 20)
                        for component in short)

    entries = [0] * 16
    for i in range(4):
        entries[_DIAGONAL[i]] = W[i][i][0]
    for (i, j), position in _LOWER.items():
        entries[position] = W[i][j][0]
        entries[position + 1] = W[i][j][1]

    # Shift the largest entry into 16 bits
    g = 0
    while not all(-(1 << 15) <= floor_shift(v, g) < (1 << 15) for v in entries):
        g += 1
    return [floor_shift(v, g) for v in entries], f + g


# Whitening

def whiten(W, f, gain, x):
    Wm = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        Wm[i][i] = (W[_DIAGONAL[i]], 0)
    for (i, j), position in _LOWER.items():
        Wm[i][j] = (W[position], W[position + 1])
    n = f + gain - 27
    y = []
    for i in range(4):
        acc_re = 0
        acc_im = 0
        for j in range(i + 1):
            product = _cmul(Wm[i][j], x[j])
            acc_re += product[0]
            acc_im += product[1]
        if n >= 0:
            y.append((sat(acc_re << n, 16), sat(acc_im << n, 16)))
        else:
            y.append((sat(round_shift(acc_re, -n), 16), sat(round_shift(acc_im, -n), 16)))
    return y


# Root product and transform

def root_product(y, root):
    product = _cmul(y, _conj(root))
    return (sat(round_shift(product[0], 14), 16), sat(round_shift(product[1], 14), 16))


def _twiddle(t):
    angle = 2.0 * math.pi * t / 256.0
    return (math.floor(16384.0 * math.cos(angle) + 0.5), math.floor(16384.0 * math.sin(angle) + 0.5))


TWIDDLE = [_twiddle(t) for t in range(256)]


def idft_pass(x, p):
    out = [(0, 0)] * 256
    for j in range(64):
        a = [x[j + 64 * m] for m in range(4)]
        b = [
            (a[0][0] + a[1][0] + a[2][0] + a[3][0], a[0][1] + a[1][1] + a[2][1] + a[3][1]),
            (a[0][0] - a[1][1] - a[2][0] + a[3][1], a[0][1] + a[1][0] - a[2][1] - a[3][0]),
            (a[0][0] - a[1][0] + a[2][0] - a[3][0], a[0][1] - a[1][1] + a[2][1] - a[3][1]),
            (a[0][0] + a[1][1] - a[2][0] - a[3][1], a[0][1] - a[1][0] - a[2][1] + a[3][0]),
        ]
        for q in range(4):
            c = (sat(round_shift(b[q][0], 2), 16), sat(round_shift(b[q][1], 2), 16))
            t = ((j >> (2 * p)) * q * (4 ** p)) % 256
            product = _cmul(c, TWIDDLE[t])
            out[4 * j + q] = (sat(round_shift(product[0], 14), 16),
                              sat(round_shift(product[1], 14), 16))
    return out


def idft256(z):
    x = list(z) + [(0, 0)] * (256 - len(z))
    for p in range(4):
        x = idft_pass(x, p)
    return x


def digit_reverse4(p):
    return ((p & 3) << 6) | (((p >> 2) & 3) << 4) | (((p >> 4) & 3) << 2) | ((p >> 6) & 3)


# Detection

def bin_power(v):
    return round_shift(v[0] * v[0] + v[1] * v[1], 2)


def job_profile(lane_outputs):
    profile = [0] * 256
    for positions in lane_outputs:
        for position, value in enumerate(positions):
            profile[digit_reverse4(position)] += bin_power(value)
    return profile


def noise(profile):
    return sum(profile) >> 8


def threshold(noise_value, scale):
    return (noise_value * scale) >> 8


def search_windows(profile, threshold_value, width, count):
    detections = []
    for window in range(count):
        start = window * width
        if start > 255:
            continue
        stop = min(start + width, 256)
        peak_bin = start
        for n in range(start, stop):
            if profile[n] > profile[peak_bin]:
                peak_bin = n
        if profile[peak_bin] > threshold_value:
            detections.append((window, peak_bin, profile[peak_bin]))
    return detections


# Memory words

def pack_cov_words(R):
    words = [0, 0]
    for position, value in enumerate(R):
        words[position // 8] |= (value & 0xFFFFFFFF) << (32 * (position % 8))
    return words[0], words[1]


def unpack_cov_words(w0, w1):
    return [_field(w0, 32 * n, 32) for n in range(8)] + [_field(w1, 32 * n, 32) for n in range(8)]


def pack_factor_word(W):
    word = 0
    for position, value in enumerate(W):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_factor_word(word):
    return [_field(word, 16 * n, 16) for n in range(16)]


def pack_root_word(even_root, odd_root):
    word = 0
    for position, value in enumerate(list(even_root) + list(odd_root)):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_root_word(word):
    fields = [_field(word, 16 * n, 16) for n in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


# Reports

def report_detection(sequence, occasion, root, window, bin, peak):
    assert 0 <= peak < (1 << 32)
    return ((sequence & 63) << 56) | ((occasion & 1) << 55) | ((root & 7) << 52) \
        | ((window & 63) << 46) | ((bin & 255) << 38) | peak


def report_end_of_slot(sequence, error, empty1, empty0, repetitions, count):
    return (1 << 62) | ((sequence & 63) << 56) | (int(bool(error)) << 55) \
        | (int(bool(empty1)) << 54) | (int(bool(empty0)) << 53) \
        | ((repetitions & 15) << 49) | ((count & 0x7FF) << 38)


def decode_report(word):
    kind = word >> 62
    if kind == 0:
        return {"kind": "detection", "sequence": (word >> 56) & 63, "occasion": (word >> 55) & 1,
                "root": (word >> 52) & 7, "window": (word >> 46) & 63,
                "bin": (word >> 38) & 255, "peak": word & 0xFFFFFFFF}
    return {"kind": "end_of_slot", "sequence": (word >> 56) & 63, "error": (word >> 55) & 1,
            "empty1": (word >> 54) & 1, "empty0": (word >> 53) & 1,
            "repetitions": (word >> 49) & 15, "count": (word >> 38) & 0x7FF}
