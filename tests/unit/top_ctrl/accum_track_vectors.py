#!/usr/bin/env python3
"""Vectors for the accumulator and tracking-loop unit test, from the reference model."""

import json
import re
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import ral_arith  # noqa: E402

LANES = 8


def word(value, width):
    return value & ((1 << width) - 1)


def main():
    case = json.loads(Path(sys.argv[1]).read_text())
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(case["seed"])
    # The RTL's block length decides, since the case may predate a change to it.
    package = (ROOT / "rtl" / "ral_pkg.sv").read_text()
    n = int(re.search(r"parameter int BLOCK_POINTS = (\d+);", package).group(1))
    blocks = case["blocks"]

    params = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768),
               rng.randrange(-2**31, 2**31), rng.randrange(-2**31, 2**31)) for _ in range(LANES)]
    acc = [[(0, 0)] * n for _ in range(LANES)]
    shifts = case["loop_shifts"]
    track_enable = case["track_enable"]

    config = [blocks, track_enable, shifts[0], shifts[1], shifts[2]]
    block_lines = []
    xsp_lines = []
    c_lines = []
    param_lines = []
    for lane in range(LANES):
        g_re, g_im, phi, sigma = params[lane]
        config += [word(g_im, 16) << 16 | word(g_re, 16), word(phi, 32), word(sigma, 32)]

    for b in range(blocks):
        leak = rng.choice(case["leak_shifts"])
        spacing = rng.choice(case["spacings"])
        big = rng.random() < case["large_fraction"]
        block_lines.append(f"{leak:x} {spacing:x}")
        for p in range(n):
            for lane in range(LANES):
                valid = rng.random() < case["valid_fraction"]
                limit = 2**23 if big else 2**19
                low = limit // 2 if case.get("biased") else -limit
                xp = (rng.randrange(low, limit), rng.randrange(low, limit)) if valid else (0, 0)
                if case.get("biased") and lane % 2:
                    xp = (-xp[0], -xp[1])
                xsp_lines.append(f"{int(valid)} {word(xp[0], 24):06x} {word(xp[1], 24):06x}")
                acc[lane][p] = ral_arith.accumulate(acc[lane][p], xp, leak)
                c_lines.append(f"{word(acc[lane][p][0], 32):08x} {word(acc[lane][p][1], 32):08x}")
        for lane in range(LANES):
            if track_enable >> lane & 1:
                s0, s1 = ral_arith.track_sums(acc[lane], n)
                params[lane] = ral_arith.track_update(params[lane], s0, s1, *shifts)
            g_re, g_im, phi, sigma = params[lane]
            param_lines.append(f"{word(g_im, 16) << 16 | word(g_re, 16):08x} {word(phi, 32):08x} {word(sigma, 32):08x}")

    (out / "config.hex").write_text("\n".join(f"{v:08x}" for v in config) + "\n")
    (out / "blocks.txt").write_text("\n".join(block_lines) + "\n")
    (out / "xsp.txt").write_text("\n".join(xsp_lines) + "\n")
    (out / "accum.txt").write_text("\n".join(c_lines) + "\n")
    (out / "params.txt").write_text("\n".join(param_lines) + "\n")


if __name__ == "__main__":
    main()
