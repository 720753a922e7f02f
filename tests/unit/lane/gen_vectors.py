#!/usr/bin/env python3
"""Stimulus and expected values for the lane unit testbenches."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import ral_arith as arith  # noqa: E402

PACKAGE = os.path.join(os.path.dirname(__file__), "..", "..", "..", "rtl", "ral_pkg.sv")


def package_values(path=PACKAGE):
    """Integer constants of the package whose values are plain arithmetic."""
    values = {}
    for name, expression in re.findall(r"(?:parameter|localparam)\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
        try:
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
        except (NameError, SyntaxError, TypeError):
            pass
    return values


N = package_values()["BLOCK_POINTS"]


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def write_lines(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# descrambler: data and marker blocks from a transmitter in an unrelated state

def descrambler(directory, rng):
    tx_state = rng.getrandbits(58)
    rx_state = 0
    blocks = []
    entries = []
    for index in range(400):
        if index % 37 == 5:
            word = arith.marker_block()
        else:
            pair = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2)]
            word, tx_state = arith.data_block(pair[0], pair[1], tx_state)
        kind, samples, rx_state = arith.parse_block(word, rx_state)
        if kind == "marker":
            entry = 1 << 64
        else:
            entry = arith.pack_sample(samples[0]) | (arith.pack_sample(samples[1]) << 32)
            if index > 0 and samples != tuple(pair):
                raise RuntimeError("model descrambler did not synchronize")
        blocks.append(hex_word(word, 66))
        entries.append(hex_word(entry, 65))
    write_lines(os.path.join(directory, "blocks.hex"), blocks)
    write_lines(os.path.join(directory, "entries.hex"), entries)


# ramp: blocks of N bins, shadow writes around the first bin

def random_bin(rng):
    choice = rng.randint(0, 9)
    if choice == 0:
        return (131071, -131072)
    if choice == 1:
        return (-131072, -131072)
    return (rng.randint(-131072, 131071), rng.randint(-131072, 131071))


def random_params(rng):
    extreme = rng.randint(0, 4) == 0
    g_re = rng.choice([32767, -32768]) if extreme else rng.randint(-20000, 20000)
    g_im = rng.randint(-32768, 32767)
    return [g_re, g_im, rng.getrandbits(32), rng.getrandbits(32)]


def pack_gain(params):
    return (params[0] & 0xFFFF) | ((params[1] & 0xFFFF) << 16)


def ramp(directory, rng, cases):
    # one stimulus line a cycle: valid first re im write select data
    stimulus = []
    expected = []
    shadow = [0, 0, 0, 0]
    pending = []
    for case in cases:
        params = case["params"]
        # writes well ahead of the block
        for select, value in ((0, pack_gain(params)), (1, params[2]), (2, params[3])):
            stimulus.append((0, 0, 0, 0, 1, select, value))
            stimulus.append((0, 0, 0, 0, 0, 0, 0))
        shadow = list(params)
        late = case.get("late")
        gap = case.get("gap", 6)
        for _ in range(gap):
            stimulus.append((0, 0, 0, 0, 0, 0, 0))
        active = list(shadow)
        for p in range(N):
            x = random_bin(rng)
            write = (0, 0, 0)
            # A write in the cycle of the first bin still counts; one cycle
            # later it belongs to the next block.
            if late is not None and p == 0 and late[0] == 0:
                write = (1, 1, late[1])
                active[2] = late[1]
                shadow[2] = late[1]
            if late is not None and p == 0 and late[0] == 1:
                shadow[2] = late[1]
            z, y = arith.ramp_bin(x, p, N, (active[0], active[1]), active[2], active[3])
            expected.append((z, y))
            stimulus.append((1, 1 if p == 0 else 0, x[0], x[1]) + write)
            if late is not None and p == 0 and late[0] == 1:
                stimulus.append((0, 0, 0, 0, 1, 1, late[1]))
            else:
                stimulus.append((0, 0, 0, 0, 0, 0, 0))
        pending.append(active)
    for _ in range(40):
        stimulus.append((0, 0, 0, 0, 0, 0, 0))
    lines = []
    for valid, first, re, im, write, select, data in stimulus:
        lines.append("{} {} {} {} {} {} {}".format(valid, first, hex_word(re, 18), hex_word(im, 18),
                                                   write, select, hex_word(data, 32)))
    write_lines(os.path.join(directory, "ramp_stimulus.txt"), lines)
    write_lines(os.path.join(directory, "ramp_expected.txt"),
                ["{} {} {} {}".format(hex_word(z[0], 18), hex_word(z[1], 18), hex_word(y[0], 18), hex_word(y[1], 18))
                 for z, y in expected])


def ramp_cases(path, rng):
    cases = []
    with open(path) as source:
        for line in source:
            line = line.split("#")[0].split()
            if not line:
                continue
            if line[0] == "random":
                for _ in range(int(line[1])):
                    cases.append({"params": random_params(rng)})
            else:
                case = {"params": [int(v, 0) for v in line[:4]]}
                if len(line) > 4:
                    case["late"] = (int(line[4]), int(line[5], 0) & 0xFFFFFFFF)
                case["params"][2] &= 0xFFFFFFFF
                case["params"][3] &= 0xFFFFFFFF
                cases.append(case)
    return cases


# correlator: Z of member blocks, R of every block

def correlator(directory, rng):
    # one line a cycle: start member z_valid z_re z_im res_valid res_re res_im
    blocks = 8
    spacing = 2 * N + 4
    delay = 20
    length = blocks * spacing + delay + 2 * N + 40
    rows = [[0, 0, 0, 0, 0, 0, 0, 0] for _ in range(length)]
    expected = []
    for b in range(blocks):
        member = 0 if b in (2, 5, 6) else 1
        begin = 10 + b * spacing
        rows[begin][0] = 1
        rows[begin][1] = member
        for p in range(N):
            r = random_bin(rng)
            if member:
                z = random_bin(rng)
                row = rows[begin + 6 + 2 * p]
                row[2], row[3], row[4] = 1, z[0], z[1]
                expected.append(arith.correlate(r, z))
            row = rows[begin + delay + 2 * p]
            row[5], row[6], row[7] = 1, r[0], r[1]
    lines = ["{} {} {} {} {} {} {} {}".format(r[0], r[1], r[2], hex_word(r[3], 18), hex_word(r[4], 18),
                                              r[5], hex_word(r[6], 18), hex_word(r[7], 18)) for r in rows]
    write_lines(os.path.join(directory, "corr_stimulus.txt"), lines)
    write_lines(os.path.join(directory, "corr_expected.txt"),
                ["{} {}".format(hex_word(p[0], 24), hex_word(p[1], 24)) for p in expected])


# whole lane: a 64b/66b word stream with markers, shifted by a bit offset

def lane(directory, rng, corrupt):
    tx_state = rng.getrandbits(58)
    samples = []
    markers = []
    bits = [rng.getrandbits(1) for _ in range(29)]
    for word_index in range(1500):
        if word_index % 49 == 48:
            word = arith.marker_block()
            markers.append(len(samples))
        else:
            pair = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(2)]
            word, tx_state = arith.data_block(pair[0], pair[1], tx_state)
            samples.extend(pair)
            # 32 bad headers in a row hold 16 in one window and take the lock away
            if corrupt and corrupt <= word_index < corrupt + 32:
                word ^= 0b10
        bits.extend((word >> b) & 1 for b in range(66))
    words = []
    for start in range(0, len(bits) - 65, 66):
        value = 0
        for b in range(66):
            value |= bits[start + b] << b
        words.append(hex_word(value, 66))
    write_lines(os.path.join(directory, "rx_words.hex"), words)
    write_lines(os.path.join(directory, "samples.txt"), ["{} {}".format(re, im) for re, im in samples])
    write_lines(os.path.join(directory, "markers.txt"), [str(m) for m in markers])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=["descrambler", "ramp", "correlator", "lane"])
    parser.add_argument("directory")
    parser.add_argument("--cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=0)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.directory, exist_ok=True)
    if args.unit == "descrambler":
        descrambler(args.directory, rng)
    elif args.unit == "ramp":
        ramp(args.directory, rng, ramp_cases(args.cases, rng))
    elif args.unit == "correlator":
        correlator(args.directory, rng)
    else:
        lane(args.directory, rng, args.corrupt)


if __name__ == "__main__":
    main()
