#!/usr/bin/env python3
"""What adaptation does to a channel that carries no analog host."""

import math
import random
import sys

import hrc_model as model
import make_vectors

SEED = 7
SAMPLES = 4096
BLOCK = 512
STEP = 10

# Sideband amplitude of GENERAL_PLAN channel 7, so the composite power is 3000^2 LSB^2.
SIDEBAND = 3000

# White noise 10 dB below the sidebands, split equally between I and Q
NOISE_BELOW_SIDEBANDS_DB = 10
NOISE_SIGMA = SIDEBAND / math.sqrt(2 * 10 ** (NOISE_BELOW_SIDEBANDS_DB / 10))


def sidebands():
    rng = random.Random(SEED)
    return make_vectors.composite(rng, "fm", 0, 40000, SIDEBAND, SAMPLES)


def noise():
    rng = random.Random(SEED + 1)
    return [(rng.gauss(0, NOISE_SIGMA), rng.gauss(0, NOISE_SIGMA)) for _ in range(SAMPLES)]


def add(first, second):
    return [(make_vectors.clip16(a + c), make_vectors.clip16(b + d))
            for (a, b), (c, d) in zip(first, second)]


def power(samples):
    return sum(i * i + q * q for i, q in samples) / len(samples)


def decibels(numerator, denominator):
    if numerator == 0:
        return "-inf"
    return f"{10 * math.log10(numerator / denominator):.1f}"


def run_channel(samples, adapt):
    state = model.Channel()
    residuals = []
    largest_tap = 0.0
    for i, q in samples:
        residuals.append(state.step(i, q, STEP, adapt, False))
        largest_tap = max(largest_tap, max(math.hypot(wi, wq) for wi, wq in state.weights))
    return residuals, largest_tap / 32768


def measure(samples):
    """Per-block and overall (residual/d, change/d) in dB for the adapting run."""
    delayed = [(0, 0)] * model.DELAY + samples[:-model.DELAY]

    bypassed, _ = run_channel(samples, adapt=False)
    exact = bypassed == delayed

    adapted, largest_tap = run_channel(samples, adapt=True)
    change = [(ri - di, rq - dq) for (ri, rq), (di, dq) in zip(adapted, delayed)]

    spans = [(start, start + BLOCK) for start in range(0, SAMPLES, BLOCK)] + [(0, SAMPLES)]
    rows = []
    for start, end in spans:
        reference = power(delayed[start:end])
        rows.append((decibels(power(adapted[start:end]), reference),
                     decibels(power(change[start:end]), reference)))
    return rows, largest_tap, exact


def main():
    pure = sidebands()
    cases = [
        ("sidebands", pure),
        ("sidebands+noise", add(pure, noise())),
        ("noise only", add([(0, 0)] * SAMPLES, noise())),
    ]

    print(f"No host, first {SAMPLES} samples after reset, adapt at step 2^-{STEP} against adapt off")
    print(f"Sidebands {SIDEBAND} LSB rms, noise {NOISE_BELOW_SIDEBANDS_DB} dB below them "
          f"({NOISE_SIGMA:.0f} LSB rms per component), seed {SEED}")
    print("res = residual power / d power, chg = (residual - d[n-32]) power / d power, dB")
    print()

    results = [(name, *measure(samples)) for name, samples in cases]

    header = f"{'samples':>11}"
    for name, *_ in results:
        header += f" | {name:^17}"
    print(header)
    print(f"{'':>11}" + " | {:>8} {:>8}".format("res", "chg") * len(results))
    spans = [f"{start}-{start + BLOCK - 1}" for start in range(0, SAMPLES, BLOCK)] + [f"0-{SAMPLES - 1}"]
    for index, span in enumerate(spans):
        line = f"{span:>11}"
        for _, rows, _, _ in results:
            line += " | {:>8} {:>8}".format(*rows[index])
        print(line)
    print()

    failed = False
    for name, rows, largest_tap, exact in results:
        print(f"{name}: largest tap magnitude {largest_tap:.4f} ({largest_tap * 32768:.0f} LSB), "
              f"adapt off gives d[n-32] bit for bit: {'yes' if exact else 'NO'}")
        failed |= not exact

    if failed:
        sys.exit("adapt off did not pass d[n-32] unchanged")


if __name__ == "__main__":
    main()
