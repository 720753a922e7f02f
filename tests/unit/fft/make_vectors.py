#!/usr/bin/env python3
"""Write the cycle-exact vector files of lane_fft and top_fft from the reference model."""

import argparse
import math
import pathlib
import random
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(REPO / "model"))

import ral_arith as arith  # noqa: E402

SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1
WIDE_MIN = -(1 << 17)
WIDE_MAX = (1 << 17) - 1


def full_scale_tone(n, bin_index, low, high):
    values = []
    for t in range(n):
        angle = 2 * math.pi * bin_index * t / n
        re = max(low, min(high, round(high * math.cos(angle))))
        im = max(low, min(high, round(high * math.sin(angle))))
        values.append((re, im))
    return values


def block_patterns(rng, n, low, high):
    """Test blocks for one input width, the hard cases first."""
    patterns = [
        [(low, low)] * n,
        [(high, high)] * n,
        [(low, high)] * n,
        [((low, low) if t % 2 else (high, high)) for t in range(n)],
        [(low if t == 3 else 0, low if t == 3 else 0) for t in range(n)],
        [(rng.choice((low, high)), rng.choice((low, high))) for _ in range(n)],
        [(rng.choice((low, high, 0)), rng.choice((low, high, 0))) for _ in range(n)],
        full_scale_tone(n, 1, low, high),
        full_scale_tone(n, n // 8 + 1, low, high),
        full_scale_tone(n, n // 2 - 1, low, high),
        [(0, 0)] * n,
        [(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(n)],
    ]

    # square waves drive the twiddle inputs to full scale on the diagonal
    for period in (n // 2, n // 4, n // 8):
        patterns.append([((low, high) if t % period < period // 2 else (high, low)) for t in range(n)])

    # coarse values put the twiddle products on rounding ties
    coarse = (high + 1) // 8
    for _ in range(3):
        patterns.append([(coarse * rng.randint(-8, 7), coarse * rng.randint(-8, 7)) for _ in range(n)])

    while len(patterns) < 28:
        patterns.append([(rng.randint(low, high), rng.randint(low, high)) for _ in range(n)])
    return patterns


class Schedule:
    """Input, reset and expected output events, keyed by cycle."""

    def __init__(self, latency, step, n):
        self.latency = latency
        self.step = step
        self.n = n
        self.inputs = {}
        self.outputs = {}
        self.resets = set()

    def burst(self, start, inverse, values, result):
        for t, (re, im) in enumerate(values):
            cycle = start + self.step * t
            assert cycle not in self.inputs
            self.inputs[cycle] = (int(t == 0), inverse, re, im)
        first_out = start + self.latency
        for p, (re, im) in enumerate(result):
            cycle = first_out + self.step * p
            assert cycle not in self.outputs
            self.outputs[cycle] = (int(p == 0), inverse, re, im)
        return start + self.step * (self.n - 1)

    def reset(self, start, length):
        # outputs after the first reset cycle are lost
        self.resets.update(range(start, start + length))
        for cycle in [c for c in self.outputs if c > start]:
            del self.outputs[cycle]

    def write(self, path, title):
        events = []
        for cycle in sorted(self.resets):
            events.append((cycle, 0, f"R {cycle}"))
        for cycle, (first, inverse, re, im) in self.inputs.items():
            events.append((cycle, 1, f"I {cycle} {first} {inverse} {re} {im}"))
        for cycle, (first, inverse, re, im) in self.outputs.items():
            events.append((cycle, 2, f"O {cycle} {first} {inverse} {re} {im}"))
        events.sort()
        with open(path, "w") as out:
            out.write(f"# {title}\n")
            out.write(f"# Written by tests/unit/fft/make_vectors.py from model/ral_arith.py.\n")
            out.write(f"N {self.n}\n")
            out.write(f"L {self.latency}\n")
            for _, _, line in events:
                out.write(line + "\n")


def lane_vectors(rng, n):
    schedule = Schedule(2 * n + 4 * n.bit_length() - 10, 2, n)
    schedule.reset(0, 4)
    blocks = block_patterns(rng, n, SAMPLE_MIN, SAMPLE_MAX)

    # spacing from start to start: minimum, odd, gap of four, gapless, long
    spacings = [2 * n + 4, 2 * n + 4, 2 * n + 3, 2 * n + 5, 2 * n, 2 * n + 1, 300, 2 * n + 4]
    start = 6
    for index, values in enumerate(blocks):
        result = arith.fft_forward(values, n)
        last = schedule.burst(start, 0, values, result)
        if index == 14:
            # one-cycle reset with two blocks in flight, next block right after it
            schedule.reset(last + 3, 1)
            start = last + 4
            continue
        if index == 19:
            # reset of the core minimum length
            schedule.reset(last + 20, 40)
            start = last + 60
            continue
        if index < len(spacings):
            start += spacings[index]
        else:
            start += 2 * n + 3 + rng.choice((0, 0, 1, 2, 7, 40))
    return schedule


def top_vectors(rng, n):
    schedule = Schedule(n + 16, 1, n)
    schedule.reset(0, 4)
    forward_blocks = block_patterns(rng, n, WIDE_MIN, WIDE_MAX)
    forward_blocks[6] = [(4 * re, 4 * im) for re, im in block_patterns(rng, n, SAMPLE_MIN, SAMPLE_MAX)[0]]
    forward_blocks[7] = [(4 * rng.randint(SAMPLE_MIN, SAMPLE_MAX), 4 * rng.randint(SAMPLE_MIN, SAMPLE_MAX))
                         for _ in range(n)]
    inverse_blocks = block_patterns(rng, n, WIDE_MIN, WIDE_MAX)
    rng.shuffle(inverse_blocks)

    # block schedule: forward within four cycles of the start, inverse at N+4
    start = 5
    for index in range(len(forward_blocks)):
        offset = [0, 4, 2, 1, 3][index % 5]
        forward = forward_blocks[index]
        inverse = inverse_blocks[index]
        schedule.burst(start + offset, 0, forward, arith.fft_forward18(forward, n))
        last = schedule.burst(start + n + 4, 1, inverse, arith.fft_inverse(inverse, n))
        if index == 9:
            schedule.reset(last + 5, 1)
            start = last + 6
            continue
        if index == 15:
            schedule.reset(last + 2, 40)
            start = last + 42
            continue
        spacing = 2 * n + 4
        if index in (3, 12):
            spacing += 250
        elif index % 4 == 2:
            spacing += rng.randint(1, 9)
        start += spacing

    # free gaps between bursts of either mode, gapless ones included
    for index in range(8):
        inverse = index % 2
        values = block_patterns(rng, n, WIDE_MIN, WIDE_MAX)[rng.randrange(28)]
        result = arith.fft_inverse(values, n) if inverse else arith.fft_forward18(values, n)
        last = schedule.burst(start, inverse, values, result)
        start = last + 1 + [0, 4, 1, 0, 9, 4, 0, 2][index]
    return schedule


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--points", type=int, default=32, help="block length N")
    parser.add_argument("--out", type=pathlib.Path, default=REPO / "tests" / "cases" / "fft")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    n = args.points
    lane_vectors(rng, n).write(args.out / f"lane_fft_n{n}.vec", f"lane_fft, N = {n}, seed {args.seed}")
    top_vectors(rng, n).write(args.out / f"top_fft_n{n}.vec", f"top_fft, N = {n}, seed {args.seed}")


if __name__ == "__main__":
    main()
