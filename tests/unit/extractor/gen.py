#!/usr/bin/env python3
"""Tone stream and expected extractor results."""

import argparse
import os
import random
import sys

from maizet_model import accumulate_tone

LAST_TONE = 138
OP_TONE, OP_CONFIG, OP_ABORT, OP_RESET, OP_MODE, OP_MEASURE, OP_END = 1, 2, 3, 4, 5, 6, 7


def pack_config(cfg):
    value = 0
    for width, field in ((4, "repetitions"), (3, "roots_m1"), (4, "load_shift"), (4, "whiten_gain"),
                         (16, "threshold"), (9, "window_width"), (7, "window_count")):
        value = (value << width) | (cfg[field] & ((1 << width) - 1))
    return value


def random_config(rng, repetitions):
    return {"repetitions": repetitions, "roots_m1": rng.randrange(8), "load_shift": rng.randrange(16),
            "whiten_gain": rng.randrange(16), "threshold": rng.randrange(1 << 16),
            "window_width": rng.randrange(1, 257), "window_count": rng.randrange(1, 65)}


def pack_tone(tone):
    empty, occasion, symbol, index, samples = tone
    data = 0
    for a, (i, q) in enumerate(samples):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * a)
    return (empty << 141) | (occasion << 140) | ((symbol & 15) << 136) | ((index & 255) << 128) | data


def random_samples(rng):
    full = rng.random() < 0.2
    span = 32768 if full else 4000
    return [(rng.randrange(-span, span), rng.randrange(-span, span)) for _ in range(4)]


def slot_tones(rng, repetitions, empty):
    return [(empty[o], o, r, k, random_samples(rng))
            for r in range(repetitions) for k in range(LAST_TONE + 1) for o in range(2)]


class Extractor:
    """Stream-level behaviour of the extractor and the covariance replies."""

    def __init__(self):
        self.items = []
        self.descs = []
        self.refresh_count = 1
        self.segment = 0
        self.measures = 0
        self.reset()

    def reset(self):
        self.open = False
        self.sequence = 0

    def abort(self):
        self.open = False
        self.sequence = 0
        self.segment += 1

    def core_reset(self):
        self.abort()
        self.refresh_count = 1

    def close(self, error):
        updated = any(self.completed[o] for o in range(2) if self.empty[o] == 1)
        self.refresh_count = (self.refresh_count + int(updated)) % 4
        self.items.append({"close": 1, "error": int(error), "load_shift": self.cfg["load_shift"],
                           "updated": int(updated), "segment": self.segment})
        self.descs.append({"error": int(error), "empty": (self.empty[1] << 1) | self.empty[0],
                           "sequence": self.slot_sequence, "refresh_need": self.refresh_count,
                           "config": pack_config(self.cfg), "words": None if error else self.words,
                           "segment": self.segment})
        self.open = False

    def accept(self, tone):
        empty, occasion, symbol, index, samples = tone
        self.items.append({"close": 0, "tone": tone, "load_shift": self.cfg["load_shift"],
                           "segment": self.segment})
        for a in range(4):
            self.words[index][a] = accumulate_tone(self.words[index][a], symbol, occasion, samples[a])
        if index == LAST_TONE or index % 12 == 11:
            self.completed[occasion] = True

    def tone(self, tone, config_live):
        empty, occasion, symbol, index, samples = tone
        while True:
            if self.open:
                r, k, o = self.expect
                first = r == 0 and k == 0
                if (symbol, index, occasion) == self.expect and (first or empty == self.empty[o]):
                    if first:
                        self.empty[1] = empty
                    self.accept(tone)
                    if self.expect == (self.cfg["repetitions"] - 1, LAST_TONE, 1):
                        if self.empty[0] or self.empty[1]:
                            self.measures += 1
                        self.close(False)
                    elif o == 0:
                        self.expect = (r, k, 1)
                    elif k == LAST_TONE:
                        self.expect = (r + 1, 0, 0)
                    else:
                        self.expect = (r, k + 1, 0)
                    return
                self.close(True)
                continue
            if (symbol, index, occasion) == (0, 0, 0):
                self.open = True
                self.cfg = dict(config_live)
                self.slot_sequence = self.sequence
                self.sequence = (self.sequence + 1) % 64
                self.empty = [empty, 0]
                self.completed = [False, False]
                self.words = [[0] * 4 for _ in range(LAST_TONE + 1)]
                self.accept(tone)
                self.expect = (0, 0, 1)
            return


