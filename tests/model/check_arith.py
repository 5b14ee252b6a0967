#!/usr/bin/env python3
"""Arithmetic self-check of the reference model."""

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import maizet_model as m  # noqa: E402
from maizet_model import arith  # noqa: E402

failures = []


def check(name, condition, detail):
    status = "ok" if condition else "FAILED"
    print(f"  {name}: {status} ({detail})")
    if not condition:
        failures.append(name)


def to_complex(values):
    return np.array([complex(re, im) for re, im in values])


def hermitian(R):
    matrix = np.zeros((4, 4), dtype=complex)
    for position, (i, j, part) in enumerate(m.COV_PAIRS):
        if part is None:
            matrix[i, i] = R[position]
        elif part == "re":
            matrix[i, j] += R[position]
        else:
            matrix[i, j] += 1j * R[position]
    for i in range(4):
        for j in range(i):
            matrix[j, i] = np.conj(matrix[i, j])
    return matrix


def lower(W):
    matrix = np.zeros((4, 4), dtype=complex)
    for position, (i, j, part) in enumerate(m.FACTOR_PAIRS):
        if part is None:
            matrix[i, i] = W[position]
        elif part == "re":
            matrix[i, j] += W[position]
        else:
            matrix[i, j] += 1j * W[position]
    return matrix


def check_operators():
    print("operators")
    check("round_shift", m.round_shift(-5, 1) == -2 and m.round_shift(5, 1) == 3 and m.round_shift(7, 0) == 7,
          "round half up")
    check("sat", m.sat(40000, 16) == 32767 and m.sat(-40000, 16) == -32768, "16-bit clamp")
    word = m.accumulate_tone(0, 0, 1, (-3, 7))
    word = m.accumulate_tone(word, 0, 0, (100, -200))
    word = m.accumulate_tone(word, 1, 1, (-5, 1))
    check("accumulate_tone", m.tone_word_halves(word) == [(100, -200), (-8, 8)], hex(word))
    R = [random.randint(-2**31, 2**31 - 1) for _ in range(16)]
    check("covariance words", m.unpack_cov_words(*m.pack_cov_words(R)) == R, "round trip")
    W = [random.randint(-2**15, 2**15 - 1) for _ in range(16)]
    check("factor word", m.unpack_factor_word(m.pack_factor_word(W)) == W, "round trip")


def check_subband_sum(rng):
    print("sub-band sums")
    tones = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)] for _ in range(12)]
    S = m.subband_sum(tones)
    reference = sum(np.outer(v, np.conj(v)) for v in (to_complex(t) for t in tones))
    error = np.max(np.abs(hermitian(S) - reference))
    check("x x^H", error == 0, f"max error {error}")


def check_rsqrt(rng):
    print("reciprocal square root")
    worst = 0.0
    for _ in range(2000):
        d = rng.randint(1 << 20, (1 << 30) - 1)
        y, s = m.rsqrt(d)
        exact = 2.0 ** 31 / np.sqrt(d * 4.0 ** s)
        worst = max(worst, abs(y - exact) / exact)
    check("rsqrt", worst < 1e-4, f"worst relative error {worst:.2e}")
    mismatched = [i for i in range(16, 64)
                  if m.RSQRT_ROM[i] != int(np.floor(2.0 ** 16 / np.sqrt((i + 0.5) / 64) + 0.5))]
    check("rsqrt ROM", not mismatched, f"entries differing from the formula: {mismatched}")


