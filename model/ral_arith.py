"""Bit-exact arithmetic of Catalina-RAL, in plain integers."""

import math

SAMPLE_W = 16
FFT_W = 18
CORDIC_W = 20
XSP_W = 24
ACC_W = 32
GAIN_W = 16
PHASE_W = 32

TWIDDLE_ONE = 16384
CORDIC_STEPS = 12
ATAN = [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5))
        for i in range(CORDIC_STEPS)]

SCRAMBLER_BITS = 58
MARKER_PAYLOAD = 0x1E


# integer helpers

def asr(x, s):
    return x >> s


def sat(x, w):
    high = (1 << (w - 1)) - 1
    low = -(1 << (w - 1))
    return high if x > high else low if x < low else x


def wrap(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


def check_range(value, w, what):
    if not -(1 << (w - 1)) <= value < (1 << (w - 1)):
        raise ValueError(f"{what} {value} does not fit {w} bits")


def check_complex(values, w, what):
    for re, im in values:
        check_range(re, w, what)
        check_range(im, w, what)


def bitrev(p, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (p & 1)
        p >>= 1
    return result


def log2_points(n):
    bits = n.bit_length() - 1
    if n < 4 or (1 << bits) != n:
        raise ValueError(f"block length {n} is not a power of two")
    return bits


def signed_bin(p, n):
    k = bitrev(p, log2_points(n))
    return k - n if k >= n // 2 else k


# twiddles

def twiddle(e, L, inverse=False):
    angle = 2 * math.pi * e / L
    w_re = math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5)
    if inverse:
        w_im = math.floor(TWIDDLE_ONE * math.sin(angle) + 0.5)
    else:
        w_im = math.floor(-TWIDDLE_ONE * math.sin(angle) + 0.5)
    return (w_re, w_im)


def twiddle_multiply(z, w):
    re = sat(asr(z[0] * w[0] - z[1] * w[1] + 8192, 14), FFT_W)
    im = sat(asr(z[0] * w[1] + z[1] * w[0] + 8192, 14), FFT_W)
    return (re, im)


# transform core shared by F and G

def _transform(a, n, inverse, twiddle_fn):
    bits = log2_points(n)
    a = [tuple(v) for v in a]

    if inverse:
        def combine(x, y):
            return sat(x + y, FFT_W)
    else:
        def combine(x, y):
            return asr(x + y, 1)

    # -j*v in the forward direction, +j*v in the inverse one
    if inverse:
        def rotate(v):
            return (-v[1], v[0])
    else:
        def rotate(v):
            return (v[1], -v[0])

    def add(x, y):
        return (combine(x[0], y[0]), combine(x[1], y[1]))

    def sub(x, y):
        return (combine(x[0], -y[0]), combine(x[1], -y[1]))

    # radix-2^2 stage pairs
    L = n
    while L >= 4:
        quarter = L // 4
        for o in range(0, n, L):
            for i in range(quarter):
                p0, p1, p2, p3 = (a[o + i + q * quarter] for q in range(4))

                b0 = add(p0, p2)
                b1 = add(p1, p3)
                b2 = sub(p0, p2)
                b3 = sub(p1, p3)

                b3_rotated = rotate(b3)
                c = [add(b0, b1), sub(b0, b1), add(b2, b3_rotated), sub(b2, b3_rotated)]

                if L > 4:
                    for q, m in enumerate((0, 2, 1, 3)):
                        c[q] = twiddle_multiply(c[q], twiddle_fn(i * m, L, inverse))

                for q in range(4):
                    a[o + i + q * quarter] = c[q]
        L //= 4

    # last radix-2 stage for odd log2 n
    if bits % 2:
        for i in range(0, n, 2):
            a[i], a[i + 1] = add(a[i], a[i + 1]), sub(a[i], a[i + 1])

    return a


def fft_forward18(a, n, twiddle_fn=twiddle):
    """F on an array already multiplied by 4; position p holds bin bitrev(p)."""
    if len(a) != n:
        raise ValueError("input length is not n")
    check_complex(a, FFT_W, "forward input")
    return _transform(a, n, False, twiddle_fn)


def fft_forward(samples, n, twiddle_fn=twiddle):
    """F of n 16-bit samples; position p holds bin bitrev(p)."""
    check_complex(samples, SAMPLE_W, "sample")
    return fft_forward18([(4 * re, 4 * im) for re, im in samples], n, twiddle_fn)


def fft_inverse(spectrum, n, twiddle_fn=twiddle):
    """G of a spectrum in natural bin order; position p holds time bitrev(p)."""
    if len(spectrum) != n:
        raise ValueError("input length is not n")
    check_complex(spectrum, FFT_W, "inverse input")
    return _transform(spectrum, n, True, twiddle_fn)


def inverse_to_sample(y):
    return (sat(asr(y[0] + 2, 2), SAMPLE_W), sat(asr(y[1] + 2, 2), SAMPLE_W))


def natural_order(positions, n):
    bits = log2_points(n)
    result = [None] * n
    for p, value in enumerate(positions):
        result[bitrev(p, bits)] = value
    return result


# ramp

def cordic_rotate(x, angle16):
    """Turn an 18-bit X by angle16 (65536 is one turn); returns the 18-bit Z."""
    a = angle16 & 0xFFFF
    quadrant = ((a + 8192) % 65536) >> 14
    z = wrap(a - 16384 * quadrant, 16)

    if quadrant == 0:
        v = (x[0], x[1])
    elif quadrant == 1:
        v = (-x[1], x[0])
    elif quadrant == 2:
        v = (-x[0], -x[1])
    else:
        v = (x[1], -x[0])
    v = (wrap(v[0], CORDIC_W), wrap(v[1], CORDIC_W))

    for i in range(CORDIC_STEPS):
        d = 1 if z >= 0 else -1
        v = (wrap(v[0] - d * asr(v[1], i), CORDIC_W),
             wrap(v[1] + d * asr(v[0], i), CORDIC_W))
        z = z - d * ATAN[i]

    return (sat(asr(v[0] + 1, 1), FFT_W), sat(asr(v[1] + 1, 1), FFT_W))


def ramp_angle(p, n, phi, sigma):
    theta = wrap(phi + signed_bin(p, n) * sigma, PHASE_W)
    return (theta >> 16) & 0xFFFF


def gain_multiply(z, g):
    re = sat(asr(z[0] * g[0] - z[1] * g[1] + 8192, 14), FFT_W)
    im = sat(asr(z[0] * g[1] + z[1] * g[0] + 8192, 14), FFT_W)
    return (re, im)


def ramp_bin(x, p, n, g, phi, sigma):
    """Ramp of the bin at output position p; returns (Z, Y)."""
    z = cordic_rotate(x, ramp_angle(p, n, phi, sigma))
    return z, gain_multiply(z, g)


# correlator, accumulator and tracking loop

def correlate(r, z):
    re = asr(r[0] * z[0] + r[1] * z[1] + 32768, 16)
    im = asr(r[1] * z[0] - r[0] * z[1] + 32768, 16)
    return (re, im)


def accumulate(c, p, leak_shift):
    return (sat(c[0] - asr(c[0], leak_shift) + p[0], ACC_W),
            sat(c[1] - asr(c[1], leak_shift) + p[1], ACC_W))


def track_sums(acc_lane, n):
    s0 = [0, 0]
    s1 = [0, 0]
    for p, c in enumerate(acc_lane):
        k = signed_bin(p, n)
        s0[0] += c[0]
        s0[1] += c[1]
        s1[0] += k * c[0]
        s1[1] += k * c[1]
    return tuple(s0), tuple(s1)


def track_update(params, s0, s1, gain_shift, phase_shift, slope_shift):
    g_re, g_im, phi, sigma = params

    error_gain = (asr(s0[0], gain_shift), asr(s0[1], gain_shift))
    error_phase = g_re * s0[1] - g_im * s0[0]
    error_slope = g_re * s1[1] - g_im * s1[0]

    g_re_new = sat(g_re + error_gain[0], GAIN_W)
    g_im_new = sat(g_im + error_gain[1], GAIN_W)
    phi_new = wrap(phi + asr(error_phase, phase_shift), PHASE_W)
    sigma_new = wrap(sigma + asr(error_slope, slope_shift), PHASE_W)
    return (g_re_new, g_im_new, phi_new, sigma_new)


# samples and 64b/66b words

def pack_sample(sample):
    re, im = sample
    check_range(re, SAMPLE_W, "I")
    check_range(im, SAMPLE_W, "Q")
    return (re & 0xFFFF) | ((im & 0xFFFF) << 16)


def unpack_sample(word):
    return (wrap(word & 0xFFFF, 16), wrap((word >> 16) & 0xFFFF, 16))


def _scramble_bits(bits64, state, descramble):
    out = 0
    for i in range(64):
        bit_in = (bits64 >> i) & 1
        bit_out = bit_in ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
        out |= bit_out << i
        line_bit = bit_in if descramble else bit_out
        state = ((state << 1) | line_bit) & ((1 << SCRAMBLER_BITS) - 1)
    return out, state


def scramble_payload(bits64, state):
    """Payload bit 0 goes first; state bit 0 is s[0], the newest line bit."""
    return _scramble_bits(bits64, state, False)


def descramble_payload(bits64, state):
    return _scramble_bits(bits64, state, True)


def data_block(sample0, sample1, state):
    payload = pack_sample(sample0) | (pack_sample(sample1) << 32)
    scrambled, state = scramble_payload(payload, state)
    return (scrambled << 2) | 0b10, state


def marker_block():
    return (MARKER_PAYLOAD << 2) | 0b01


def parse_block(word66, state):
    """Returns (kind, samples, state) with kind 'data', 'marker' or 'invalid'."""
    header = word66 & 0b11
    payload = word66 >> 2
    if header == 0b10:
        plain, state = descramble_payload(payload, state)
        return "data", (unpack_sample(plain & 0xFFFFFFFF), unpack_sample(plain >> 32)), state
    if header == 0b01:
        return "marker", None, state
    return "invalid", None, state
