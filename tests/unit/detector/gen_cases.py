#!/usr/bin/env python3
# Detector unit test cases

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
from maizet_model import (  # noqa: E402
    bin_power, digit_reverse4, job_profile, noise, report_detection, report_end_of_slot,
    search_windows, threshold,
)

FULL_SCALE = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)]


def pack_item(end_of_slot=0, sequence=0, error=0, empty=0, repetitions=1, occasion=0, root=0,
              buffer=0, scale=0, width=4, count=64):
    word = count & 0x7F
    word |= (width & 0x1FF) << 7
    word |= (scale & 0xFFFF) << 16
    word |= (buffer & 1) << 32
    word |= (root & 7) << 33
    word |= (occasion & 1) << 36
    word |= (repetitions & 15) << 37
    word |= (empty & 3) << 41
    word |= (error & 1) << 43
    word |= (sequence & 63) << 44
    word |= (end_of_slot & 1) << 50
    return word


def noise_outputs(rng, spread):
    return [[(int(rng.gauss(0, spread)), int(rng.gauss(0, spread))) for _ in range(256)]
            for _ in range(4)]


def clamp16(v):
    return max(-32768, min(32767, v))


def plant_peaks(rng, outputs, count, level):
    for _ in range(count):
        position = rng.randrange(256)
        for antenna in range(4):
            angle = rng.uniform(0, 2 * math.pi)
            outputs[antenna][position] = (clamp16(int(level * math.cos(angle))),
                                          clamp16(int(level * math.sin(angle))))
    return outputs


def outputs_for_profile(profile):
    # Build antenna outputs whose job profile is exactly the given one, from antenna 0 alone.
    powers = {}
    for i in range(0, 300):
        for q in range(0, i + 1):
            powers.setdefault(bin_power((i, q)), (i, q))
    outputs = [[(0, 0)] * 256 for _ in range(4)]
    for position in range(256):
        value = profile[digit_reverse4(position)]
        if value not in powers:
            raise ValueError(f"no antenna value gives power {value}")
        outputs[0][position] = powers[value]
    return outputs


