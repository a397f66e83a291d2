#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fft_reference.py  Engine transform reference and unit vectors
# ----------------------------------------------------------------------------
"""Bit-exact F and G of the engine, and the vector files of ec_fft_tb.

Run with an output folder to write the vectors:
    fft_reference.py OUTDIR [--seed N] [--groups N]
Run with --self-check to compare F with the DFT and, where the project model
exists, with its fft_forward and fft_inverse.
"""

import argparse
import math
import os
import random
import sys

POINTS = 64
EXPONENT_OF_QUARTER = (0, 2, 1, 3)

COSINE = [math.floor(16384 * math.cos(2 * math.pi * m / 64) + 0.5) for m in range(64)]
SINE = [math.floor(16384 * math.sin(2 * math.pi * m / 64) + 0.5) for m in range(64)]


def bitrev6(value):
    return int(f"{value:06b}"[::-1], 2)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def twiddle_exponent(offset, length):
    quarter = offset // (length // 4)
    n3 = offset % (length // 4)
    return n3 * EXPONENT_OF_QUARTER[quarter] * (64 // length)


def forward(samples):
    """F of 64 (re, im) pairs; result in storage order (bin bitrev6(i) at i)."""
    v = [tuple(word) for word in samples]

    for stage, length in enumerate((64, 16, 4)):
        half = length // 2
        quarter = length // 4
        for group in range(0, POINTS, length):
            # BF2I
            for n in range(half):
                a = v[group + n]
                b = v[group + n + half]
                v[group + n] = (a[0] + b[0], a[1] + b[1])
                v[group + n + half] = (a[0] - b[0], a[1] - b[1])

            # BF2II
            for n3 in range(quarter):
                a = v[group + n3]
                b = v[group + n3 + quarter]
                v[group + n3] = (a[0] + b[0], a[1] + b[1])
                v[group + n3 + quarter] = (a[0] - b[0], a[1] - b[1])
                a = v[group + half + n3]
                b = v[group + half + n3 + quarter]
                t = (b[1], -b[0])
                v[group + half + n3] = (a[0] + t[0], a[1] + t[1])
                v[group + half + n3 + quarter] = (a[0] - t[0], a[1] - t[1])

            # Rounding
            for m in range(length):
                re, im = v[group + m]
                v[group + m] = (rnd(re, 1), rnd(im, 1))

            # Twiddle
            if stage < 2:
                for m in range(length):
                    exponent = twiddle_exponent(m, length)
                    c = COSINE[exponent]
                    s = SINE[exponent]
                    a, b = v[group + m]
                    v[group + m] = (rnd(a * c + b * s, 14), rnd(b * c - a * s, 14))

    return [(sat16(re), sat16(im)) for re, im in v]


def inverse(spectrum):
    swapped = [(im, re) for re, im in spectrum]
    return [(im, re) for re, im in forward(swapped)]


def transform(words, is_inverse):
    return inverse(words) if is_inverse else forward(words)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def make_groups(generator, count):
    """Groups of 64 words with their inverse flag; corner cases first."""
    corner = [
        [(32767, 32767)] * 64,
        [(-32768, -32768)] * 64,
        [(32767 if n % 2 == 0 else -32768, -32768 if n % 2 == 0 else 32767) for n in range(64)],
        [(-32768, 0) if n == 0 else (0, 0) for n in range(64)],
        [(0, 0)] * 63 + [(32767, -32768)],
    ]
    # Full-scale tones that drive one bin towards the largest output
    for bin_index in (0, 1, 7, 8, 21, 32, 45, 63):
        corner.append([
            (int(round(32767 * math.cos(2 * math.pi * bin_index * n / 64))),
             int(round(32767 * math.sin(2 * math.pi * bin_index * n / 64))))
            for n in range(64)])
    # Signs chosen so that every bin meets the largest sum in turn
    for bin_index in range(0, 64, 9):
        words = []
        for n in range(64):
            angle = 2 * math.pi * bin_index * n / 64
            words.append((32767 if math.cos(angle) >= 0 else -32768,
                          32767 if math.sin(angle) >= 0 else -32768))
        corner.append(words)

    groups = []
    for index, words in enumerate(corner):
        groups.append((index % 3 == 1, words))
    while len(groups) < count:
        scale = generator.choice((1, 64, 4096, 32768))
        words = [(generator.randrange(-scale, scale), generator.randrange(-scale, scale))
                 for _ in range(64)]
        groups.append((generator.random() < 0.5, words))
    return groups


def load_model():
    """The project model, or None where it does not exist."""
    model_folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
    if not os.path.exists(os.path.join(model_folder, "ec_model.py")):
        return None
    sys.path.insert(0, model_folder)
    import ec_model
    return ec_model


def model_differences(model, groups):
    """Groups whose result differs from the model's fft_forward or fft_inverse."""
    differences = 0
    for is_inverse, words in groups:
        mine = [(bitrev6(i), re, im) for i, (re, im) in enumerate(transform(words, is_inverse))]
        theirs = (model.fft_inverse if is_inverse else model.fft_forward)(list(words))
        if [tuple(int(c) for c in word) for word in theirs] != mine:
            differences += 1
    return differences


def write_vectors(folder, groups):
    model = load_model()
    if model is not None:
        differences = model_differences(model, groups)
        print(f"fft_reference: {differences} of {len(groups)} transforms differ from ec_model")
        if differences:
            raise SystemExit(1)
    else:
        print("fft_reference: model/ec_model.py not present, vectors not cross-checked")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "fft_in.hex"), "w") as handle:
        for is_inverse, words in groups:
            for n, (re, im) in enumerate(words):
                flag = 1 if (is_inverse and n == 0) else 0
                handle.write(f"{flag:01x}{re & 0xFFFF:04x}{im & 0xFFFF:04x}\n")
    with open(os.path.join(folder, "fft_out.hex"), "w") as handle:
        for is_inverse, words in groups:
            result = transform(words, is_inverse)
            for i, (re, im) in enumerate(result):
                handle.write(f"{bitrev6(i):02x}{re & 0xFFFF:04x}{im & 0xFFFF:04x}\n")
    with open(os.path.join(folder, "fft_meta.hex"), "w") as handle:
        handle.write(f"{len(groups):08x}\n")


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------
def dft(words, sign):
    result = []
    for k in range(POINTS):
        re = 0.0
        im = 0.0
        for n, (xr, xi) in enumerate(words):
            angle = sign * 2 * math.pi * k * n / POINTS
            re += xr * math.cos(angle) - xi * math.sin(angle)
            im += xr * math.sin(angle) + xi * math.cos(angle)
        result.append((re, im))
    return result


