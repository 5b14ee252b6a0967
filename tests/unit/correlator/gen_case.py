#!/usr/bin/env python3
"""Correlator unit case: bank, factors, roots and expected results."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from maizet_model.arith import (  # noqa: E402
    digit_reverse4, idft256, pack_factor_word, pack_root_word, replace_half,
    root_product, to_signed, tone_word_halves, whiten,
)

TONES = 139
MAX_SUM = 12 * 2 ** 15


def random_sum(rng, kind):
    if kind == "extreme":
        return rng.choice([MAX_SUM, -MAX_SUM, 0, rng.randint(-MAX_SUM, MAX_SUM)])
    # spread the magnitudes so that some outputs saturate and most do not
    magnitude = 1 << rng.randint(0, 18)
    return rng.randint(-magnitude, magnitude)


def random_factor(rng, kind):
    if kind == "extreme":
        diagonal = [rng.choice([32767, 0, 16384]) for _ in range(4)]
        lower = [rng.choice([32767, -32768, 0]) for _ in range(12)]
        return diagonal + lower, rng.choice([-2, 18, 13])
    diagonal = [rng.randint(0, 32767) for _ in range(4)]
    lower = [rng.randint(-32768, 32767) >> rng.randint(0, 8) for _ in range(12)]
    return diagonal + lower, rng.randint(-2, 18)


def random_root(rng, kind):
    if kind == "extreme":
        return (rng.choice([-32768, 32767, 0]), rng.choice([-32768, 32767, 0]))
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kind", choices=["random", "extreme"], default="random")
    parser.add_argument("--roots", type=int, default=8)
    parser.add_argument("--empty", type=int, default=0)
    parser.add_argument("--gain", type=int, default=-1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    gain = args.gain if args.gain >= 0 else rng.randint(0, 15)

    # bank of four antennas, both occasions
    bank = [[0] * 256 for _ in range(4)]
    for antenna in range(4):
        for k in range(256):
            word = 0
            for o in range(2):
                value = (random_sum(rng, args.kind), random_sum(rng, args.kind))
                word = replace_half(word, o, value)
            bank[antenna][k] = word

    factors = [random_factor(rng, args.kind) for _ in range(24)]
    roots = [[random_root(rng, args.kind) for _ in range(256)] for _ in range(8)]

    # whitening of the occupied occasions
    whitened = [list(row) for row in bank]
    for k in range(TONES):
        for o in range(2):
            if (args.empty >> o) & 1:
                continue
            W, f = factors[12 * o + k // 12]
            x = [tone_word_halves(bank[a][k])[o] for a in range(4)]
            y = whiten(W, f, gain, x)
            for a in range(4):
                whitened[a][k] = replace_half(whitened[a][k], o, y[a])

    # transforms of every antenna, occasion and root
    bins = [0] * (2 * 8 * 4 * 256)
    for o in range(2):
        if (args.empty >> o) & 1:
            continue
        for q in range(args.roots):
            for a in range(4):
                z = []
                for k in range(TONES):
                    sums = tone_word_halves(whitened[a][k])[o]
                    y = (to_signed(sums[0], 16), to_signed(sums[1], 16))
                    z.append(root_product(y, roots[q][k]))
                positions = idft256(z)
                for position, value in enumerate(positions):
                    index = ((o * 8 + q) * 4 + a) * 256 + digit_reverse4(position)
                    bins[index] = ((value[1] & 0xFFFF) << 16) | (value[0] & 0xFFFF)

    def write(name, values, digits):
        with open(os.path.join(args.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("bank.hex", [bank[a][k] for a in range(4) for k in range(256)], 32)
    write("whitened.hex", [whitened[a][k] for a in range(4) for k in range(256)], 32)
    write("factor.hex", [pack_factor_word(W) for W, _ in factors], 64)
    write("exponent.hex", [f & 0x3F for _, f in factors], 2)
    write("roots.hex", [pack_root_word(roots[2 * m][k], roots[2 * m + 1][k])
                        for m in range(4) for k in range(256)], 16)
    write("bins.hex", bins, 8)
    write("params.hex", [gain, args.empty, args.roots - 1], 2)
    print(f"case {args.out}: kind {args.kind}, seed {args.seed}, gain {gain}, "
          f"roots {args.roots}, empty {args.empty}")


if __name__ == "__main__":
    main()
