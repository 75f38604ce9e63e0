#!/usr/bin/env python3
"""The project's channel stimulus for HUNAN-NRE (python3, standard library only).

Random bits b, NRZ a = 2b - 1, partial-response target taps (1, 3, 3, 1)
scaled by 12, so the ideal sample of pattern p = 8*b[n] + 4*b[n-1] +
2*b[n-2] + b[n-3] is 12*(a[n] + 3a[n-1] + 3a[n-2] + a[n-3]), within +-96.

At each transition t (b[t] != b[t-1], step d = (a[t] - a[t-1]) / 2 = +-1) a
position jitter tau and a width jitter w, both Gaussian in bit periods, add

    d * 12 * (tau * (1, 3, 3, 1)[j] + w * (1, 1, -1, -1)[j])   to sample t + j,

the target's transition response and its slope, which are the regressors of
the lane's jitter solver. Additive Gaussian noise follows, then rounding (half
up) and clipping to signed 8 bits.

The stream is 256 lead-in samples, the L sector samples and 256 lead-out
samples (stream sample m + 256 is sector bit m); the lead samples carry random
bits through the same channel.

Determinism: random.Random(seed) (Mersenne Twister, stable across Python
versions) and a Gaussian made of the sum of 12 uniforms minus 6 (mean 0,
variance 1, bounded to +-6), so only +, -, * and floor are used on floats and
the samples are the same on every platform.
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import nre_model  # noqa: E402

TAPS = (1, 3, 3, 1)
SLOPE = (1, 1, -1, -1)
SCALE = 12
LEAD = nre_model.LEAD


def ideal_of_pattern(p):
    """Target value of pattern p = 8*b[n] + 4*b[n-1] + 2*b[n-2] + b[n-3]."""
    bits = ((p >> 3) & 1, (p >> 2) & 1, (p >> 1) & 1, p & 1)
    return SCALE * sum(TAPS[j] * (2 * bits[j] - 1) for j in range(4))


def default_table(base_var=64):
    """Initial table: the target's ideal values, invvar and logvar of base_var
    by the estimator's formulas (for 64: invvar 2032, logvar 268)."""
    invvar, logvar = nre_model.inv_log(base_var)
    return [nre_model.pack_entry(ideal_of_pattern(p), invvar, logvar) for p in range(16)]


def uneven_table(base_var=40):
    """Initial table whose entries differ from pattern to pattern: ideal values
    offset by -7 to +8 LSB, invvar of base_var scaled by 0.75 to 1.69 and
    logvar shifted by -16 to +44, so that every bit of an entry takes both
    values somewhere."""
    invvar, logvar = nre_model.inv_log(base_var)
    table = []
    for p in range(16):
        ideal = max(-128, min(127, ideal_of_pattern(p) + (p % 16) - 7))
        scaled = min(4095, invvar * (12 + p) // 16)
        shifted = max(0, min(4095, logvar + 4 * p - 16))
        table.append(nre_model.pack_entry(ideal, scaled, shifted))
    return table


def gaussian(rng):
    return sum(rng.random() for _ in range(12)) - 6.0


def make_stream(len_units, seed, noise=0.0, pos_jitter=0.0, width_jitter=0.0,
                const_range=None, const_bit=1):
    """Channel stimulus of one sector.

    noise        standard deviation of the additive noise, sample LSB
    pos_jitter   standard deviation of the position jitter, bit periods
    width_jitter standard deviation of the width jitter, bit periods
    const_range  (first, end) stream samples held at the constant level of
                 const_bit (bits first-3 .. end-1 forced, no noise or jitter)

    Returns dict(bits: L sector bits, stream_bits, samples: L+512 stream
    samples, beats: (L+512)/8 64-bit beats).
    """
    L = 256 * len_units
    n = L + 2 * LEAD
    rng = random.Random(seed)
    # bit of stream sample i is bits[i + 3]; three bits precede sample 0
    bits = [rng.getrandbits(1) for _ in range(n + 3)]
    if const_range is not None:
        first, end = const_range
        for i in range(first - 3, end):
            bits[i + 3] = const_bit
    a = [2 * b - 1 for b in bits]
    y = []
    for i in range(n):
        y.append(float(SCALE * sum(TAPS[j] * a[i + 3 - j] for j in range(4))))
    # separate generators keep the jitter and noise draws independent
    rng_j = random.Random(seed * 7919 + 1)
    rng_n = random.Random(seed * 7919 + 2)
    for t in range(-2, n):
        if bits[t + 3] == bits[t + 2]:
            continue
        tau = gaussian(rng_j) * pos_jitter if pos_jitter else 0.0
        w = gaussian(rng_j) * width_jitter if width_jitter else 0.0
        if not (tau or w):
            continue
        d = SCALE if bits[t + 3] else -SCALE
        for j in range(4):
            if 0 <= t + j < n:
                y[t + j] += d * (tau * TAPS[j] + w * SLOPE[j])
    samples = []
    for i in range(n):
        v = y[i]
        if noise:
            v += gaussian(rng_n) * noise
        s = int(math.floor(v + 0.5))
        samples.append(max(-128, min(127, s)))
    if const_range is not None:
        level = ideal_of_pattern(15 if const_bit else 0)
        for i in range(first, end):
            samples[i] = level
    stream_bits = bits[3:]
    return dict(bits=stream_bits[LEAD:LEAD + L], stream_bits=stream_bits,
                samples=samples, beats=nre_model.samples_to_beats(samples))


if __name__ == '__main__':
    lu = int(sys.argv[1]) if len(sys.argv) > 1 else 160
    st = make_stream(lu, 1, noise=10.0, pos_jitter=0.08, width_jitter=0.05)
    print('%d samples, min %d max %d' % (len(st['samples']), min(st['samples']), max(st['samples'])))
