#!/usr/bin/env python3
"""Builds the stimulus and expected results of the ral_top testbench runs."""

import argparse
import cmath
import math
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ral_arith as arith  # noqa: E402
import ral_model as model  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "bench")
HEADER = "// made by tests/gen_cases.py, do not edit"

LANES = 8
RCLK_FS = 7_999_000
CORE_NS = 0.8889
SAMPLE_RATE = 245.76e6
WORDS_PER_SLOT = SAMPLE_RATE / 2 * RCLK_FS * 1e-15
CORDIC_SCALE = 0.8234

# file layout, shared with tb/ral_tb.sv
CFG_WORDS = 2048
CFG_MODE = 128
CFG_ACC = 640
RESID_B = 8192
LANE_SLOTS_MAX = 4096
MAIN_MAX = 8192
BLOCKS_MAX = 512

# config word indices
C_K = 0
C_MAIN_COUNT = 1
C_RESID_BLOCKS = 2
C_SLOTS = 3
C_LANE_ENABLE = 4
C_TRACK_ENABLE = 5
C_BULK_DELAY = 6
C_DESKEW = 7
C_LEAK = 8
C_LOOP = 9
C_FORM_SLOT = 10
C_BLOCKS = 11
C_FREE_MAX = 12
C_FLAGS = 13
C_STATUS = 14
C_W0 = 15
C_PARAMS = 16
C_FINAL = 40
C_PHASE_PS = 64
C_PERIOD_FS = 72
C_RRST_SLOT = 80
C_RRST_CYCLES = 88
C_MEASURE_FROM = 96
C_POINTS = 98
C_BULK_DEFAULT = 99
C_DESKEW_DEFAULT = 100
C_SCRIPT_SLOT = 101
C_STEPS = 102
C_SLOW_FROM = 103
C_PARAM_LANE = 104
C_PARAM_ROUNDS = 105

# register steps of a scripted segment, five words each
CFG_STEPS = 1200
STEPS_MAX = 160
STEP_READ = 0
STEP_WRITE = 1
STEP_RESET = 2
STEP_MAIN = 3

A_LANE_ENABLE = 0x004
A_DESKEW = 0x010
A_STATUS = 0x01C
A_ERROR = 0x020
A_W0 = 0x024

F_ACC = 1
F_PARAMS = 2
F_FREE_FLEX = 4
F_ERROR = 8
F_STATUS = 16
F_COUNT = 32

# A lane passes a block on only when the next word arrives, so two data words
# follow the last block's hop. They do not fill another hop.
TAIL_WORDS = 2

MODE_EXACT = 0
MODE_EITHER = 1
MODE_OPEN = 2


def package_value(name):
    text = open(os.path.join(ROOT, "rtl", "ral_pkg.sv")).read()
    return int(re.search(r"param\w*\s+int\s+" + name + r"\s*=\s*(\d+)", text).group(1))


N = package_value("BLOCK_POINTS")
ELASTIC_DEPTH = 64 if N >= 64 else 32
DESKEW_DEFAULT = package_value("DESKEW_CYCLES_DEFAULT")
BULK_DEFAULT = package_value("BULK_DELAY_DEFAULT")
HOP = N // 2
INVERSE_LAG = model.inverse_lag(N)


# signals

def band_limited(rng, count, rms, cutoff=0.35):
    taps = 31
    k = np.arange(taps) - (taps - 1) / 2
    fir = np.sinc(2 * cutoff * k) * np.hamming(taps)
    noise = rng.standard_normal(count + taps - 1) + 1j * rng.standard_normal(count + taps - 1)
    signal = np.convolve(noise, fir, mode="valid")[:count]
    return signal * rms / math.sqrt(np.mean(np.abs(signal) ** 2) / 2)


def to_samples(values):
    return [(arith.sat(int(round(v.real)), 16), arith.sat(int(round(v.imag)), 16)) for v in values]


