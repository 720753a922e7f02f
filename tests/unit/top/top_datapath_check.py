#!/usr/bin/env python3
"""Generates the stimulus of one top_datapath case, runs the testbench and
checks its log against the reference model."""

import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from ral_arith import (  # noqa: E402
    FFT_W,
    fft_forward,
    fft_inverse,
    inverse_to_sample,
    natural_order,
    pack_sample,
    sat,
    unpack_sample,
    wrap,
)

# block length as the RTL's package sets it
with open(os.path.join(ROOT, "rtl", "ral_pkg.sv")) as package:
    N = int(re.search(r"parameter int BLOCK_POINTS = (\d+);", package.read()).group(1))
HOP = N // 2
LANES = 8
LANE_Y_LATENCY = 2 * N + 36
TOP_COMBINE_DELAY = 4
INVERSE_LAG = 2 if N >= 32 else 3
MAX_BLOCKS = 512
MAX_SAMPLES = 65536


def generate(case, work):
    rng = random.Random(case["seed"])
    os.makedirs(work, exist_ok=True)

    main = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(MAX_SAMPLES)]
    with open(os.path.join(work, "main.hex"), "w") as f:
        for sample in main:
            f.write(f"{pack_sample(sample):08x}\n")

    scale = case.get("y_scale", 1 << 15)
    lanes = []
    with open(os.path.join(work, "lanes.hex"), "w") as f:
        for _ in range(MAX_BLOCKS * LANES * N):
            if rng.random() < 0.02:
                re, im = rng.choice((-1, 1)) * ((1 << 17) - 1), rng.choice((-1, 1)) * ((1 << 17) - 1)
            else:
                re, im = rng.randint(-scale, scale), rng.randint(-scale, scale)
            lanes.append((re, im))
            f.write(f"{((re & 0x3FFFF) << 18) | (im & 0x3FFFF):09x}\n")

    members = []
    with open(os.path.join(work, "members.hex"), "w") as f:
        for _ in range(MAX_BLOCKS):
            mask = rng.randrange(256) if rng.random() < 0.9 else 0xFF
            members.append(mask)
            f.write(f"{mask:02x}\n")
    return main, lanes, members


def simulate(case, work, binary):
    args = [binary, f"+case={work}"]
    for key, value in case.get("plusargs", {}).items():
        args.append(f"+{key}={value}")
    result = subprocess.run(args, capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "sim.out"), "w") as f:
        f.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f"simulation failed, see {work}/sim.out")


