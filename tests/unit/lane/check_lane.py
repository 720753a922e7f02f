#!/usr/bin/env python3
"""Checks the whole-lane testbench log against the reference model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import ral_arith as arith  # noqa: E402
from gen_vectors import package_values  # noqa: E402

PACKAGE = package_values()
N = PACKAGE["BLOCK_POINTS"]
HOP = N // 2
LANE_FFT_LATENCY = PACKAGE["LANE_FFT_LATENCY"]
LANE_Y_LATENCY = PACKAGE["LANE_Y_LATENCY"]
LANE_RAMP_ENTRY = PACKAGE["LANE_RAMP_ENTRY"]
LANE_XSP_DELAY = PACKAGE["LANE_XSP_DELAY"]


def signed(text, bits):
    return arith.wrap(int(text, 16), bits)


def main(directory, minimum_joins):
    samples = []
    with open(os.path.join(directory, "samples.txt")) as source:
        for line in source:
            re, im = line.split()
            samples.append((int(re), int(im)))
    with open(os.path.join(directory, "markers.txt")) as source:
        markers = [int(line) for line in source]

    starts, releases, params = [], [], []
    spec, xsp, res = {}, {}, {}
    tb_errors = None
    end_cycle = 0
    with open(os.path.join(directory, "lane_events.txt")) as source:
        for line in source:
            fields = line.split()
            kind, cycle = fields[0], int(fields[1])
            if kind == "start":
                starts.append(cycle)
            elif kind == "release":
                releases.append((cycle, int(fields[2]), int(fields[3])))
            elif kind == "param":
                params.append((cycle, int(fields[2]), int(fields[3], 16)))
            elif kind == "spec":
                spec[cycle] = (signed(fields[2], 18), signed(fields[3], 18))
            elif kind == "xsp":
                xsp[cycle] = (signed(fields[2], 24), signed(fields[3], 24))
            elif kind == "res":
                res[cycle] = (signed(fields[2], 18), signed(fields[3], 18))
            elif kind == "end":
                end_cycle = cycle
                tb_errors = int(fields[2])

    errors = []
    if tb_errors is None:
        errors.append("testbench did not finish")
    elif tb_errors:
        errors.append(f"testbench reported {tb_errors} errors")

    # member blocks are those with a full burst of spectra
    used_spec = set()
    member_starts = []
    starts = [s for s in starts if s + LANE_Y_LATENCY + 2 * N + LANE_XSP_DELAY + 8 < end_cycle]
    for s in starts:
        cycles = [s + LANE_Y_LATENCY + 2 * p for p in range(N)]
        present = [c in spec for c in cycles]
        if all(present):
            member_starts.append(s)
            used_spec.update(cycles)
        elif any(present):
            errors.append(f"block at {s} has {sum(present)} of {N} bins")
    stray = sorted(c for c in set(spec) - used_spec if c < end_cycle - 2 * N - 16)
    if stray:
        errors.append(f"{len(stray)} spectra outside a block burst, first at {stray[0]}")

    def parameters(start):
        shadow = [0, 0, 0]
        for cycle, select, value in params:
            if cycle < start + LANE_RAMP_ENTRY:
                shadow[select] = value
        gain = (arith.wrap(shadow[0] & 0xFFFF, 16), arith.wrap(shadow[0] >> 16, 16))
        return gain, shadow[1], shadow[2]

    def expected_block(base, b, start, position):
        window = []
        for i in range(N):
            t = b * HOP - HOP + i - position
            window.append(samples[base + t] if t >= 0 else (0, 0))
        bins = arith.fft_forward(window, N)
        gain, phase, slope = parameters(start)
        return [arith.ramp_bin(bins[p], p, N, gain, phase, slope) for p in range(N)]

    # segments start at each join
    joins = [(cycle, position) for cycle, join, position in releases if join]
    segments = []
    for index, (join, position) in enumerate(joins):
        end = joins[index + 1][0] if index + 1 < len(joins) else 1 << 60
        blocks = [s for s in member_starts if join < s < end]
        if blocks:
            segments.append((join, position, blocks))

    used_xsp = set()
    checked_blocks = 0
    last_marker = -1
    for join, position, blocks in segments:
        first = blocks[0]
        found = None
        for k in range(last_marker + 1, len(markers)):
            expected = expected_block(markers[k], 0, first, position)
            if all(spec[first + LANE_Y_LATENCY + 2 * p] == expected[p][1] for p in range(N)):
                found = k
                break
        if found is None:
            errors.append(f"segment joined at {join}: first block matches no marker")
            continue
        last_marker = found
        for b, s in enumerate(blocks):
            expected = expected_block(markers[found], b, s, position)
            for p in range(N):
                cycle = s + LANE_Y_LATENCY + 2 * p
                if spec[cycle] != expected[p][1]:
                    errors.append(f"block {b} after join {join}, bin {p}: Y {spec[cycle]}, model {expected[p][1]}")
                res_cycle = cycle + 6
                if res_cycle not in res:
                    errors.append(f"no residual logged at {res_cycle}")
                    continue
                want = arith.correlate(res[res_cycle], expected[p][0])
                got = xsp.get(res_cycle + LANE_XSP_DELAY)
                used_xsp.add(res_cycle + LANE_XSP_DELAY)
                if got != want:
                    errors.append(f"block {b} after join {join}, bin {p}: P {got}, model {want}")
            checked_blocks += 1
        print(f"join at cycle {join}: marker {found}, hop position {position}, {len(blocks)} blocks")

    stray = sorted(c for c in set(xsp) - used_xsp if c < end_cycle - 2 * N - 16)
    if stray:
        errors.append(f"{len(stray)} correlations outside member blocks, first at {stray[0]}")

    non_member = len(starts) - len(member_starts)
    for line in errors[:20]:
        print("ERROR", line)
    if errors or checked_blocks == 0 or len(segments) < minimum_joins:
        print(f"FAIL lane: {len(errors)} errors, {checked_blocks} blocks checked, {len(segments)} joins")
        return 1
    print(f"PASS lane: {checked_blocks} member blocks of Y and P match the model at the fixed latencies, "
          f"{non_member} non-member blocks silent, {len(segments)} joins")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 2))