def build(rng):
    ops = []
    tones_of_slots = []

    def config(cfg):
        ops.append((OP_CONFIG, pack_config(cfg), cfg))

    def send(tones):
        for tone in tones:
            ops.append((OP_TONE, pack_tone(tone), tone))

    def slot(repetitions, empty=None):
        empty = empty or (rng.randrange(2), rng.randrange(2))
        return slot_tones(rng, repetitions, empty)

    # Good slots, every empty pattern
    config(random_config(rng, 1))
    for empty in ((0, 0), (1, 0), (0, 1), (1, 1)):
        send(slot(1, empty))
    config(random_config(rng, 3))
    send(slot(3))
    send(slot(3))

    # Tones before a start are discarded
    junk = [(0, 1, 0, 0, random_samples(rng)), (1, 0, 0, 5, random_samples(rng)),
            (0, 0, 1, 0, random_samples(rng)), (0, 1, 7, 200, random_samples(rng))]
    send(junk)
    config(random_config(rng, 2))
    send(slot(2))

    # Every kind of sequence error
    config(random_config(rng, 2))
    tones = slot(2)
    del tones[137]
    send(tones)
    tones = slot(2)
    tones[300], tones[301] = tones[301], tones[300]
    send(tones)
    tones = slot(2)
    e, o, r, k, x = tones[400]
    tones[400] = (e, o, r, 139, x)
    send(tones)
    tones = slot(2)
    e, o, r, k, x = tones[90]
    tones[90] = (e, o, 2, k, x)
    send(tones)
    tones = slot(2, (1, 0))
    e, o, r, k, x = tones[310]
    tones[310] = (1 - e, o, r, k, x)
    send(tones)
    tones = slot(2)
    e, o, r, k, x = tones[200]
    tones[200] = (e, o, r, 255, x)
    send(tones)
    tones = slot(2)
    e, o, r, k, x = tones[201]
    tones[201] = (e, o, 15, k, x)
    send(tones)

    # A start in mid-slot resynchronizes at once, a missing last tone is caught by the next start
    config(random_config(rng, 1))
    tones = slot(1, (1, 1))
    send(tones[:58 * 2])
    send(slot(1, (1, 1)))
    send(slot(1)[:-1])
    send(slot(1))
    tones = slot(1)
    tones[1], tones[2] = tones[2], tones[1]
    send(tones)

    # Every repetition count
    for repetitions in range(1, 13):
        config(random_config(rng, repetitions))
        send(slot(repetitions))

    # Aborts and a core reset in mid-slot
    config(random_config(rng, 2))
    send(slot(2))
    send(slot(2)[:333])
    ops.append((OP_ABORT, 0, None))
    send(slot(2)[5:40])
    send(slot(2))
    send(slot(2))
    ops.append((OP_ABORT, 0, None))
    send(slot(2))
    send(slot(2)[:100])
    ops.append((OP_RESET, 0, None))
    send(slot(2))
    send(slot(2, (1, 1)))

    # Random traffic
    for _ in range(6):
        config(random_config(rng, rng.randrange(1, 5)))
        tones = slot(rng.choice((1, 2, 3, 4)) if rng.random() < 0.8 else rng.randrange(1, 13))
        if rng.random() < 0.4:
            cut = rng.randrange(len(tones))
            kind = rng.randrange(3)
            if kind == 0:
                del tones[cut]
            elif kind == 1:
                tones = tones[:cut]
            else:
                e, o, r, k, x = tones[cut]
                tones[cut] = (e, o, r, rng.randrange(256), x)
        send(tones)

    # Sustained stream for the throughput figure
    config(random_config(rng, 12))
    ops.append((OP_MODE, 1, None))
    tones = slot(12, (1, 1)) + slot(12, (0, 1)) + slot(12, (0, 0))
    ops.append((OP_MEASURE, len(tones), None))
    send(tones)
    ops.append((OP_MODE, 0, None))
    ops.append((OP_END, 0, None))
    return ops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected word")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    ops = build(rng)
    model = Extractor()
    config_live = None
    for code, value, payload in ops:
        if code == OP_TONE:
            model.tone(payload, config_live)
        elif code == OP_CONFIG:
            config_live = payload
        elif code == OP_ABORT:
            model.abort()
        elif code == OP_RESET:
            model.core_reset()

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "ops.hex"), "w") as f:
        for code, value, _ in ops:
            f.write("%040x\n" % ((code << 152) | value))

    with open(os.path.join(args.out, "items.hex"), "w") as f:
        for item in model.items:
            if item["close"]:
                value = (1 << 147) | (item["error"] << 146) | (item["load_shift"] << 142)
                value |= item["updated"] << 148
            else:
                value = (item["load_shift"] << 142) | pack_tone(item["tone"])
            value |= item["segment"] << 152
            f.write("%040x\n" % value)

    words = []
    with open(os.path.join(args.out, "descs.hex"), "w") as f:
        for desc in model.descs:
            value = (desc["error"] << 57) | (desc["empty"] << 55) | (desc["sequence"] << 49) \
                | (desc["refresh_need"] << 47) | desc["config"]
            value |= desc["segment"] << 72
            if desc["words"] is not None:
                value |= (1 << 64) | (len(words) << 96)
                for k in range(LAST_TONE + 1):
                    words.extend(desc["words"][k])
            f.write("%032x\n" % value)

    if args.corrupt:
        words[len(words) // 2] ^= 1 << 40

    with open(os.path.join(args.out, "words.hex"), "w") as f:
        for word in words:
            f.write("%032x\n" % word)

    tones = sum(1 for op in ops if op[0] == OP_TONE)
    with open(os.path.join(args.out, "counts.txt"), "w") as f:
        f.write("%d %d %d %d\n" % (len(ops), len(model.items), len(model.descs), model.measures))
    print("generated %d operations, %d tones, %d items, %d slots (%d good), %d measure pulses"
          % (len(ops), tones, len(model.items), len(model.descs),
             sum(1 for d in model.descs if not d["error"]), model.measures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