def parse(work):
    epochs = []
    final = None
    errors = []
    with open(os.path.join(work, "sim.log")) as f:
        for line in f:
            fields = line.split()
            kind = fields[0]
            if kind == "E":
                epochs.append({"begin": int(fields[1]), "base": int(fields[2]), "end": None,
                               "starts": [], "captures": [], "w0": [], "r": [], "out": []})
            elif kind == "T":
                epochs[-1]["end"] = int(fields[1])
            elif kind == "S":
                epochs[-1]["starts"].append(tuple(int(x) for x in fields[1:5]))
            elif kind == "K":
                epochs[-1]["captures"].append((int(fields[1]), int(fields[2])))
            elif kind == "W":
                epochs[-1]["w0"].append((int(fields[1]), int(fields[2])))
            elif kind == "R":
                epochs[-1]["r"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif kind == "O":
                epochs[-1]["out"].append((int(fields[1]), int(fields[2], 16)))
            elif kind == "F":
                final = [int(x) for x in fields[1:]]
            elif kind == "X":
                errors.append(line.strip())
    return epochs, final, errors


def lane_spectrum(lanes, block_id, lane):
    base = (block_id * LANES + lane) * N
    return lanes[base:base + N]


def check_epoch(epoch, main, lanes, members, bulk, end_cycle, failures):
    """Returns (residual blocks expected complete, output chunks, drops seen)."""
    base = epoch["base"]
    events = [(c, 0, w) for c, w in epoch["captures"]] + [(s[0], 1, s) for s in epoch["starts"]]
    events.sort(key=lambda e: (e[0], e[1]))

    last_end = HOP
    lane_base = None
    w0_expected = []
    blocks = []
    for cycle, kind, value in events:
        if kind == 0:
            lane_base = value + HOP
            w0_expected.append(value % 1024)
            continue
        _, lane, block_id, w = value
        if lane:
            end = lane_base - bulk
            lane_base += HOP
            if w < end:
                failures.append(f"lane block {block_id} started at w={w} before its window end {end}")
        else:
            end = last_end + HOP
            if w < end + bulk:
                failures.append(f"free block {block_id} started at w={w} before {end} + BULK_DELAY")
        last_end = end
        window = [main[base + m] if m >= 0 else (0, 0) for m in range(end - N, end)]
        spectrum = fft_forward(window, N)
        mask = members[block_id] if lane else 0
        residual = []
        for p in range(N):
            re, im = spectrum[p]
            for i in range(LANES):
                if (mask >> i) & 1:
                    y = lane_spectrum(lanes, block_id, i)[p]
                    re -= wrap(y[0], FFT_W)
                    im -= wrap(y[1], FFT_W)
            residual.append((sat(re, FFT_W), sat(im, FFT_W)))
        time_samples = natural_order(fft_inverse(natural_order(residual, N), N), N)
        kept = [pack_sample(inverse_to_sample(y)) for y in time_samples[HOP:]]
        blocks.append({"cycle": cycle, "id": block_id, "r": residual, "kept": kept})

    # W0
    if [v for _, v in epoch["w0"]] != w0_expected[:len(epoch["w0"])]:
        failures.append(f"w0 {epoch['w0']} expected {w0_expected}")

    # R, bin by bin and cycle by cycle
    expected_r = []
    for block in blocks:
        for p in range(N):
            cycle = block["cycle"] + LANE_Y_LATENCY + 2 + 2 * p + TOP_COMBINE_DELAY
            if cycle < end_cycle:
                expected_r.append((cycle,) + block["r"][p])
    got_r = [r for r in epoch["r"] if r[0] < end_cycle]
    if got_r != expected_r:
        for index, (got, want) in enumerate(zip(got_r, expected_r)):
            if got != want:
                failures.append(f"R mismatch at entry {index}: got {got}, expected {want}")
                break
        else:
            failures.append(f"R count {len(got_r)}, expected {len(expected_r)}")

    # residual blocks, whole blocks in order with gaps for drops
    inverted = len(blocks) - INVERSE_LAG
    values = [v for _, v in epoch["out"]]
    chunks = [values[i:i + HOP] for i in range(0, len(values), HOP)]
    position = 0
    drops = 0
    for index, chunk in enumerate(chunks):
        while position < inverted and blocks[position]["kept"][:len(chunk)] != chunk:
            position += 1
            drops += 1
        if position >= inverted:
            failures.append(f"output block {index} matches no expected residual block")
            return inverted, chunks, drops
        if len(chunk) != HOP and epoch["end"] is None:
            failures.append(f"output ends inside a block ({len(chunk)} samples)")
        position += 1
    tail = max(inverted, 0) - position
    return inverted, chunks, drops + tail


def main_check(case_file, work, binary):
    with open(case_file) as f:
        case = json.load(f)
    main, lanes, members = generate(case, work)
    simulate(case, work, binary)
    epochs, final, errors = parse(work)
    failures = list(errors)
    if final is None:
        failures.append("no final line in the log")
        final = [0, 0, 0, 1]
    drop_count, samples, tready_low, tb_errors = final
    bulk = int(case.get("plusargs", {}).get("bulk", 64))

    summary = []
    total_drops = 0
    for index, epoch in enumerate(epochs):
        end_cycle = epoch["end"] if epoch["end"] is not None else 1 << 40
        inverted, chunks, drops = check_epoch(epoch, main, lanes, members, bulk, end_cycle, failures)
        if epoch["end"] is None:
            total_drops = drops
        lane_blocks = sum(1 for s in epoch["starts"] if s[1])
        summary.append(f"epoch {index}: {len(epoch['starts'])} blocks ({lane_blocks} lane-timed), "
                       f"{len(epoch['r'])} R bins, {len(chunks)} residual blocks out, {drops} dropped")

    expect = case.get("expect", {})
    if drop_count != total_drops:
        failures.append(f"DROP_COUNT {drop_count}, blocks missing from the output {total_drops}")
    if expect.get("drops") == "some" and drop_count == 0:
        failures.append("the case expects dropped blocks")
    if expect.get("drops", "none") == "none" and drop_count != 0:
        failures.append(f"{drop_count} blocks dropped")
    if expect.get("tready_low") and tready_low == 0:
        failures.append("main_tready never fell outside reset")
    if expect.get("lane_blocks") and not any(s[1] for e in epochs for s in e["starts"]):
        failures.append("no lane-timed block ran")
    if expect.get("reset") and len(epochs) < 2:
        failures.append("the reset did not happen")
    if len(epochs) and not epochs[-1]["out"]:
        failures.append("no residual output")

    name = os.path.basename(case_file)
    for line in summary:
        print(f"{name}: {line}")
    print(f"{name}: {samples} main samples, DROP_COUNT {drop_count}, main_tready low {tready_low} cycles")
    if failures:
        for line in failures[:10]:
            print(f"{name}: FAIL {line}")
        return 1
    print(f"{name}: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 5 or sys.argv[1] != "run":
        sys.exit("usage: top_datapath_check.py run CASE.json WORK_DIR SIM_BINARY")
    sys.exit(main_check(sys.argv[2], sys.argv[3], sys.argv[4]))
