#!/usr/bin/env python3
"""Self-test of the Catalina-RAL reference model."""

import argparse
import cmath
import math
import sys

import numpy as np

import ral_arith as arith
from ral_model import LANES, Scenario, run

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    if not passed:
        failures.append(name)


def db(power):
    return 10 * math.log10(max(power, 1e-3))


def to_complex(values):
    return np.array([re + 1j * im for re, im in values])


def random_samples(rng, n, modulus):
    radius = rng.uniform(0, modulus, n)
    angle = rng.uniform(0, 2 * math.pi, n)
    return [(int(v.real), int(v.imag)) for v in radius * np.exp(1j * angle)]


def broken_twiddle(e, L, inverse=False):
    w_re, w_im = arith.twiddle(e, L, inverse)
    return (w_re, -w_im)


# forward transform against numpy

def check_forward(rng, twiddle_fn):
    # Inputs stay inside a modulus of 32000 because a twiddle saturates a value
    # whose modulus exceeds 2^17, which full-scale I and Q together can reach.
    for n in (16, 32, 64):
        worst = 0.0
        for _ in range(200):
            x = random_samples(rng, n, 32000)
            spectrum = arith.natural_order(arith.fft_forward(x, n, twiddle_fn), n)
            reference = np.fft.fft(to_complex(x)) * 4 / n
            worst = max(worst, np.max(np.abs(to_complex(spectrum) - reference)))
        report(f"F against numpy, n = {n}", worst <= 3.0,
               f"worst |error| {worst:.2f} LSB of 18 bits over 200 blocks, limit 3")


# inverse after forward

def check_round_trip(rng):
    for n in (16, 32, 64):
        worst = 0
        errors = []
        for _ in range(200):
            x = random_samples(rng, n, 32000)
            spectrum = arith.natural_order(arith.fft_forward(x, n), n)
            time = arith.natural_order(arith.fft_inverse(spectrum, n), n)
            y = [arith.inverse_to_sample(v) for v in time]
            for (a, b), (c, d) in zip(y, x):
                errors += [a - c, b - d]
                worst = max(worst, abs(a - c), abs(b - d))
        rms = math.sqrt(np.mean(np.square(errors)))
        limit = n // 8 + 3
        report(f"G(F(x)) against x, n = {n}", worst <= limit and rms <= 1.5,
               f"worst {worst} LSB (limit {limit}), rms {rms:.2f} LSB (limit 1.5)")


# CORDIC