def self_check(generator):
    worst_forward = 0.0
    worst_inverse = 0.0
    failures = 0
    for is_inverse, words in make_groups(generator, 200):
        result = forward(words)
        reference = dft(words, -1)
        for i, (re, im) in enumerate(result):
            exact = reference[bitrev6(i)]
            error = max(abs(re - sat16(exact[0] / 8)), abs(im - sat16(exact[1] / 8)))
            worst_forward = max(worst_forward, error)
        result = inverse(words)
        reference = dft(words, +1)
        for i, (re, im) in enumerate(result):
            exact = reference[bitrev6(i)]
            error = max(abs(re - sat16(exact[0] / 8)), abs(im - sat16(exact[1] / 8)))
            worst_inverse = max(worst_inverse, error)
    limit = 8.0
    print(f"largest error against sat16(DFT/8): forward {worst_forward:.2f} LSB, "
          f"inverse {worst_inverse:.2f} LSB, limit {limit:.1f}")
    if worst_forward > limit or worst_inverse > limit:
        failures += 1

    # Interval bound on the internal words (20 bits after rounding)
    largest = 0
    for _, words in make_groups(generator, 64):
        largest = max(largest, peak_internal(words))
    print(f"largest internal component seen: {largest}")

    # Project model, where it exists
    model = load_model()
    if model is None:
        print("model check: model/ec_model.py not present, not run")
    elif not (hasattr(model, "fft_forward") and hasattr(model, "fft_inverse")):
        print("model check: ec_model lacks fft_forward or fft_inverse")
        failures += 1
    else:
        differences = model_differences(model, make_groups(generator, 100))
        print(f"model check: {differences} of 100 transforms differ from ec_model")
        if differences:
            failures += 1

    print("PASS" if failures == 0 else "FAIL")
    return failures == 0


def peak_internal(words):
    """Largest component magnitude anywhere inside F (before saturation)."""
    peak = 0
    v = [tuple(word) for word in words]
    for stage, length in enumerate((64, 16, 4)):
        half = length // 2
        quarter = length // 4
        for group in range(0, POINTS, length):
            for n in range(half):
                a = v[group + n]
                b = v[group + n + half]
                v[group + n] = (a[0] + b[0], a[1] + b[1])
                v[group + n + half] = (a[0] - b[0], a[1] - b[1])
            for n3 in range(quarter):
                a = v[group + n3]
                b = v[group + n3 + quarter]
                v[group + n3] = (a[0] + b[0], a[1] + b[1])
                v[group + n3 + quarter] = (a[0] - b[0], a[1] - b[1])
                a = v[group + half + n3]
                b = v[group + half + n3 + quarter]
                t = (b[1], -b[0])
                v[group + half + n3] = (a[0] + t[0], a[1] + t[1])
                v[group + half + n3 + quarter] = (a[0] - t[0], a[1] - t[1])
            for m in range(length):
                re, im = v[group + m]
                v[group + m] = (rnd(re, 1), rnd(im, 1))
                peak = max(peak, abs(v[group + m][0]), abs(v[group + m][1]))
            if stage < 2:
                for m in range(length):
                    exponent = twiddle_exponent(m, length)
                    a, b = v[group + m]
                    v[group + m] = (rnd(a * COSINE[exponent] + b * SINE[exponent], 14),
                                    rnd(b * COSINE[exponent] - a * SINE[exponent], 14))
    return peak


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=60)
    parser.add_argument("--self-check", action="store_true")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    if arguments.self_check:
        return 0 if self_check(generator) else 1
    if not arguments.folder:
        parser.error("an output folder or --self-check is needed")
    write_vectors(arguments.folder, make_groups(generator, arguments.groups))
    return 0


if __name__ == "__main__":
    sys.exit(main())
