#!/usr/bin/env python3
"""Inverter unit vectors"""

import argparse
import cmath
import os
import random
import sys

from maizet_model.arith import pack_cov_words, pack_factor_word, refresh_subband

MAX32 = (1 << 31) - 1
MIN32 = -(1 << 31)
JOB_MODES = {"idle": 0, "pending": 1}


def clamp32(v):
    return max(MIN32, min(MAX32, v))


def from_matrix(m):
    R = [m[0][0][0], m[1][1][0], m[2][2][0], m[3][3][0]]
    for i, j in [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]:
        R += [m[i][j][0], m[i][j][1]]
    return [clamp32(v) for v in R]


def outer_sum(rng, count, magnitude, loading):
    m = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for _ in range(count):
        x = [(rng.randint(-magnitude, magnitude), rng.randint(-magnitude, magnitude)) for _ in range(4)]
        for i in range(4):
            for j in range(i + 1):
                m[i][j][0] += x[i][0] * x[j][0] + x[i][1] * x[j][1]
                m[i][j][1] += x[i][1] * x[j][0] - x[i][0] * x[j][1]
    for i in range(4):
        m[i][i][0] += loading
    return m


def interfered_sum(rng, count, noise, interferer):
    steering = [cmath.exp(2j * cmath.pi * rng.random()) for _ in range(4)]
    m = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for _ in range(count):
        common = complex(rng.gauss(0, interferer), rng.gauss(0, interferer))
        x = []
        for a in range(4):
            v = common * steering[a] + complex(rng.gauss(0, noise), rng.gauss(0, noise))
            x.append((max(-32768, min(32767, round(v.real))), max(-32768, min(32767, round(v.imag)))))
        for i in range(4):
            for j in range(i + 1):
                m[i][j][0] += x[i][0] * x[j][0] + x[i][1] * x[j][1]
                m[i][j][1] += x[i][1] * x[j][0] - x[i][0] * x[j][1]
    return m


def covariance(rng, kind):
    if kind == "interfered":
        noise = rng.choice([30, 100, 300, 1000])
        return from_matrix(interfered_sum(rng, 12, noise, noise * rng.choice([4, 10, 20, 32])))
    if kind == "conditioned":
        magnitude = 1 << rng.randint(4, 14)
        return from_matrix(outer_sum(rng, 12, magnitude, magnitude * magnitude * rng.randint(0, 8)))
    if kind == "ill":
        magnitude = 1 << rng.randint(8, 14)
        return from_matrix(outer_sum(rng, 1, magnitude, rng.randint(0, 4)))
    if kind == "zero":
        return [0] * 16
    if kind == "negative":
        R = covariance(rng, "conditioned")
        for i in rng.sample(range(4), rng.randint(1, 4)):
            R[i] = -rng.randint(1, MAX32)
        return R
    if kind == "saturating":
        R = [rng.randint(0, 1 << rng.randint(0, 20)) for _ in range(4)]
        R += [rng.choice([MAX32, MIN32, rng.randint(MIN32, MAX32)]) for _ in range(12)]
        return R
    if kind == "large":
        R = [rng.randint(MAX32 >> 2, MAX32) for _ in range(4)]
        R += [rng.randint(MIN32 >> 1, MAX32 >> 1) for _ in range(12)]
        return R
    if kind == "small":
        return from_matrix(outer_sum(rng, 12, rng.randint(1, 8), rng.randint(0, 3)))
    return [rng.randint(MIN32, MAX32) for _ in range(16)]


KINDS = ["conditioned", "conditioned", "ill", "zero", "negative", "saturating", "large", "small", "random",
         "interfered", "interfered"]


def normalisation_exponent(R, load_shift):
    a = [max(v, 0) for v in R[:4]]
    p = (max(a) + (sum(a) >> load_shift) + 1).bit_length() - 1
    return (29 - p) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=10)
    parser.add_argument("--mode", choices=sorted(JOB_MODES) + ["mixed"], default="mixed")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    cov_lines = []
    valid_lines = []
    factor_lines = []
    exponent_lines = []
    job_lines = []
    kinds_seen = {}
    shifts_seen = {}
    for job in range(args.jobs + 1):
        # Job 0 is the identity refresh after reset, whose covariance words are never valid.
        load_shift = rng.randint(0, 15)
        mode = JOB_MODES["idle"] if job < 2 else (
            rng.choice(list(JOB_MODES.values())) if args.mode == "mixed" else JOB_MODES[args.mode])
        job_lines.append(f"{mode:x}{load_shift:x}")
        for b in range(24):
            kind = rng.choice(KINDS)
            R = covariance(rng, kind)
            valid = job > 0 and rng.random() > 0.08
            kinds_seen[kind if valid else "invalid"] = kinds_seen.get(kind if valid else "invalid", 0) + 1
            w0, w1 = pack_cov_words(R)
            cov_lines += [f"{w0:064x}", f"{w1:064x}"]
            valid_lines.append("1" if valid else "0")
            W, f = refresh_subband(R, valid, load_shift)
            if valid:
                shift = f - normalisation_exponent(R, load_shift)
                shifts_seen[shift] = shifts_seen.get(shift, 0) + 1
            factor_lines.append(f"{pack_factor_word(W):064x}")
            exponent_lines.append(f"{f & 0x3F:02x}")

    if args.corrupt:
        index = rng.randrange(24, len(factor_lines))
        word = int(factor_lines[index], 16) ^ (1 << rng.randrange(256))
        factor_lines[index] = f"{word:064x}"
        print(f"corrupted expected factor word {index}")

    for name, lines in [("cov", cov_lines), ("valid", valid_lines), ("factor", factor_lines),
                        ("exponent", exponent_lines), ("jobs", job_lines)]:
        with open(os.path.join(args.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.jobs + 1} refreshes to {args.out}: " +
          ", ".join(f"{k} {v}" for k, v in sorted(kinds_seen.items())))
    print("factor shifts: " + ", ".join(f"{k}: {v}" for k, v in sorted(shifts_seen.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
