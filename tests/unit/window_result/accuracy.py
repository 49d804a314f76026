#!/usr/bin/env python3
# Window result accuracy against exact arithmetic

import argparse
import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from pca_model.window_result import compute  # noqa: E402

RE_MIN = -(1 << 36)
RE_MAX = (1 << 36) - 1
ER_MAX = (1 << 41) - 1
PHASE_MAGNITUDE = 1 << 12


def phase_error(re, im, phase):
    """Return the phase error in LSB, wrapped to the nearest turn."""
    exact = math.atan2(im, re) * 65536 / (2 * math.pi)
    return abs((phase - exact + 32768) % 65536 - 32768)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    worst_phase = (0.0, None)
    worst_amplitude = (0.0, None)

    # Check one vector against atan2 and the exact quotient
    def check(re, im, er):
        nonlocal worst_phase, worst_amplitude
        result = compute(re, im, 0, er)
        magnitude = math.hypot(re, im)
        if magnitude > PHASE_MAGNITUDE:
            error = phase_error(re, im, result["phase"])
            if error > worst_phase[0]:
                worst_phase = (error, (re, im))
        exact = magnitude * (1 << 15) / er if er else 0.0
        if er and exact < 4095:
            error = abs(result["amplitude"] - exact)
            if error > worst_amplitude[0]:
                worst_amplitude = (error, (re, im, er))

    # Random vectors of every size, energies for amplitudes up to 4095
    print(f"accuracy: {args.vectors} random vectors")
    for _ in range(args.vectors):
        limit = 1 << (rng.randint(13, 37) - 1)
        re = max(RE_MIN, rng.randint(-limit, limit - 1))
        im = max(RE_MIN, rng.randint(-limit, limit - 1))
        target = rng.uniform(1, 4095)
        er = min(ER_MAX, max(1, int(math.hypot(re, im) * (1 << 15) / target)))
        check(re, im, er)

    # A fine circle at four radii
    steps = 1 << 18
    print(f"accuracy: {steps} angles on a circle")
    for k in range(steps):
        angle = k * 2 * math.pi / steps
        radius = (PHASE_MAGNITUDE + 1, 1 << 20, 1 << 30, RE_MAX)[k % 4]
        re = min(RE_MAX, max(RE_MIN, round(radius * math.cos(angle))))
        im = min(RE_MAX, max(RE_MIN, round(radius * math.sin(angle))))
        check(re, im, 1 << 35)

    print(f"accuracy: worst phase error {worst_phase[0]:.3f} LSB at (re, im) = {worst_phase[1]}")
    print(f"accuracy: worst amplitude error {worst_amplitude[0]:.3f} LSB at (re, im, er) = {worst_amplitude[1]}")


if __name__ == "__main__":
    main()