def ideal_params(gain, delay):
    """Ramp parameters that reproduce main = gain * lane delayed by delay samples."""
    g = gain / CORDIC_SCALE * 16384
    sigma = arith.wrap(-delay * (1 << 32) // N, 32)
    return (int(round(g.real)), int(round(g.imag)), 0, sigma)


def u32(x):
    return x & 0xFFFFFFFF


def gain_word(g_re, g_im):
    return (g_re & 0xFFFF) | ((g_im & 0xFFFF) << 16)


# block lock, as the specification states it

def lock_trace(words, windows=None):
    """Runs the lock state machine over the valid words of one lane after a reset.
    Returns, per word, whether the lane is in lock after it. windows, if given,
    gets per word the count of the window that its test fell in (0 out of lock)."""
    mask = (1 << 66) - 1
    offset = 0
    count = 0
    window = 0
    bad = 0
    locked = False
    skip = True
    previous = 0
    trace = []
    for word in words:
        if windows is not None:
            windows.append(0)
        if skip:
            skip = False
            previous = word
            trace.append(locked)
            continue
        block = (((word << 66) | previous) >> offset) & mask
        valid = (block & 3) in (1, 2)
        if not locked:
            if valid:
                count += 1
                if count == 64:
                    locked = True
                    window = 0
                    bad = 0
            else:
                offset = (offset + 1) % 66
                count = 0
                skip = True
        else:
            window += 1
            if windows is not None:
                windows[-1] = window
            bad += 0 if valid else 1
            if bad == 16:
                locked = False
                offset = (offset + 1) % 66
                count = 0
                skip = True
            elif window == 64:
                window = 0
                bad = 0
        previous = word
        trace.append(locked)
    return trace


# one run

class Case:
    def __init__(self, name, seed, lane_blocks, preamble=80, marker_period=100, k=128):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.lane_blocks = lane_blocks
        self.preamble = preamble
        self.marker_period = marker_period
        self.k = k
        self.cfg = [0] * CFG_WORDS
        self.bulk_delay = BULK_DEFAULT
        self.deskew = DESKEW_DEFAULT
        self.leak_shift = 0
        self.loop = (32, 32, 32)
        self.track_enable = 0
        self.lane_enable = 0xFF
        self.flags = F_ERROR | F_STATUS | F_COUNT
        self.status = 0x1FFFF
        self.start_slot = [0] * LANES
        self.skew = [0] * LANES
        self.phase_ps = [0] * LANES
        self.period_fs = [RCLK_FS] * LANES
        self.rrst = {}
        self.markers = [None] * LANES
        self.corrupt = [set() for _ in range(LANES)]
        self.dead = [False] * LANES
        self.bad_headers = [False] * LANES
        self.gain = [0j] * LANES
        self.delay = [0] * LANES
        self.noise = 30.0
        self.lane_rms = [4000.0] * LANES
        self.params = [(0, 0, 0, 0)] * LANES
        self.measure_from = 0
        self.extra_words = 0
        self.slow_from = 0

    @property
    def words(self):
        return self.preamble + HOP // 2 * self.lane_blocks + self.extra_words + TAIL_WORDS

    def marker_words(self, lane):
        if self.markers[lane] is not None:
            return sorted(self.markers[lane])
        return list(range(self.preamble, self.words, self.marker_period))

    def leakage(self, lane, gain, delay, params=None):
        self.gain[lane] = gain
        self.delay[lane] = delay
        self.params[lane] = ideal_params(gain, delay) if params is None else params

    # transmitted samples and the main stream

    def build_signals(self):
        count = 2 * self.words
        self.tx = [band_limited(self.rng, count, self.lane_rms[i]) for i in range(LANES)]
        self.tx_samples = [to_samples(v) for v in self.tx]
        origin = self.k - self.bulk_delay
        self.main_count = origin + HOP * self.lane_blocks + 8
        main = []
        noise = band_limited(self.rng, self.main_count, self.noise)
        for m in range(self.main_count):
            t = m - origin
            value = noise[m]
            for i in range(LANES):
                index = 2 * self.preamble + t - self.delay[i]
                if self.gain[i] != 0 and 0 <= index < count:
                    sample = self.tx_samples[i][index]
                    value += self.gain[i] * complex(sample[0], sample[1])
            main.append(value)
        self.main = to_samples(main)

    def lane_samples(self, lane):
        """Lane samples by lane time t (t = 0 after the marker that forms the set)."""
        return self.tx_samples[lane][2 * self.preamble:]

    # 64b/66b slot streams

    def build_streams(self):
        self.streams = []
        self.valid_words = []
        for i in range(LANES):
            markers = set(self.marker_words(i))
            slots = [(0, 0)] * self.skew[i]
            word_slot = {}
            credit = 0.5
            w = 0
            state = int(self.rng.integers(0, 1 << 58))
            pending_marker = w in markers
            while w < self.words:
                credit += WORDS_PER_SLOT
                if pending_marker:
                    slots.append((1, arith.marker_block()))
                    pending_marker = False
                    continue
                if credit < 1.0:
                    slots.append((0, 0))
                    continue
                credit -= 1.0
                s0 = self.tx_samples[i][2 * w]
                s1 = self.tx_samples[i][2 * w + 1]
                word, state = arith.data_block(s0, s1, state)
                if w in self.corrupt[i]:
                    word = (word & ~3) | (3 if w % 2 else 0)
                word_slot[w] = len(slots)
                slots.append((1, word))
                w += 1
                pending_marker = w in markers
            slots += [(0, 0)] * 24
            for s in range(len(slots)):
                if s < self.start_slot[i] or self.dead[i]:
                    slots[s] = (0, 0)
                elif self.bad_headers[i] and slots[s][0]:
                    value = slots[s][1]
                    slots[s] = (1, (value & ~3) | (3 * (s & 1)))
            self.streams.append(slots)
            self.word_slot = word_slot if i == 0 else self.word_slot
            if i == 0:
                self.form_slot = word_slot[self.preamble] - 1
        self.slots = max(len(s) for s in self.streams)
        for s in self.streams:
            s += [(0, 0)] * (self.slots - len(s))

    def lock_slots(self, lane, after_slot=0):
        """Slots at which lane gains lock, counting valid words from after_slot."""
        slots = [s for s in range(after_slot, self.slots) if self.streams[lane][s][0]]
        trace = lock_trace([self.streams[lane][s][1] for s in slots])
        gains = []
        for index in range(1, len(trace)):
            if trace[index] and not trace[index - 1]:
                gains.append(slots[index])
        return gains

    # model

    def scenario(self, member, lanes):
        return model.Scenario(
            n=N, bulk_delay=self.bulk_delay, leak_shift=self.leak_shift,
            gain_shift=self.loop[0], phase_shift=self.loop[1], slope_shift=self.loop[2],
            track_enable=self.track_enable, params=list(self.params), main=self.main,
            w0=self.k, lanes=lanes, member=member, lane_blocks=self.lane_blocks)

    def run_model(self, member, lanes):
        return model.run(self.scenario(member, lanes), record_spectra=False)

    def joined_lanes(self, join_time):
        """Model lanes and membership from the lane time at which each lane joins."""
        member = []
        lanes = []
        for i in range(LANES):
            samples = self.lane_samples(i)[:HOP * self.lane_blocks + HOP]
            if join_time[i] is None:
                member.append([False] * self.lane_blocks)
                lanes.append([(0, 0)] * len(samples))
                continue
            first = join_time[i] // HOP
            member.append([b >= first for b in range(self.lane_blocks)])
            lanes.append([s if t >= join_time[i] else (0, 0) for t, s in enumerate(samples)])
        return member, lanes

    # output

    def finish(self, result, alternative=None, modes=None):
        blocks = len(result.residual_blocks)
        out = blocks - INVERSE_LAG
        self.result = result
        cfg = self.cfg
        cfg[C_K] = self.k
        cfg[C_MAIN_COUNT] = self.main_count
        cfg[C_RESID_BLOCKS] = out
        cfg[C_SLOTS] = self.slots
        cfg[C_LANE_ENABLE] = self.lane_enable
        cfg[C_TRACK_ENABLE] = self.track_enable
        cfg[C_BULK_DELAY] = self.bulk_delay
        cfg[C_DESKEW] = self.deskew
        cfg[C_LEAK] = self.leak_shift
        cfg[C_LOOP] = self.loop[0] | (self.loop[1] << 8) | (self.loop[2] << 16)
        cfg[C_FORM_SLOT] = self.form_slot
        cfg[C_BLOCKS] = blocks
        cfg[C_FREE_MAX] = result.free_run_blocks
        cfg[C_FLAGS] = self.flags
        cfg[C_STATUS] = self.status
        cfg[C_W0] = self.k
        for i in range(LANES):
            g_re, g_im, phi, sigma = self.params[i]
            cfg[C_PARAMS + 3 * i:C_PARAMS + 3 * i + 3] = [gain_word(g_re, g_im), u32(phi), u32(sigma)]
            g_re, g_im, phi, sigma = result.track_params[i]
            cfg[C_FINAL + 3 * i:C_FINAL + 3 * i + 3] = [gain_word(g_re, g_im), u32(phi), u32(sigma)]
            cfg[C_PHASE_PS + i] = self.phase_ps[i]
            cfg[C_PERIOD_FS + i] = self.period_fs[i]
            slot, cycles = self.rrst.get(i, (0, 0))
            cfg[C_RRST_SLOT + i] = slot
            cfg[C_RRST_CYCLES + i] = cycles
        cfg[C_MEASURE_FROM] = self.measure_from
        cfg[C_POINTS] = N
        cfg[C_BULK_DEFAULT] = BULK_DEFAULT
        cfg[C_DESKEW_DEFAULT] = DESKEW_DEFAULT
        cfg[C_SLOW_FROM] = self.slow_from
        for b in range(out):
            cfg[CFG_MODE + b] = modes[b] if modes else MODE_EXACT
        for r in range(2):
            for i in range(LANES):
                for p in range(N):
                    cfg[CFG_ACC + 256 * r + 32 * i + p] = u32(result.acc[i][p][r])

        assert out <= BLOCKS_MAX and self.slots <= LANE_SLOTS_MAX and self.main_count <= MAIN_MAX
        self.expected = [s for block in result.residual_blocks[:out] for s in block]
        other = alternative if alternative is not None else result
        self.expected_b = [s for block in other.residual_blocks[:out] for s in block]
        self.write()

    def write(self):
        os.makedirs(OUT_DIR, exist_ok=True)
        base = os.path.join(OUT_DIR, self.name)
        with open(base + ".cfg.hex", "w") as f:
            f.write(HEADER + "\n")
            f.writelines(f"{u32(v):08x}\n" for v in self.cfg)
        with open(base + ".lanes.hex", "w") as f:
            f.write(HEADER + "\n")
            for s in range(self.slots):
                for i in range(LANES):
                    valid, word = self.streams[i][s]
                    f.write(f"{(valid << 66) | word:017x}\n")
        with open(base + ".main.hex", "w") as f:
            f.write(HEADER + "\n")
            f.writelines(f"{arith.pack_sample(s):08x}\n" for s in self.main)
        with open(base + ".resid.hex", "w") as f:
            f.write(HEADER + "\n")
            f.writelines(f"{arith.pack_sample(s):08x}\n" for s in self.expected)
            f.write(f"@{RESID_B:x}\n")
            f.writelines(f"{arith.pack_sample(s):08x}\n" for s in self.expected_b)


def residual_db(result, first, last):
    samples = [s for block in result.residual_blocks[first:last] for s in block]
    if not samples:
        return float("nan")
    return 10 * math.log10(max(np.mean([a * a + b * b for a, b in samples]), 1e-3))


def main_db(case):
    samples = case.main[case.k - case.bulk_delay:]
    return 10 * math.log10(np.mean([a * a + b * b for a, b in samples]))


# path delays stay within the N/2 samples that overlap-save covers
def random_leakage(case, lanes=range(LANES), delays=(0, 3 * HOP // 4), magnitude=(0.15, 0.4)):
    for i in lanes:
        a = case.rng.uniform(*magnitude)
        gain = a * cmath.exp(1j * case.rng.uniform(-math.pi, math.pi))
        delay = int(case.rng.integers(delays[0], delays[1] + 1))
        case.leakage(i, gain, delay)


def detune(case, lane, gain_error=0.9, phase=300_000_000, slope=0):
    g_re, g_im, phi, sigma = case.params[lane]
    case.params[lane] = (int(g_re * gain_error), int(g_im * gain_error),
                         arith.wrap(phi + phase, 32), arith.wrap(sigma + slope, 32))


def report(case, note=""):
    r = case.result
    first = r.free_run_blocks
    last = len(r.residual_blocks)
    print(f"{case.name:13s} blocks {last:3d} (free {first}), slots {case.slots}, main {case.main_count}, "
          f"main {main_db(case):.1f} dB, residual first {residual_db(r, first, first + 4):.1f} dB, "
          f"last {residual_db(r, last - 6, last - INVERSE_LAG):.1f} dB {note}")


# runs

def all_joined(case):
    member, lanes = case.joined_lanes([0] * LANES)
    return case.run_model(member, lanes)


def case_workload():
    case = Case("workload", 101, lane_blocks=100, marker_period=100)
    random_leakage(case, delays=(0, 2))
    for i in range(LANES):
        detune(case, i, gain_error=0.85 + 0.02 * i, phase=int(case.rng.integers(-3, 4)) * 50_000_000)
    case.track_enable = 0xFF
    case.loop = (4, 2, 5)
    case.leak_shift = 1
    case.phase_ps = [0] + [int(case.rng.integers(0, 7999)) for _ in range(LANES - 1)]
    case.period_fs = [RCLK_FS + int(case.rng.integers(-800, 801)) for _ in range(LANES)]
    case.skew = [int(case.rng.integers(0, 4)) for _ in range(LANES)]
    case.flags |= F_ACC | F_PARAMS
    case.measure_from = 8
    case.build_signals()
    case.build_streams()
    case.finish(all_joined(case))
    report(case)


def saturate_residual(case, lane, blocks):
    """Full-scale DC of opposite signs on the main stream and on one lane over the
    window of each block, so that R saturates, positive first, then negative."""
    origin = case.k - case.bulk_delay
    for index, b in enumerate(blocks):
        level = 30000 if index % 2 == 0 else -30000
        for t in range(b * HOP - HOP, b * HOP + HOP):
            case.main[origin + t] = (level, level)
            case.tx_samples[lane][2 * case.preamble + t] = (-level, -level)


def saturate_lane(case, lane, blocks, level=32000):
    """Full-scale DC on the real part of one lane over the window of each block,
    positive first, then negative. Both parts of the lane's gain are above
    1.25, so both parts of Y pass full scale. The main stream holds a DC of
    16000 with the sign of Y in each part, so R stays inside its range and
    shows Y at its limit."""
    origin = case.k - case.bulk_delay
    g_re, g_im = case.params[lane][:2]
    for index, b in enumerate(blocks):
        sign = 1 if index % 2 == 0 else -1
        main = (16000 * sign * (1 if g_re > 0 else -1), 16000 * sign * (1 if g_im > 0 else -1))
        for t in range(b * HOP - HOP, b * HOP + HOP):
            case.main[origin + t] = main
            case.tx_samples[lane][2 * case.preamble + t] = (sign * level, 0)


def saturate_twiddle(case, lane, block):
    """Four full-scale samples in one window of a lane, at N/8 and the three
    points N/4 apart from it, that give the first stage's twiddle at
    e^(-j pi/4) an input of modulus near 2^17.5, so that its step saturates.
    Asserted against the model's transform."""
    origin = 2 * case.preamble + block * HOP - HOP
    pattern = {0: (32767, 32767), N // 4: (-32768, 32767), N // 2: (-32768, -32768), 3 * N // 4: (32767, -32768)}
    for offset, value in pattern.items():
        case.tx_samples[lane][origin + N // 8 + offset] = value
    window = case.tx_samples[lane][origin:origin + N]
    limit = 1 << (arith.FFT_W - 1)
    hits = []
    multiply = arith.twiddle_multiply

    def probe(z, w):
        raw = arith.asr(z[0] * w[0] - z[1] * w[1] + 8192, 14), arith.asr(z[0] * w[1] + z[1] * w[0] + 8192, 14)
        if any(not -limit <= v < limit for v in raw):
            hits.append(raw)
        return multiply(z, w)

    arith.twiddle_multiply = probe
    try:
        arith.fft_forward(window, N)
    finally:
        arith.twiddle_multiply = multiply
    assert hits, "no twiddle step saturates"


def large_gain(case, lane, g_re, g_im, delay=0):
    """A path whose ramp gain has both parts above 1.25 (20,480)."""
    case.leakage(lane, complex(g_re, g_im) * CORDIC_SCALE / 16384, delay)


def check_lane_saturation(case, result, lanes, blocks):
    """Y of every lane reaches both limits in both parts in its burst blocks,
    while R there stays inside its range."""
    full = 1 << (arith.FFT_W - 1)
    free = result.free_run_blocks
    for lane in lanes:
        seen = set()
        for b in blocks[lane]:
            y = result.lane_spectra[free + b][lane][0]
            r = result.residual_spectra[free + b][0]
            for part in range(2):
                assert -full < r[part] < full - 1, (lane, b, r)
                if y[part] in (full - 1, -full):
                    seen.add((part, y[part]))
        assert len(seen) == 4, (lane, seen)


def case_deskew_phase():
    case = Case("deskew_phase", 102, lane_blocks=50, marker_period=100, k=400)
    random_leakage(case, delays=(0, 0))
    # lane 0 above unit gain, so that its bursts drive R past full scale and
    # its own Y to its limits
    case.leakage(0, 1.2, 0)
    # the other joined lanes at gains near 1.9 with both parts above 1.25, so
    # that their own bursts take Y to its limits; quieter, so that the main
    # stream stays in range
    burst_lanes = (1, 2, 3, 5, 6, 7)
    for index, i in enumerate(burst_lanes):
        g_re = (22000 + 300 * index) * (1 if index % 2 else -1)
        g_im = (23800 - 250 * index) * (1 if index % 3 else -1)
        large_gain(case, i, g_re, g_im)
        case.lane_rms[i] = 1200.0
    case.phase_ps = [0, 3100, 6200, 1700, 4800, 7900, 2500, 5600]
    case.skew = [0, 1, 0, 2, 1, 0, 3, 1]
    case.flags |= F_FREE_FLEX
    case.build_signals()
    saturate_residual(case, 0, (5, 10))
    saturate_twiddle(case, 0, 2)
    bursts = {}
    for index, i in enumerate(burst_lanes):
        bursts[i] = (14 + 6 * index, 17 + 6 * index)
        saturate_lane(case, i, bursts[i])
    bursts[0] = (5, 10)

    # Lane 4 gets lock on the first data block after the first marker, so the
    # marker is never written. It has no later marker and never joins.
    m0 = case.preamble
    case.markers[4] = [m0]
    case.build_streams()
    for shift in range(-80, 0):
        case.start_slot[4] = case.word_slot[m0] + shift
        case.build_streams()
        if case.lock_slots(4)[0] == case.word_slot[m0 + 1] + case.skew[4]:
            break
    else:
        raise RuntimeError("no start of lane 4 that locks just after the first marker")
    case.status = 0x1FFFF & ~(1 << (8 + 4))
    member, lanes = case.joined_lanes([None if i == 4 else 0 for i in range(LANES)])
    result = model.run(case.scenario(member, lanes))
    full = 1 << (arith.FFT_W - 1)
    for part in range(2):
        values = [v[part] for spectrum in result.residual_spectra for v in spectrum]
        assert max(values) == full - 1 and min(values) == -full, (part, max(values), min(values))
    for part in range(2):
        values = [result.lane_spectra[result.free_run_blocks + b][0][0][part] for b in bursts[0]]
        assert max(values) == full - 1 and min(values) == -full, (part, values)
    check_lane_saturation(case, result, burst_lanes, bursts)
    case.finish(result)
    report(case, "R and Y saturate in both directions")


def case_join_stagger():
    case = Case("join_stagger", 103, lane_blocks=40, marker_period=37)
    random_leakage(case, delays=(0, 2))
    case.track_enable = 0xFF
    case.loop = (4, 2, 5)
    case.leak_shift = 1
    case.phase_ps = [0, 900, 1800, 2700, 3600, 4500, 5400, 6300]
    case.flags |= F_PARAMS
    period = case.marker_period
    m0, m1, m2 = case.preamble, case.preamble + period, case.preamble + 2 * period
    # lane 7's second marker comes 15 words (30 samples) early
    case.markers[7] = [m0, m1 - 15] + list(range(m2, case.words, period))
    case.build_signals()
    case.build_streams()

    # late lanes start so that they lock a few words after the first marker,
    # lane 7 first so that it sees its early marker
    m0_slot = case.word_slot[m0]
    for i, lead in ((4, 10), (5, 12), (6, 14), (7, 8)):
        case.start_slot[i] = m0_slot + lead - 66
    case.build_streams()
    for i in range(LANES):
        lock = case.lock_slots(i)[0]
        if i < 4:
            assert lock < m0_slot - 6, (i, lock)
        else:
            end = case.word_slot[m1 - 15] - 8 if i == 7 else case.word_slot[m1] - 10
            assert m0_slot + 6 < lock < end, (i, lock)

    join = [0] * 4 + [2 * period] * 3 + [4 * period]
    member, lanes = case.joined_lanes(join)
    case.finish(case.run_model(member, lanes))
    report(case, f"joins at lane time {join}")


def case_lane_reset():
    # the lane events are placed in words, so the run covers the same lane time at every N
    case = Case("lane_reset", 104, lane_blocks=1120 // HOP, marker_period=45)
    random_leakage(case)
    # lane 4, which never leaves, takes its Y to both limits in blocks 3 and 6
    large_gain(case, 4, -22700, 23300, case.delay[4])
    case.lane_rms[4] = 1200.0
    case.phase_ps = [0, 1000, 2000, 3000, 4000, 5000, 6000, 7000]
    case.build_signals()
    saturate_lane(case, 4, (3, 6))

    # lane 4 gets 15 bad headers inside one window of a later count; it keeps
    # lock, stays joined, and its data is still written. Lane 4's lock does not
    # depend on the scrambled payload, so later stream builds keep this placement.
    case.build_streams()
    slots4 = [s for s in range(case.slots) if case.streams[4][s][0]]
    for start in range(case.preamble + 8 * case.marker_period, case.words - 40):
        case.corrupt[4] = set(range(start, start + 15))
        case.build_streams()
        windows = []
        trace = lock_trace([case.streams[4][s][1] for s in slots4], windows)
        tested = [windows[slots4.index(case.word_slot[w]) + 1] for w in sorted(case.corrupt[4])]
        if all(trace[trace.index(True):]) and tested[0] > 1 and \
                tested == list(range(tested[0], tested[0] + 15)):
            break
    else:
        raise RuntimeError("no window for the bad headers of lane 4")

    # lane 5 gets 31 bad headers in a row, later than lane 3's reset; both are
    # moved until the relock from the lock state machine falls well between markers
    marker_slots = None
    for shift in range(40):
        bad_from = case.preamble + 4 * case.marker_period + 9 + shift
        case.corrupt[5] = set(range(bad_from, bad_from + 31))
        case.build_streams()
        reset_word = case.preamble + 2 * case.marker_period + shift % 8
        reset_slot = case.word_slot[reset_word] + 1
        lock3 = case.lock_slots(3, reset_slot + 5)[0]
        lock5 = [s for s in case.lock_slots(5) if s > case.word_slot[bad_from]][0]
        marker_slots = [case.word_slot[w] - 1 for w in case.marker_words(0)]
        join3 = next(j for j, s in enumerate(marker_slots) if s > lock3)
        join5 = next(j for j, s in enumerate(marker_slots) if s > lock5)
        if all(marker_slots[j] - lock > 12 and lock - marker_slots[j - 1] > 12
               for lock, j in ((lock3, join3), (lock5, join5))):
            break
    else:
        raise RuntimeError("no placement of the lane 3 reset and lane 5 break")
    case.rrst[3] = (reset_slot, 4)


    def t_of(word):
        return 2 * (word - case.preamble)

    # lane 3 leaves between its last surely full hop and the first hop it cannot fill
    leave3 = (t_of(reset_word) - 2 * HOP) // HOP, (t_of(reset_word) + HOP) // HOP
    leave5 = (t_of(bad_from) - 2 * HOP) // HOP, (t_of(bad_from + 31) + HOP) // HOP
    rejoin = {3: t_of(case.marker_words(0)[join3]), 5: t_of(case.marker_words(0)[join5])}

    def variant(early):
        member = []
        lanes = []
        for i in range(LANES):
            samples = case.lane_samples(i)[:HOP * case.lane_blocks + HOP]
            flags = [True] * case.lane_blocks
            kept = list(samples)
            if i in (3, 5):
                window = leave3 if i == 3 else leave5
                leave = window[0] if early else window[1]
                first_back = rejoin[i] // HOP
                for b in range(leave, first_back):
                    flags[b] = False
                for t in range(HOP * leave + HOP, rejoin[i]):
                    if t < len(kept):
                        kept[t] = (0, 0)
            member.append(flags)
            lanes.append(kept)
        return model.run(case.scenario(member, lanes))

    early = variant(True)
    late = variant(False)
    check_lane_saturation(case, early, (4,), {4: (3, 6)})
    free = early.free_run_blocks
    modes = [MODE_EXACT] * (len(early.residual_blocks) - INVERSE_LAG)
    for window in (leave3, leave5):
        for b in range(window[0], window[1] + 1):
            modes[free + b] = MODE_OPEN
    case.finish(early, late, modes)
    report(case, f"lane 3 leaves in blocks {leave3}, rejoins at t {rejoin[3]}; "
                 f"lane 5 leaves in {leave5}, rejoins at t {rejoin[5]}")


def case_short_episode(name, seed, blocks=24, track=True):
    case = Case(name, seed, lane_blocks=blocks, marker_period=100)
    random_leakage(case, delays=(0, 2) if track else (0, 3 * HOP // 4))
    if track:
        case.track_enable = 0xFF
        case.loop = (4, 2, 5)
        for i in range(LANES):
            detune(case, i, gain_error=0.9)
    case.phase_ps = [int(case.rng.integers(0, 7999)) if i else 0 for i in range(LANES)]
    case.flags |= F_PARAMS
    case.build_signals()
    case.build_streams()
    case.finish(all_joined(case))
    report(case)
    return case


def case_ahb_reset():
    case = Case("ahb_reset", 106, lane_blocks=4)
    case.lane_enable = 0
    case.flags = 0
    case.build_signals()
    case.build_streams()
    member, lanes = case.joined_lanes([None] * LANES)
    case.finish(case.run_model(member, lanes))


def case_main_gaps():
    # An odd K - BULK_DELAY puts every window end in the middle of a main word,
    # so the slow part finishes the window's last word during its read.
    case = Case("main_gaps", 108, lane_blocks=90, marker_period=100)
    case.bulk_delay = 25
    case.slow_from = 30
    random_leakage(case, delays=(0, 2))
    case.track_enable = 0xFF
    case.loop = (4, 2, 5)
    for i in range(LANES):
        detune(case, i, gain_error=0.9)
    case.phase_ps = [int(case.rng.integers(0, 7999)) if i else 0 for i in range(LANES)]
    case.flags |= F_PARAMS
    case.build_signals()
    case.build_streams()
    case.finish(all_joined(case))
    report(case)


def case_skew_ppm():
    case = Case("skew_ppm", 109, lane_blocks=56, preamble=96, marker_period=64)
    random_leakage(case, delays=(0, 2))
    case.track_enable = 0xFF
    case.loop = (4, 2, 5)
    for i in range(LANES):
        detune(case, i, gain_error=0.92)
    # four lanes are 12 words (24 samples) and 7.5 ns late and run 100 ppm
    # fast, the other four run 100 ppm slow
    late = (1, 3, 6, 7)
    case.skew = [12 if i in late else 0 for i in range(LANES)]
    case.phase_ps = [7500 if i in late else 150 * (i % 3) for i in range(LANES)]
    case.period_fs = [RCLK_FS - 800 if i in late else RCLK_FS + 800 for i in range(LANES)]
    case.flags |= F_PARAMS
    case.build_signals()
    case.build_streams()
    case.finish(all_joined(case))
    report(case)


PARAM_LANE = 3
PARAM_ROUNDS = 12


def case_no_lanes():
    # lane traffic covers the same time at every N, against a main stream of fixed length
    case = Case("no_lanes", 111, lane_blocks=464 // HOP, preamble=8, marker_period=64, k=64)
    case.lane_enable = 0xF0
    case.status = 0x0000F
    case.flags = F_STATUS | F_COUNT
    # No lane is a member, so every C stays 0 and the loop writes the tracked
    # lanes' words unchanged. The bench writes and reads back the words of the
    # one untracked lane while those loop writes hold the buses.
    case.track_enable = 0xFF & ~(1 << PARAM_LANE)
    case.cfg[C_PARAM_LANE] = PARAM_LANE + 1
    case.cfg[C_PARAM_ROUNDS] = PARAM_ROUNDS
    case.dead[4] = case.dead[5] = True
    case.bad_headers[6] = case.bad_headers[7] = True
    case.build_signals()

    # the whole main stream is free-running
    case.main_count = 720
    case.main = to_samples(band_limited(case.rng, case.main_count, 4000))
    case.k = case.main_count
    case.extra_words = HOP // 2 * case.lane_blocks
    case.lane_blocks = 0
    case.build_streams()
    member, lanes = case.joined_lanes([None] * LANES)
    result = case.run_model(member, lanes)
    assert all(tuple(p) == (0, 0, 0, 0) for p in result.track_params), result.track_params
    case.k = 0
    case.finish(result)
    worst = 0
    for b, end in enumerate(result.window_ends[:len(result.residual_blocks)]):
        for j, s in enumerate(result.residual_blocks[b]):
            m = case.main[end - HOP + j]
            worst = max(worst, abs(s[0] - m[0]), abs(s[1] - m[1]))
    assert worst <= 8, worst
    report(case, f"residual against main delayed: worst {worst} LSB")


def case_zero_gain():
    # The gain step per block hardly depends on N, but a shorter block gives a
    # noisier correlation. Each halving of N doubles the blocks and adds one step
    # of GAIN_SHIFT, so the loop keeps its bandwidth and the run its length in
    # lane time. The loop settles at (N - d)/N of the path for a delay of d
    # samples, so d keeps at least its share of the window (3 samples at N = 32).
    # The slope loop's gain grows with N squared, so above N = 32 SLOPE_SHIFT
    # takes two steps for each doubling.
    case = Case("zero_gain", 112, lane_blocks=1760 // HOP, marker_period=100)
    random_leakage(case, magnitude=(0.05, 0.1))
    case.leakage(2, 0.4 * cmath.exp(1.1j), (3 * N + 31) // 32)
    g_re, g_im, phi, sigma = case.params[2]
    case.params[2] = (0, 0, 0, sigma)
    case.track_enable = 0x04
    log_n = int(math.log2(N))
    case.loop = (7 - log_n, 0, max(0, 2 * (log_n - 5)))
    case.phase_ps = [int(case.rng.integers(0, 7999)) if i else 0 for i in range(LANES)]
    case.flags |= F_PARAMS | F_ACC
    case.build_signals()
    case.build_streams()
    result = all_joined(case)
    case.finish(result)
    final = result.track_params[2]
    ratio = abs(complex(final[0], final[1])) / abs(complex(g_re, g_im))
    first = result.free_run_blocks
    last = len(result.residual_blocks) - INVERSE_LAG
    drop = residual_db(result, first, first + 8) - residual_db(result, last - 8, last)
    assert 0.8 < ratio < 1.2 and drop > 10, (ratio, drop)
    report(case, f"lane 2 |g| at {ratio:.3f} of the leakage path, residual down {drop:.1f} dB")


class Script:
    """Lane traffic after a case's own slots, with register steps that the
    bench takes when lane 0 reaches their slot. Every lane runs at the nominal
    rclk and phase 0, so a slot is the same instant on all of them, and a lane
    sends one word a slot."""

    def __init__(self, case):
        assert all(p == 0 for p in case.phase_ps) and all(f == RCLK_FS for f in case.period_fs)
        self.case = case
        self.first = case.slots
        self.lanes = [[] for _ in range(LANES)]
        self.state = [int(case.rng.integers(0, 1 << 58)) for _ in range(LANES)]
        self.since_reset = [[] for _ in range(LANES)]
        self.steps = []

    @property
    def slot(self):
        return self.first + len(self.lanes[0])

    def step(self, op, address=0, mask=0, value=0, after=0):
        self.steps.append((self.slot + after, op, address, mask, value))

    def reset(self, main_limit=0):
        """Core and lane resets together at their minimum lengths, then the
        main stream sends main_limit samples from the start."""
        self.step(STEP_RESET, value=main_limit)
        self.since_reset = [[] for _ in range(LANES)]

    def idle(self, count):
        for i in range(LANES):
            self.lanes[i] += [(0, 0)] * count

    def send(self, kinds):
        """kinds[i] holds one character a slot for lane i: d a data word, b a
        data word with an invalid header, m a marker, . an idle slot."""
        assert len(set(len(k) for k in kinds)) == 1
        for i in range(LANES):
            for kind in kinds[i]:
                if kind == ".":
                    self.lanes[i].append((0, 0))
                    continue
                if kind == "m":
                    word = arith.marker_block()
                else:
                    s0, s1 = to_samples(self.case.rng.normal(0, 3000, 2) + 1j * self.case.rng.normal(0, 3000, 2))
                    word, self.state[i] = arith.data_block(s0, s1, self.state[i])
                    if kind == "b":
                        word = (word & ~3) | (3 * (len(self.lanes[i]) & 1))
                self.lanes[i].append((1, word))
                self.since_reset[i].append(word)

    def locked(self, lane):
        trace = lock_trace(self.since_reset[lane])
        return bool(trace and trace[-1])

    def lock_bits(self):
        return sum(1 << i for i in range(LANES) if self.locked(i))

    def finish(self):
        """Appends the script to the case's streams and its steps to the
        configuration."""
        case = self.case
        assert len(self.steps) <= STEPS_MAX
        for i in range(LANES):
            case.streams[i] += self.lanes[i]
        case.slots = len(case.streams[0])
        case.cfg[C_SCRIPT_SLOT] = self.first
        case.cfg[C_STEPS] = len(self.steps)
        for index, step in enumerate(self.steps):
            case.cfg[CFG_STEPS + 5 * index:CFG_STEPS + 5 * index + 5] = list(step)


LOCK_WORDS = 72
RESET_IDLE = 80


def script_lock_windows(script):
    """The first window after lock starts with the header after the one that
    completed the lock count. 15 invalid headers at its start keep lock, 16
    at its end lose it. The header of word w is tested when word w + 1
    arrives, so words 64 to 127 carry the first window's headers."""
    script.reset()
    script.idle(RESET_IDLE)
    first = "d" * 64 + "b" * 15 + "d" * 60
    script.send([first] * LANES)
    assert script.lock_bits() == 0xFF
    script.idle(40)
    script.step(STEP_READ, A_STATUS, 0xFF, 0xFF, after=-30)

    script.reset()
    script.idle(RESET_IDLE)
    last = "d" * 112 + "b" * 16 + "d"
    script.send([last[:-1]] * LANES)
    assert script.lock_bits() == 0xFF
    script.send(["d"] * LANES)
    assert script.lock_bits() == 0x00
    script.idle(40)
    script.step(STEP_READ, A_STATUS, 0xFF, 0x00, after=-30)


# A waiting lane drops its marker on its own at ELASTIC_DEPTH - 4 entries.
# The deskew window W is DESKEW_CYCLES capped at 225 cycles below N = 64, so
# a waiting lane that flags within the window is still at its marker when the
# release reaches it.
DROP_LEVEL = ELASTIC_DEPTH - 4
DESKEW_CAP = 225 if N < 64 else None
DESKEW_MAX = 511

# Every round first has each lane pass a marker while disabled. The lanes are
# enabled DISABLED_WORDS words after that marker and the round's first marker
# follows ENABLE_LEAD words later, so that a lane's two markers are further
# apart than the round's largest skew plus W. A word reaches the buffer about
# six slots after the bench sends it (the specification gives no figure), so
# the enable comes about seven words after the drop.
DISABLED_WORDS = DROP_LEVEL + 12
ENABLE_LEAD = 16


def deskew_window(deskew):
    return deskew if DESKEW_CAP is None else min(deskew, DESKEW_CAP)


def script_deskew_round(script, deskew, opener, silent, offsets, enable=0xFF):
    """A locked lane that sends no marker (silent) keeps the window that the
    opener's flag opens running for the whole of W. offsets[i] is the number
    of words by which lane i's marker follows the opener's. A lane whose flag
    shows by the end of the window and whose level stays below DROP_LEVEL,
    one entry a word from its marker on, joins. A later lane stays out. A
    lane left out of enable drops its marker on its own after the release."""
    assert deskew <= DESKEW_MAX
    script.reset()
    script.step(STEP_WRITE, A_DESKEW, value=deskew)
    script.idle(RESET_IDLE)
    script.send(["d" * LOCK_WORDS] * LANES)
    assert script.lock_bits() == 0xFF

    # disabled lanes stop at the marker, neither open the window nor join,
    # and drop it at DROP_LEVEL entries without an overflow
    probe = DROP_LEVEL // 2
    script.send(["m" + "d" * probe] * LANES)
    script.step(STEP_READ, A_STATUS, 0x1FFFF, 0xFF)
    script.send(["d" * (DISABLED_WORDS - 1 - probe)] * LANES)
    script.step(STEP_WRITE, A_LANE_ENABLE, value=enable)

    window = deskew_window(deskew)
    entries = window * CORE_NS / (RCLK_FS * 1e-6)
    joined = 0
    kinds = []
    # No lane gets more words after its marker than the blocks up to the
    # main stream's end and a full hop take, so the joined lanes never
    # overflow. The opener's words last past the end of the window.
    after = HOP // 2 * (BULK_DEFAULT // HOP + 1)
    assert after > entries + 1.2 and after > DROP_LEVEL + 4
    assert DISABLED_WORDS + ENABLE_LEAD > max(offsets.values()) + entries + 1.2
    for i in range(LANES):
        if i == silent:
            kinds.append("d" * (ENABLE_LEAD + 1 + after))
            continue
        offset = 0 if i == opener else offsets[i]
        assert 0 <= offset < after
        kinds.append("d" * (ENABLE_LEAD + offset) + "m" + "d" * (after - offset))
        if not enable & (1 << i):
            # dropped on its own with J not empty
            assert i != opener and after - offset >= DROP_LEVEL + 2
            assert offset + DROP_LEVEL - 1 > entries + 1.2
            continue
        level = entries - offset + 1
        # one entry of margin each way for the flag and level latencies, at
        # the end of the window and at the drop level
        assert abs(level - 1) > 1.2 and abs(level - DROP_LEVEL) > 1.2, (i, level)
        if 1 < level < DROP_LEVEL:
            joined |= 1 << i
    script.send(kinds)
    script.idle(50)
    script.step(STEP_READ, A_STATUS, 0x1FFFF, 0x10000 | (joined << 8) | 0xFF, after=-30)
    script.step(STEP_READ, A_ERROR, 0xFF, 0x00, after=-30)
    return joined


FILL_EPISODES = 4


def script_fill(script, k):
    """Members stop with a full hop when the main stream stops: W0 = K lets
    the blocks whose window ends by BULK_DELAY start (0 to 7 at N = 16), and
    the next hop fills (data words 32 to 35 after the marker). The buffer then
    holds every later word. ELASTIC_DEPTH entries (words 36 to 67, written
    when word 68 arrives) raise no overflow, and two words more must have
    raised one. The entry in between is not judged, because the
    specification does not say whether the framer holds an entry outside
    the buffer. Markers are 75 words apart, so the buffer fills at another
    pointer position in each episode, and a full test that is one entry off
    at some position meets it within the four episodes."""
    script.reset(main_limit=k)
    script.step(STEP_WRITE, A_LANE_ENABLE, value=0xFF)
    script.idle(RESET_IDLE)
    script.send(["d" * LOCK_WORDS] * LANES)
    consumed = HOP // 2 * (BULK_DEFAULT // HOP + 1)
    filled = consumed + ELASTIC_DEPTH + 1
    tail = (3 - (1 + filled + 2)) % 4 or 4
    assert (1 + filled + 2 + tail) % 4 == 3
    for episode in range(FILL_EPISODES):
        script.send(["m" + "d" * filled] * LANES)
        script.idle(60)
        script.step(STEP_READ, A_ERROR, 0xFF, 0x00, after=-40)
        script.step(STEP_READ, A_STATUS, 0x1FF00, 0x1FF00, after=-40)
        script.step(STEP_READ, A_W0, 0x3FF, k, after=-40)
        script.send(["dd"] * LANES)
        script.idle(120)
        script.step(STEP_READ, A_ERROR, 0xFF, 0xFF, after=-80)
        script.step(STEP_WRITE, A_ERROR, value=0xFF, after=-80)
        script.step(STEP_READ, A_ERROR, 0xFF, 0x00, after=-80)
        # the lanes discard up to the next marker
        script.send(["d" * tail] * LANES)


# Each lane joins at a marker that ends a hop, while the block that the hop
# completes waits for its last main sample. The joined lanes then report a
# full hop until that block starts, so a release in the first cycles after
# the start sends the old position N/2. The last main sample goes in 44 or
# 45 core cycles after lane 0's marker slot, which puts the start in the
# four cycles before the release at this RTL's flag latency. Each lane joins
# twice, once at each delay, so that a shift of the latency by two cycles
# either way still leaves one of its joins in that window.
JOIN_PERIOD = 12 * HOP // 2
JOIN_ENABLE_LEAD = 20
JOIN_LEAVE_AFTER = 16
JOIN_DELAYS = (44, 45)


def script_full_hop_join(script, k):
    """Lane 0 forms the joined set alone, and lanes 1 to 7 join one at a
    marker, JOIN_PERIOD words apart. Then lanes 1 to 7 leave together and
    join again the same way. A lane sends no marker before its own and is
    enabled shortly before it, so it never waits at an earlier one. After
    the last join the main stream stops, and every lane must then hold
    exactly ELASTIC_DEPTH entries beyond its full hop without an overflow, as
    in script_fill. A lane that joined one hop out of step holds a hop more
    and overflows first."""
    words_per_hop = HOP // 2
    joins = [(lane, (lane + r) % 2) for r in range(2) for lane in range(1, LANES)]

    def window_end(b):
        return k - BULK_DEFAULT + (b + 1) * HOP

    def held(marker):
        return marker * JOIN_PERIOD // words_per_hop - 1

    script.reset(main_limit=k)
    script.step(STEP_WRITE, A_LANE_ENABLE, value=0x01)
    script.idle(RESET_IDLE)
    script.send(["d" * LOCK_WORDS] * LANES)
    assert script.lock_bits() == 0xFF

    # marker 0 forms the set, and its main step waits for the release so that W0 = K
    script.send(["m" + "d" * JOIN_PERIOD] + ["d" * (JOIN_PERIOD + 1)] * (LANES - 1))
    script.step(STEP_MAIN, address=window_end(held(1)) - 1, after=8 - JOIN_PERIOD)
    for index, (lane, delay) in enumerate(joins):
        marker = index + 1
        script.step(STEP_WRITE, A_LANE_ENABLE, value=(2 << lane) - 1, after=-JOIN_ENABLE_LEAD)
        script.send(["m" if i <= lane else "d" for i in range(LANES)])
        if marker < len(joins):
            limit = window_end(held(marker + 1)) - 1
        else:
            last = held(marker) + 1
            limit = window_end(last)
        script.step(STEP_MAIN, address=limit, value=JOIN_DELAYS[delay])
        if lane == LANES - 1 and marker < len(joins):
            script.step(STEP_WRITE, A_LANE_ENABLE, value=0x01, after=JOIN_LEAVE_AFTER)
        if marker < len(joins):
            script.send(["d" * JOIN_PERIOD] * LANES)

    # After block `last` the next hop fills, ELASTIC_DEPTH entries follow it,
    # and the word after them passes the last one on.
    data = (last + 2) * words_per_hop + ELASTIC_DEPTH + 1 - len(joins) * JOIN_PERIOD
    script.send(["d" * data] * LANES)
    script.idle(60)
    script.step(STEP_READ, A_STATUS, 0x1FF00, 0x1FF00, after=-40)
    script.step(STEP_READ, A_W0, 0x3FF, k, after=-40)
    script.step(STEP_READ, A_ERROR, 0xFF, 0x00, after=-40)
    script.send(["dd"] * LANES)
    script.idle(120)
    script.step(STEP_READ, A_ERROR, 0xFF, 0xFF, after=-80)


def case_registers():
    # lanes 0, 1 and 5 join and then overflow
    alive = (0, 1, 5)
    case = Case("registers", 113, lane_blocks=40, marker_period=40)
    random_leakage(case, lanes=alive)
    case.lane_enable = sum(1 << i for i in alive)
    case.flags = 0
    case.dead = [i not in alive for i in range(LANES)]
    case.build_signals()
    case.build_streams()

    # scripted limits of the lanes, seen through STATUS and ERROR
    script = Script(case)
    script_lock_windows(script)
    rounds = [
        script_deskew_round(script, 265, 1, 7, {0: 1, 2: 2, 3: 0, 4: 27, 5: 2, 6: 23}),
        script_deskew_round(script, DESKEW_MAX, 0, 5, {1: 27, 2: 23, 3: 1, 4: 0, 6: 1, 7: 2}),
        script_deskew_round(script, 200, 2, 3, {0: 4, 1: 20, 4: 0, 5: 1, 6: 24, 7: 20}, enable=0xFE),
    ]
    script_fill(script, case.k)
    script_full_hop_join(script, case.k)
    script.idle(20)
    script.finish()

    member, lanes = case.joined_lanes([0 if i in alive else None for i in range(LANES)])
    case.finish(case.run_model(member, lanes))
    print(f"{case.name:13s} slots {case.slots}, script from slot {script.first}, {len(script.steps)} steps, "
          f"deskew rounds join {' '.join(f'{r:02x}' for r in rounds)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to build (default: all)")
    args = parser.parse_args()

    runs = {
        "workload": case_workload,
        "deskew_phase": case_deskew_phase,
        "join_stagger": case_join_stagger,
        "lane_reset": case_lane_reset,
        "ahb_reset": case_ahb_reset,
        "core_reset": lambda: case_short_episode("core_reset", 107),
        "main_gaps": case_main_gaps,
        "skew_ppm": case_skew_ppm,
        "reset_min": lambda: case_short_episode("reset_min", 110, blocks=16),
        "no_lanes": case_no_lanes,
        "zero_gain": case_zero_gain,
        "registers": case_registers,
    }
    for name in args.runs or runs:
        runs[name]()


if __name__ == "__main__":
    main()