def check_transform(rng):
    print("inverse DFT")
    worst = 0.0
    worst_lsb = 0.0
    for trial in range(20):
        z = [(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(139)]
        positions = m.idft256(z)
        model = np.zeros(256, dtype=complex)
        for position, value in enumerate(positions):
            model[m.digit_reverse4(position)] = complex(*value)
        padded = np.concatenate([to_complex(z), np.zeros(117)])
        reference = np.fft.ifft(padded)
        error = np.abs(model - reference)
        worst = max(worst, np.linalg.norm(error) / np.linalg.norm(reference))
        worst_lsb = max(worst_lsb, np.max(error))
    check("random tones", worst < 5e-3, f"worst relative error {worst:.2e}, worst bin error {worst_lsb:.2f} LSB")

    tone = [(0, 0)] * 139
    tone[5] = (25600, 0)
    positions = m.idft256(tone)
    model = np.zeros(256, dtype=complex)
    for position, value in enumerate(positions):
        model[m.digit_reverse4(position)] = complex(*value)
    reference = np.fft.ifft(np.concatenate([to_complex(tone), np.zeros(117)]))
    error = np.max(np.abs(model - reference))
    check("single tone", error < 2.0, f"max error {error:.2f} LSB")


def check_refresh(rng, trials):
    print("refresh")
    worst = 0.0
    for trial in range(trials):
        scale = 10.0 ** rng.uniform(1.0, 3.5)
        mixing = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
        mixing += 3.0 * np.eye(4)
        samples = (mixing @ (rng.normal(size=(4, 48)) + 1j * rng.normal(size=(4, 48)))) * scale
        tones = [[(int(round(v.real)), int(round(v.imag))) for v in column] for column in samples.T]
        tones = [[(m.sat(a, 16), m.sat(b, 16)) for a, b in t] for t in tones]
        R = [m.floor_shift(v, 12) for v in m.subband_sum(tones)]
        load_shift = rng.integers(3, 8)
        W, f = m.refresh_subband(R, True, int(load_shift))
        A = hermitian(R).astype(complex)
        trace = sum(max(R[i], 0) for i in range(4))
        delta = m.floor_shift(trace, int(load_shift)) + 1
        for i in range(4):
            A[i, i] = max(R[i], 0) + delta
        factor = lower(W) * 2.0 ** f / 2.0 ** 27
        product = factor @ A @ factor.conj().T
        deviation = np.max(np.abs(product - np.eye(4)))
        worst = max(worst, deviation)
        if trial < 3 or deviation > 0.02:
            print(f"    trial {trial}: load shift {load_shift}, exponent {f}, |W A W^H - I| {deviation:.4f}")
    check("W A W^H", worst < 0.02, f"worst deviation {worst:.4f} over {trials} matrices")

    W, f = m.refresh_subband([0] * 16, False, 4)
    check("identity", W == m.IDENTITY_FACTOR and f == 13, "invalid sub-band")


def interfered_covariance(rng, noise, level_db, repetitions):
    steering = np.exp(2j * np.pi * rng.random(4))
    amplitude = noise * 10.0 ** (level_db / 20.0)
    R = None
    valid = False
    for r in range(repetitions):
        samples = (rng.normal(size=(12, 4)) + 1j * rng.normal(size=(12, 4))) * noise
        samples += np.outer((rng.normal(size=12) + 1j * rng.normal(size=12)) * amplitude, steering)
        tones = [[(m.sat(int(round(v.real)), 16), m.sat(int(round(v.imag)), 16)) for v in row]
                 for row in samples]
        T = [m.floor_shift(v, 12) for v in m.subband_sum(tones)]
        R, valid = m.covariance_update(R, valid, T, r)
    return R


def check_interference(rng, trials):
    print("refresh under a rank-1 interferer")

    # L has no fraction bits, so an error of one unit against an entry of up to 2^15 moves a
    # pivot of 2^20 by 2^-4. The same margin is allowed above the 16-bit range of each entry.
    bound = 2.0 ** -4
    worst = 0.0
    worst_case = None
    saturated = 0
    clamped = 0
    clamped_worst = 0.0
    cases = 0
    for level_db in (0, 6, 12, 18, 24, 30):
        level_worst = 0.0
        for load_shift in range(16):
            for _ in range(trials):
                noise = 10.0 ** rng.uniform(1.5, 3.0)
                repetitions = int(rng.choice([1, 2, 4, 12]))
                R = interfered_covariance(rng, noise, level_db, repetitions)
                W, f = m.refresh_subband(R, True, load_shift)

                # Load A as step 1 does, and find the pivots of B from step 2
                a = [max(R[i], 0) for i in range(4)]
                delta = m.floor_shift(sum(a), load_shift) + 1
                A = hermitian(R)
                for i in range(4):
                    A[i, i] = a[i] + delta
                p = (max(a) + delta).bit_length() - 1
                cholesky = np.linalg.cholesky(A * 2.0 ** (2 * ((29 - p) // 2)))
                in_clamp = np.min(np.abs(np.diag(cholesky)) ** 2) >= 2.0 ** 20

                factor = lower(W) * 2.0 ** (f - 27)
                deviation = np.max(np.abs(factor @ A @ factor.conj().T - np.eye(4)))
                exact = np.linalg.inv(np.linalg.cholesky(A)) * 2.0 ** (27 - f)
                beyond = max(np.max(np.abs(exact.real)), np.max(np.abs(exact.imag))) > 2.0 ** 15 * (1 + bound)
                cases += 1
                if not in_clamp:
                    clamped += 1
                    clamped_worst = max(clamped_worst, deviation)
                    continue
                saturated += int(beyond)
                level_worst = max(level_worst, deviation)
                if deviation > worst:
                    worst = deviation
                    worst_case = (level_db, load_shift, f, W[:4])
        worst = max(worst, level_worst)
        print(f"    {level_db:2d} dB: worst |W A W^H - I| {level_worst:.4f} over load shifts 0 to 15")
    print(f"    {clamped} of {cases} covariances have a pivot below the clamp, worst deviation {clamped_worst:.3f}")
    print(f"    worst case: level {worst_case[0]} dB, load shift {worst_case[1]}, exponent {worst_case[2]}, "
          f"diagonal {worst_case[3]}")
    check("no saturated entry", saturated == 0,
          f"{saturated} factors with an exact entry beyond the 16-bit range, pivots within the clamp")
    check("W A W^H under interference", worst <= bound,
          f"worst deviation {worst:.4f} against {bound:.4f}, pivots within the clamp")


def check_whiten():
    print("whitening")
    x = [(1000, -2000), (30, 40), (-7, 0), (0, 5)]
    y = m.whiten(m.IDENTITY_FACTOR, m.IDENTITY_EXPONENT, 3, x)
    check("identity gain", y == [(8000, -16000), (240, 320), (-56, 0), (0, 40)], str(y))


def check_reports():
    print("reports")
    word = m.report_detection(5, 1, 6, 33, 200, 0xDEADBEEF)
    fields = m.decode_report(word)
    check("detection", fields == {"kind": "detection", "sequence": 5, "occasion": 1, "root": 6,
                                  "window": 33, "bin": 200, "peak": 0xDEADBEEF}, hex(word))
    word = m.report_end_of_slot(63, 1, 0, 1, 12, 1024)
    check("end of slot", word == 0x7FB9_0000_0000_0000, hex(word))


def send_empty_slot(model, tones=278):
    samples = [(120, -60), (-30, 90), (75, 10), (-45, -80)]
    for number in range(tones):
        model.tone(True, number % 2, 0, number // 2, samples)


def check_measurements():
    print("refresh measurements")
    block = m.block
    model = block.Block(lanes=1)
    model.pll_start()
    bounds = [model.apb_read_range(block.REFRESH_MAX_CYCLES)]

    # Reset before the trigger may drop the only measurement
    send_empty_slot(model)
    model.reset(fe=True, settled=False)
    bounds.append(model.apb_read_range(block.REFRESH_MAX_CYCLES))

    # A settled slot keeps its measurement through a later reset
    send_empty_slot(model)
    model.settle()
    send_empty_slot(model)
    model.reset(fe=True, settled=False)
    bounds.append(model.apb_read_range(block.REFRESH_MAX_CYCLES))

    # A slot closed by an error starts no measurement
    model.reset(core=True)
    send_empty_slot(model, tones=277)
    model.tone(True, 0, 0, 0, [(0, 0)] * 4)
    bounds.append(model.apb_read_range(block.REFRESH_MAX_CYCLES))

    # A poll right after a measured slot's last tone raises the least value
    model.reset(core=True)
    send_empty_slot(model)
    model.poll_refresh()
    bounds.append(model.apb_read_range(block.REFRESH_MAX_CYCLES))

    # A reset after the poll, a tone before it, or a slot closed by an error makes the poll useless
    model.reset(fe=True)
    bounds.append(model.apb_read_range(block.REFRESH_MAX_CYCLES))
    send_empty_slot(model)
    model.tone(True, 0, 0, 0, [(0, 0)] * 4)
    model.poll_refresh()
    bounds.append(model.apb_read_range(block.REFRESH_MAX_CYCLES))
    send_empty_slot(model, tones=277)
    model.tone(True, 0, 0, 0, [(0, 0)] * 4)
    model.poll_refresh()
    bounds.append(model.apb_read_range(block.REFRESH_MAX_CYCLES))

    least, limit = block.REFRESH_LEAST_CYCLES, block.REFRESH_LIMIT_CYCLES
    expected = [(0, 0, False, False, False), (least, limit, True, False, False), (least, limit, False, False, False),
                (0, 0, False, False, False), (least, limit, False, False, True), (least, limit, False, False, False),
                (least, limit, False, False, False), (least, limit, False, False, False)]
    check("REFRESH_MAX_CYCLES bounds", bounds == expected, f"{bounds}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["twiddle-sign", "rsqrt-rom"],
                        help="corrupt the model on purpose to show that the check fails")
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--interference-trials", type=int, default=8)
    arguments = parser.parse_args()

    # Inject a deliberate fault when asked
    if arguments.fault == "twiddle-sign":
        arith.TWIDDLE[:] = [(re, -im) for re, im in arith.TWIDDLE]
        print("fault injected: twiddle sign flipped")
    elif arguments.fault == "rsqrt-rom":
        arith.RSQRT_ROM[40] += 300
        print("fault injected: rsqrt ROM entry 40 corrupted")

    random.seed(7)
    rng_python = random.Random(11)
    rng = np.random.default_rng(5)
    check_operators()
    check_subband_sum(rng_python)
    check_rsqrt(rng_python)
    check_transform(rng_python)
    check_refresh(rng, arguments.trials)
    check_interference(rng, arguments.interference_trials)
    check_whiten()
    check_reports()
    check_measurements()

    if failures:
        print(f"FAIL: check_arith ({len(failures)} failed: {', '.join(failures)})")
        return 1
    print("PASS: check_arith")
    return 0


if __name__ == "__main__":
    sys.exit(main())
