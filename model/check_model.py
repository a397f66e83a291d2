#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_model.py
# Self-check of the reference model's transforms and convergence
# -----------------------------------------------------------------------------

import sys

import numpy as np

import ec_model as model
import make_cases as cases

TRANSFORM_TOLERANCE = 8      # LSB per component, worst-case rounding growth
ROUND_TRIP_TOLERANCE = 16    # LSB per component
LONG_RUN_BLOCKS = 400
ERLE_FLOOR_DB = 15.0         # last 100 blocks, far end at -20 dB of the echo


def as_pairs(values):
    return [(int(v.real), int(v.imag)) for v in values]


def as_complex(pairs):
    return np.array([re + 1j * im for re, im in pairs])


def worst_error(got, want):
    return max(np.max(np.abs(got.real - want.real)), np.max(np.abs(got.imag - want.imag)))


def check_transforms(rng):
    failures = []
    forward = inverse = round_trip = 0.0
    for trial in range(300):
        amplitude = [1000, 4000, 12000][trial % 3]
        x = rng.integers(-amplitude, amplitude + 1, 64) + 1j * rng.integers(-amplitude, amplitude + 1, 64)

        # F against the DFT over 8
        got = as_complex(model.natural(model.fft_forward(as_pairs(x))))
        forward = max(forward, worst_error(got, np.fft.fft(x) / 8))

        # G against 8 times the inverse DFT
        y = x / 3
        y = np.round(y.real) + 1j * np.round(y.imag)
        got = as_complex(model.natural(model.fft_inverse(as_pairs(y))))
        inverse = max(inverse, worst_error(got, 8 * np.fft.ifft(y)))

        # G of F
        spectrum = model.natural(model.fft_forward(as_pairs(x)))
        back = as_complex(model.natural(model.fft_inverse(spectrum)))
        round_trip = max(round_trip, worst_error(back, x))

    # output order is bit reversed
    impulse = [(0, 0)] * 64
    impulse[0] = (8000, 0)
    order = [index for index, _, _ in model.fft_forward(impulse)]
    if order != [model.bitrev6(i) for i in range(64)]:
        failures.append("forward output order is not bit reversed")

    print("F  against fft/8     worst %.2f LSB (limit %d)" % (forward, TRANSFORM_TOLERANCE))
    print("G  against 8*ifft    worst %.2f LSB (limit %d)" % (inverse, TRANSFORM_TOLERANCE))
    print("G(F(x)) against x    worst %.2f LSB (limit %d)" % (round_trip, ROUND_TRIP_TOLERANCE))
    if forward > TRANSFORM_TOLERANCE:
        failures.append("F differs from fft/8 by %.2f LSB" % forward)
    if inverse > TRANSFORM_TOLERANCE:
        failures.append("G differs from 8*ifft by %.2f LSB" % inverse)
    if round_trip > ROUND_TRIP_TOLERANCE:
        failures.append("G(F(x)) differs from x by %.2f LSB" % round_trip)
    return failures


def check_convergence():
    failures = []
    blocks = LONG_RUN_BLOCKS
    bulk = 40
    cycles = cases.rx_grid(20 + 32 * blocks)
    first = cases.first_line_after(cycles, model.NUMBERING_START)
    lines = first + 32 * blocks
    cycles = cycles[:lines]
    scene = cases.Scene(11, lines, first, [bulk] * lines)

    words = cases.Words()
    words.add(cases.write(model.BULK_DELAY, bulk))
    words.samples(scene, first, lines + 256, lambda k: 0)
    result = model.run(model.Stimulus(scene.rx(cycles), words.words(), cycles[-1] + cases.MARGIN_CYCLES))

    table = cases.erle_table(result, scene, first, blocks)
    print("ERLE per 10 blocks, workload signals, %d blocks:" % blocks)
    for n in range(0, len(table), 10):
        print("  " + "  ".join("%3d:%5.1f" % row for row in table[n:n + 10]))

    tail = np.mean([erle for _, erle in table[-10:]])
    head = table[0][1]
    print("ERLE first 10 blocks %.1f dB, last 100 blocks %.1f dB (floor %.1f)" % (head, tail, ERLE_FLOOR_DB))
    if not tail >= ERLE_FLOOR_DB:
        failures.append("ERLE of the last 100 blocks is %.1f dB" % tail)
    if not tail > head + 10:
        failures.append("ERLE does not grow")
    return failures


def main(argv):
    if "--bad-twiddle" in argv:
        model.TWIDDLE_SIN = [-value for value in model.TWIDDLE_SIN]
        print("twiddle sine negated on purpose")

    rng = np.random.default_rng(5)
    failures = check_transforms(rng)
    failures += check_convergence()

    for text in failures:
        print("FAIL: " + text)
    print("check_model: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
