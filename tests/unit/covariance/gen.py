#!/usr/bin/env python3
"""Item stream and expected covariance words."""

import argparse
import os
import random
import sys

from maizet_model import covariance_update, floor_shift, pack_cov_words, subband_of, subband_sum

LAST_TONE = 138
OP_ITEM, OP_ABORT, OP_RESET, OP_MODE, OP_MEASURE, OP_END = 1, 3, 4, 5, 6, 7


def pack_item(close, error, load_shift, empty=0, occasion=0, symbol=0, index=0, samples=None):
    data = 0
    for a, (i, q) in enumerate(samples or []):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * a)
    return (close << 147) | (error << 146) | (load_shift << 142) | (empty << 141) | (occasion << 140) \
        | (symbol << 136) | (index << 128) | data


def random_samples(rng):
    kind = rng.random()
    if kind < 0.1:
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(4)]
    span = 32768 if kind < 0.4 else 3000
    return [(rng.randrange(-span, span), rng.randrange(-span, span)) for _ in range(4)]


class Covariance:
    def __init__(self):
        self.R = [[0] * 16 for _ in range(24)]
        self.valid = [False] * 24
        self.closes = []
        self.states = []
        self.drop()

    def drop(self):
        self.partial = [[], []]
        self.updated = False

    def tone(self, empty, occasion, symbol, index, samples):
        if not empty:
            return
        self.partial[occasion].append(samples)
        if index % 12 == 11 or index == LAST_TONE:
            S = subband_sum(self.partial[occasion])
            T = [floor_shift(v, 12) for v in S]
            b = 12 * occasion + subband_of(index)
            self.R[b], self.valid[b] = covariance_update(self.R[b], self.valid[b], T, symbol)
            self.partial[occasion] = []
            self.updated = True

    def close(self, load_shift):
        self.closes.append((int(self.updated), load_shift))
        self.states.append([(self.valid[b], pack_cov_words(self.R[b])) for b in range(24)])
        self.drop()

    def reset(self):
        self.valid = [False] * 24
        self.drop()


def build(rng):
    ops = []
    model = Covariance()

    def item(value):
        ops.append((OP_ITEM, value))

    def slot(repetitions, empty, cut=None, error_close=True, load_shift=None):
        load_shift = rng.randrange(16) if load_shift is None else load_shift
        count = 0
        for r in range(repetitions):
            for k in range(LAST_TONE + 1):
                for o in range(2):
                    if cut is not None and count == cut:
                        if error_close:
                            item(pack_item(1, 1, load_shift))
                            model.close(load_shift)
                        return
                    samples = random_samples(rng)
                    item(pack_item(0, 0, load_shift, empty[o], o, r, k, samples))
                    model.tone(empty[o], o, r, k, samples)
                    count += 1
        item(pack_item(1, 0, load_shift))
        model.close(load_shift)

    # First updates after reset, then weighting and repetitions
    slot(1, (1, 1))
    slot(2, (1, 0))
    slot(1, (0, 1))
    slot(3, (1, 1))
    slot(1, (0, 0))
    slot(12, (1, 1))

    # Error closes keep finished sub-bands only
    slot(2, (1, 1), cut=rng.randrange(100, 500))
    slot(1, (1, 0), cut=31)
    slot(1, (1, 1))

    # Back-to-back slots with N = 1 so that updates wait for the refresh
    for _ in range(6):
        slot(1, (1, 1))

    # Aborts: with finished updates, and right after a close is accepted
    slot(1, (1, 1), cut=150, error_close=False)
    ops.append((OP_ABORT, 0))
    model.drop()
    slot(1, (1, 1))
    slot(1, (0, 0))
    ops.append((OP_ABORT, 1))
    model.drop()
    slot(2, (0, 1))

    # An abort right after an accepted close still writes the slot's updates before its refresh:
    # first with the last updates in the pipeline, then with one that waits for the slot before
    slot(1, (1, 1))
    ops.append((OP_ABORT, 1))
    model.drop()
    slot(1, (1, 1))
    slot(1, (1, 1), cut=30)
    ops.append((OP_ABORT, 1))
    model.drop()

    # A core reset clears every valid bit
    slot(1, (1, 1), cut=200, error_close=False)
    ops.append((OP_RESET, 0))
    model.reset()
    slot(1, (0, 1))
    slot(2, (1, 1))

    # Random slots
    for _ in range(8):
        empty = (rng.randrange(2), rng.randrange(2))
        repetitions = rng.choice((1, 1, 2, 3, 5, 12))
        cut = rng.randrange(278 * repetitions) if rng.random() < 0.3 else None
        slot(repetitions, empty, cut=cut)

    # Sustained stream for the throughput figure
    ops.append((OP_MODE, 1))
    ops.append((OP_MEASURE, 278 * 12 + 1))
    slot(12, (1, 1))
    ops.append((OP_MODE, 0))
    slot(1, (1, 1))
    ops.append((OP_END, 0))
    return ops, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected entry")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    ops, model = build(rng)

    if args.corrupt:
        close = len(model.states) // 2
        valid, (w0, w1) = model.states[close][5]
        model.states[close][5] = (valid, (w0 ^ (1 << 100), w1))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "ops.hex"), "w") as f:
        for code, value in ops:
            f.write("%040x\n" % ((code << 152) | value))
    with open(os.path.join(args.out, "closes.hex"), "w") as f:
        for updated, load_shift in model.closes:
            f.write("%02x\n" % ((updated << 4) | load_shift))
    with open(os.path.join(args.out, "states.hex"), "w") as f:
        for state in model.states:
            for valid, (w0, w1) in state:
                f.write("%0129x\n" % ((int(valid) << 512) | (w1 << 256) | w0))
    with open(os.path.join(args.out, "counts.txt"), "w") as f:
        f.write("%d %d\n" % (len(ops), len(model.closes)))
    print("generated %d operations, %d closes, %d with updates"
          % (len(ops), len(model.closes), sum(u for u, _ in model.closes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