class Section:
    def __init__(self, lanes, abort_cycle=0, ready_mode=0, gap_mode=0, seed=1):
        self.lanes = lanes
        self.abort_cycle = abort_cycle
        self.ready_mode = ready_mode
        self.gap_mode = gap_mode
        self.seed = seed
        self.items = []
        self.rounds = []
        self.bins = []
        self.expected = []
        self.jobs = 0
        self.slots = 0
        self.rng = random.Random(seed)

    def gap(self):
        if self.gap_mode == 0:
            return 0
        return self.rng.choice([0, 1, 1, 2, 3, 5, 17, 60])

    def slot(self, jobs=(), error=0, empty=0, repetitions=1, scale=0x400, width=4, count=64):
        sequence = self.slots & 63
        self.slots += 1
        detections = 0
        for occasion, root, outputs in jobs:
            buffer = self.jobs % 2
            self.jobs += 1
            profile = job_profile(outputs)
            assert max(profile) <= 1 << 31
            limit = threshold(noise(profile), scale)
            for window, peak_bin, peak in search_windows(profile, limit, width, count):
                self.expected.append(report_detection(sequence, occasion, root, window, peak_bin, peak))
                detections += 1
            item = pack_item(sequence=sequence, empty=empty, repetitions=repetitions,
                             occasion=occasion, root=root, buffer=buffer, scale=scale,
                             width=width, count=count)
            self.items.append(item | (len(self.expected) << 52))
            self.add_rounds(outputs, buffer)
        self.items.append(pack_item(end_of_slot=1, sequence=sequence, error=error, empty=empty,
                                    repetitions=repetitions))
        self.expected.append(report_end_of_slot(sequence, error, empty >> 1, empty & 1,
                                                repetitions, detections))

    def add_rounds(self, outputs, buffer):
        rounds = -(-4 // self.lanes)
        for r in range(rounds):
            lane_valid = 0
            for lane in range(self.lanes):
                if lane + self.lanes * r < 4:
                    lane_valid |= 1 << lane
            header = buffer | (int(r == 0) << 1) | (int(r == rounds - 1) << 2) | (lane_valid << 4)
            self.rounds.append(header | (self.gap() << 16))
            for position in range(256):
                word = 0
                for lane in range(self.lanes):
                    antenna = lane + self.lanes * r
                    if antenna < 4:
                        i, q = outputs[antenna][position]
                        word |= (((q & 0xFFFF) << 16) | (i & 0xFFFF)) << (32 * lane)
                self.bins.append(word)

    def write(self, folder, index, corrupt):
        expected = list(self.expected)
        if corrupt:
            middle = len(expected) // 2
            expected[middle] ^= 1 << 38
        meta = [len(self.items), len(self.rounds), len(expected), self.abort_cycle,
                self.ready_mode, self.gap_mode, self.seed, self.lanes]
        files = {
            "meta": (meta, 8),
            "items": (self.items, 16),
            "rounds": (self.rounds, 8),
            "bins": (self.bins, 32),
            "expect": (expected, 16),
        }
        for name, (values, digits) in files.items():
            with open(os.path.join(folder, f"s{index}_{name}.hex"), "w") as handle:
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")


# test contents

def random_jobs(rng, roots, occasions, level=20000, peaks=3, spread=1500):
    jobs = []
    for occasion in occasions:
        for root in range(roots):
            outputs = plant_peaks(rng, noise_outputs(rng, spread), rng.randint(0, peaks), level)
            jobs.append((occasion, root, outputs))
    return jobs


def test_random(lanes, seed):
    section = Section(lanes, ready_mode=1, gap_mode=2, seed=seed)
    rng = section.rng
    section.slot(random_jobs(rng, 2, (0, 1)), repetitions=3)
    section.slot(random_jobs(rng, 1, (1,)), empty=1, repetitions=12, scale=0x300, width=13, count=20)
    section.slot(random_jobs(rng, 3, (0,)), empty=2, repetitions=1, scale=0x600, width=1, count=64)
    section.slot(random_jobs(rng, 1, (0, 1), peaks=6), repetitions=5, scale=0x500, width=256, count=1)
    section.slot(random_jobs(rng, 2, (0,), peaks=8), empty=2, repetitions=2, scale=0x280, width=37, count=64)
    return [section]


def test_fullscale(lanes, seed):
    section = Section(lanes, ready_mode=1, gap_mode=1, seed=seed)
    rng = section.rng
    # a few full-scale peaks over low noise
    jobs = []
    for root in range(2):
        outputs = noise_outputs(rng, 200)
        for k, position in enumerate(rng.sample(range(256), 6)):
            for antenna in range(4):
                outputs[antenna][position] = FULL_SCALE[(k + antenna) % 4]
        jobs.append((0, root, outputs))
    section.slot(jobs, empty=2, scale=0x400, width=8, count=32)
    # every bin at full scale: the profile is 2^31 everywhere
    flat = [[(-32768, -32768)] * 256 for antenna in range(4)]
    section.slot([(1, 0, flat)], empty=1, scale=0x0FF, width=16, count=16)
    section.slot([(1, 0, flat)], empty=1, scale=0x100, width=16, count=16)
    section.slot([(1, 0, flat)], empty=1, scale=0xFFFF, width=16, count=16)
    return [section]


def test_backpressure(lanes, seed):
    section = Section(lanes, ready_mode=2, gap_mode=1, seed=seed)
    rng = section.rng
    # eight roots on both occasions, every window detecting: 1,024 reports in one slot
    section.slot(random_jobs(rng, 8, (0, 1), peaks=0, spread=800), repetitions=4, scale=0, width=4, count=64)
    section.slot(random_jobs(rng, 2, (1,), peaks=0, spread=800), empty=1, scale=0, width=1, count=64)
    return [section]


def test_windows(lanes, seed):
    section = Section(lanes, ready_mode=1, gap_mode=1, seed=seed)
    rng = section.rng
    for width, count in ((100, 5), (256, 64), (37, 64), (13, 20), (255, 2), (200, 3), (64, 4)):
        section.slot(random_jobs(rng, 1, (0,), peaks=0, spread=900), empty=2, scale=0, width=width, count=count)
    return [section]


def test_threshold(lanes, seed):
    section = Section(lanes, ready_mode=1, gap_mode=0, seed=seed)
    # flat profile at 100 with scale 1.0: every peak equals the threshold
    flat = [100] * 256
    # one bin one above the threshold
    single = [100] * 256
    single[77] = 101
    # threshold 0 against a zero window: windows 0 to 3 are all zero and stay silent
    sparse = [0] * 64 + [5] * 192
    jobs = [(0, 0, outputs_for_profile(flat)), (0, 1, outputs_for_profile(single))]
    section.slot(jobs, empty=2, scale=0x100, width=8, count=32)
    section.slot([(0, 0, outputs_for_profile(sparse))], empty=2, scale=0, width=16, count=16)
    # noise x scale just below, at and above a peak of 4,000
    base = [1000] * 256
    base[200] = 4000
    level = noise(base)
    equal = next(scale for scale in range(1 << 16) if threshold(level, scale) >= 4000)
    assert threshold(level, equal) == 4000
    for scale in (equal - 1, equal, equal + 1):
        section.slot([(0, 0, outputs_for_profile(base))], empty=2, scale=scale, width=64, count=4)
    return [section]


def test_slots(lanes, seed):
    section = Section(lanes, ready_mode=1, gap_mode=1, seed=seed)
    rng = section.rng
    section.slot(error=1, repetitions=7)
    section.slot(empty=3, repetitions=12)
    section.slot(random_jobs(rng, 1, (0,)), empty=2, repetitions=2)
    section.slot(error=1, empty=1, repetitions=1)
    section.slot(empty=3, repetitions=1)
    section.slot(random_jobs(rng, 2, (1,)), empty=1, repetitions=9)
    section.slot(error=1, empty=2, repetitions=12)
    return [section]


def test_abort(lanes, seed):
    first = Section(lanes, abort_cycle=3000, ready_mode=2, gap_mode=1, seed=seed)
    first.slot(random_jobs(first.rng, 4, (0, 1), peaks=0, spread=800), scale=0, width=4, count=64)
    second = Section(lanes, ready_mode=1, gap_mode=1, seed=seed + 1)
    second.slot(random_jobs(second.rng, 2, (0,)), empty=2, repetitions=3)
    second.slot(empty=3)
    return [first, second]


def test_timing(lanes, seed):
    sections = []
    for index, (scale, width, count) in enumerate(((0x400, 4, 64), (0, 1, 64), (0, 4, 64), (0, 37, 7))):
        section = Section(lanes, ready_mode=0, gap_mode=0, seed=seed + index)
        section.slot(random_jobs(section.rng, 1, (0,), peaks=2), empty=2, scale=scale, width=width, count=count)
        sections.append(section)
    return sections


TESTS = {
    "random": test_random,
    "fullscale": test_fullscale,
    "backpressure": test_backpressure,
    "windows": test_windows,
    "threshold": test_threshold,
    "slots": test_slots,
    "abort": test_abort,
    "timing": test_timing,
}


def main():
    parser = argparse.ArgumentParser(description="Write detector unit test cases")
    parser.add_argument("--test", required=True, choices=sorted(TESTS))
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected report")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sections = TESTS[args.test](args.lanes, args.seed)
    for index, section in enumerate(sections):
        section.write(args.out, index, args.corrupt)
    with open(os.path.join(args.out, "sections.hex"), "w") as handle:
        handle.write(f"{len(sections):08x}\n")
    reports = sum(len(section.expected) for section in sections)
    print(f"wrote {args.test}: L={args.lanes}, {len(sections)} section(s), {reports} expected reports")


if __name__ == "__main__":
    main()