def check_cordic(rng):
    gain = 1.0
    for i in range(arith.CORDIC_STEPS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    scale = gain / 2

    worst = 0.0
    for _ in range(4000):
        x = random_samples(rng, 1, 131000)[0]
        angle16 = int(rng.integers(0, 65536))
        z = arith.cordic_rotate(x, angle16)
        reference = complex(*x) * scale * cmath.exp(2j * math.pi * angle16 / 65536)
        worst = max(worst, abs(complex(*z) - reference) / 131072)
    report("CORDIC against exp(j theta)", worst <= 1e-3,
           f"worst |error| {worst:.2e} of full scale over 4000 rotations, limit 1e-3, gain {scale:.5f}")

    worst = 0.0
    n = 32
    for _ in range(500):
        x = random_samples(rng, 1, 100000)[0]
        phi = int(rng.integers(-2 ** 31, 2 ** 31))
        sigma = int(rng.integers(-2 ** 31, 2 ** 31))
        g = (int(rng.integers(-16384, 16384)), int(rng.integers(-16384, 16384)))
        p = int(rng.integers(0, n))
        z, y = arith.ramp_bin(x, p, n, g, phi, sigma)
        theta = arith.wrap(phi + arith.signed_bin(p, n) * sigma, 32) / 2 ** 32 * 2 * math.pi
        reference = complex(*x) * scale * cmath.exp(1j * theta) * complex(*g) / 16384
        worst = max(worst, abs(complex(*y) - reference) / 131072)
    report("ramp Y against g X exp(j theta)", worst <= 2e-3,
           f"worst |error| {worst:.2e} of full scale over 500 bins, limit 2e-3")


# 64b/66b words

def check_line_code(rng):
    tx_state = int(rng.integers(0, 2 ** 58))
    rx_state = 0
    good = True
    for index in range(64):
        if index % 9 == 4:
            kind, _, next_state = arith.parse_block(arith.marker_block(), rx_state)
            good &= kind == "marker" and next_state == rx_state
            continue
        pair = [tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(2)]
        word, tx_state = arith.data_block(pair[0], pair[1], tx_state)
        good &= (word & 3) == 0b10
        kind, samples, rx_state = arith.parse_block(word, rx_state)
        # the descrambler locks after one data block
        if index > 0:
            good &= kind == "data" and samples == tuple(pair)
    good &= rx_state == tx_state
    report("64b/66b scramble and descramble", good, "64 words with markers, descrambler from an unrelated state")


# block model without lanes

def check_free_running(rng):
    n = 32
    main = random_samples(rng, 400, 20000)
    scenario = Scenario(n=n, bulk_delay=64, w0=200, main=main, lane_blocks=8,
                        member=[[False] * 8 for _ in range(LANES)])
    result = run(scenario, record_spectra=False)

    expected_free = (200 - 64 - n) // (n // 2) + 1
    expected = []
    for end in result.window_ends:
        expected += main[end - n // 2:end]
    worst = max(max(abs(a - c), abs(b - d)) for (a, b), (c, d) in zip(result.residual, expected))
    good = result.free_run_blocks == expected_free and worst <= 4
    ends = result.window_ends
    report("residual without lanes", good,
           f"{result.free_run_blocks} free-running blocks, window ends {ends[:3]} ... {ends[-3:]}, "
           f"worst sample error {worst} LSB")


# closed loop

def band_limited(rng, count, rms, cutoff):
    taps = 63
    k = np.arange(taps) - (taps - 1) / 2
    fir = np.sinc(2 * cutoff * k) * np.hamming(taps)
    noise = rng.standard_normal(count + taps - 1) + 1j * rng.standard_normal(count + taps - 1)
    signal = np.convolve(noise, fir, mode="valid")[:count]
    return signal * rms / math.sqrt(np.mean(np.abs(signal) ** 2) / 2)


def leakage_scenario(rng, n, blocks, gain, delay, shifts, sigma=0):
    bulk_delay = 64
    w0 = 200
    hop = n // 2
    count = blocks * hop + n
    lead = w0 - bulk_delay + delay

    # lane 0 leaks into the main stream; thermal noise of 2 LSB rms a part
    source = band_limited(rng, lead + count, 4000, 0.2)
    lane = [(int(round(v.real)), int(round(v.imag))) for v in source[lead:]]
    main = []
    for m in range(w0 - bulk_delay + count):
        value = gain * source[m] + 2 * (rng.standard_normal() + 1j * rng.standard_normal())
        main.append((int(round(value.real)), int(round(value.imag))))

    gain_shift, phase_shift, slope_shift = shifts
    params = [(0, 0, 0, sigma)] + [(0, 0, 0, 0)] * (LANES - 1)
    lanes = [lane] + [[] for _ in range(LANES - 1)]
    member = [[True] * blocks] + [[False] * blocks for _ in range(LANES - 1)]
    return Scenario(n=n, bulk_delay=bulk_delay, w0=w0, leak_shift=0, gain_shift=gain_shift,
                    phase_shift=phase_shift, slope_shift=slope_shift, track_enable=1,
                    params=params, main=main, lanes=lanes, member=member, lane_blocks=blocks)


def check_closed_loop(rng, n, delay, shifts, blocks, target_db, sigma_tolerance):
    gain = 0.3 * cmath.exp(0.7j)
    scenario = leakage_scenario(rng, n, blocks, gain, delay, shifts)
    result = run(scenario, record_spectra=False)
    first = result.free_run_blocks

    def power(start, stop):
        samples = [s for block in result.residual_blocks[first + start:first + stop] for s in block]
        return db(np.mean([a * a + b * b for a, b in samples]))

    main_db = db(np.mean([a * a + b * b for a, b in scenario.main[scenario.w0 - scenario.bulk_delay:]]))
    points = [(0, 4), (20, 30), (60, 70), (blocks - 40, blocks - 2)]
    trace = ", ".join(f"blocks {a}-{b - 1}: {power(a, b):.1f} dB" for a, b in points)
    final_db = power(blocks - 40, blocks - 2)

    g_re, g_im, phi, sigma = result.track_params[0]
    slope_samples = -sigma / (2 ** 32 / n)
    target_gain = gain * 16384 / 0.8234
    gain_ratio = abs(complex(g_re, g_im)) / abs(target_gain)
    angle = math.degrees(cmath.phase(complex(g_re, g_im)) + 2 * math.pi * phi / 2 ** 32)

    good = final_db <= main_db - target_db and abs(slope_samples - delay) <= sigma_tolerance
    report(f"closed loop, n = {n}, delay {delay}, shifts {shifts}", good,
           f"main {main_db:.1f} dB, {trace}; cancellation {main_db - final_db:.1f} dB (limit {target_db}); "
           f"|g| {gain_ratio:.3f} of h/0.8234, total phase {angle:.1f} deg (h at {math.degrees(0.7):.1f}), "
           f"slope {slope_samples:.3f} samples (delay {delay})")


def main():
    parser = argparse.ArgumentParser(description="reference model self-test")
    parser.add_argument("--break-twiddle", action="store_true",
                        help="use a forward twiddle with the wrong sign, to show that the checks fail")
    args = parser.parse_args()

    rng = np.random.default_rng(2024)
    twiddle_fn = broken_twiddle if args.break_twiddle else arith.twiddle

    check_forward(rng, twiddle_fn)
    check_round_trip(rng)
    check_cordic(rng)
    check_line_code(rng)
    check_free_running(rng)

    shifts = (2, 0, 0)
    check_closed_loop(rng, 32, 0, shifts, 200, 45, 0.05)
    check_closed_loop(rng, 16, 0, shifts, 200, 45, 0.05)
    check_closed_loop(rng, 64, 0, shifts, 200, 45, 0.05)
    check_closed_loop(rng, 32, 2, shifts, 300, 15, 0.15)

    if failures:
        print(f"{len(failures)} check(s) failed: {', '.join(failures)}")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
