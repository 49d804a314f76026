#!/usr/bin/env python3
# Window result unit stimulus

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from pca_model.window_result import RES_LAT, compute  # noqa: E402

RE_MIN = -(1 << 36)
RE_MAX = (1 << 36) - 1
ER_MAX = (1 << 41) - 1
WINDOW_GAP = 16


def pack(fields):
    """Pack (value, width) pairs, first pair in the low bits."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word


def corner_windows():
    """Return (re, im, er) cases at the limits of each field."""
    cases = []
    big = RE_MAX
    small = RE_MIN
    er_typical = 1 << 35

    # Zero vector and zero energy
    cases += [(0, 0, er_typical), (0, 0, 0), (0, 0, ER_MAX), (5, -7, 0), (big, big, 0)]

    # Axes, diagonals and the largest magnitudes
    for re, im in ((big, 0), (small, 0), (0, big), (0, small), (big, big), (small, small),
                   (big, small), (small, big), (small, RE_MAX), (RE_MAX, small)):
        for er in (1, er_typical, ER_MAX):
            cases.append((re, im, er))

    # Tiny vectors in every direction
    for re in (-2, -1, 0, 1, 2):
        for im in (-2, -1, 0, 1, 2):
            cases.append((re, im, 1))
            cases.append((re, im, ER_MAX))

    # One vector per octant, on both sides of each octant edge
    for magnitude in (3000, 1 << 17, (1 << 18) - 1, 1 << 18, 1 << 30, RE_MAX):
        for re_sign in (1, -1):
            for im_sign in (1, -1):
                for ratio in (0.1, 0.4, 0.9):
                    re = re_sign * magnitude
                    im = im_sign * int(magnitude * ratio)
                    cases.append((re, im, er_typical))
                    cases.append((im, re, er_typical))
                for offset in (-1, 0, 1):
                    cases.append((re_sign * magnitude, im_sign * (magnitude + offset), er_typical))

    # Amplitude at 4095, just above, just below and far below
    for re in (1 << 20, 123456789, RE_MAX):
        for target in (4094.5, 4095.5, 4096, 8191, 1 << 20, 0.5, 0.01):
            er = int(re * (1 << 15) / target)
            if 1 <= er <= ER_MAX:
                cases.append((re, 0, er))
                cases.append((-re, re // 3, er))

    # Energy with one bit set, all bits set and all below the top
    for bit in range(41):
        cases.append((987654321, -123456789, 1 << bit))
    cases += [(1 << 30, 1 << 29, ER_MAX), (1 << 30, 1 << 29, (1 << 40) - 1)]

    # Keep the octant edges of the largest vectors within 37 bits
    return [(min(RE_MAX, re), min(RE_MAX, im), er) for re, im, er in cases]


def random_window(rng):
    """Return (re, im, er) with log-uniform magnitudes and a useful amplitude."""
    bits = rng.randint(1, 37)
    limit = 1 << (bits - 1)
    re = rng.randint(-limit, limit - 1)
    im = rng.randint(-limit, limit - 1)
    if rng.random() < 0.2:
        er = rng.randint(0, 1 << rng.randint(0, 41)) & ER_MAX
    else:
        magnitude = max(1.0, (re * re + im * im) ** 0.5)
        target = 2.0 ** rng.uniform(-2, 13)
        er = min(ER_MAX, max(1, int(magnitude * (1 << 15) / target)))
    return max(RE_MIN, re), max(RE_MIN, im), er


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    windows = corner_windows()
    while len(windows) < args.windows:
        windows.append(random_window(rng))
    print(f"make_vectors: {len(windows)} windows, seed {args.seed}")

    # Place windows every 16 clocks, with some longer gaps
    clocks = []
    next_window = 6
    cycle = 0
    window_index = 0
    reset_cycle = None
    while window_index < len(windows) or cycle < next_window + RES_LAT + 4:
        beat = {"valid": 0, "reset": 0, "start": 0, "end": 0}

        # Reset once in mid-traffic, three clocks long
        if reset_cycle is None and window_index == len(windows) // 2:
            reset_cycle = cycle
        if reset_cycle is not None and reset_cycle <= cycle < reset_cycle + 3:
            beat["reset"] = 1

        if window_index < len(windows) and cycle == next_window:
            re, im, er = windows[window_index]
            beat.update(valid=1, position=rng.randint(0, 127), re=re, im=im, er=er,
                        es=rng.randint(0, (1 << 33) - 1))
            window_index += 1
            gap = WINDOW_GAP if rng.random() < 0.8 else rng.randint(WINDOW_GAP + 1, 40)
            next_window = cycle + gap

        # Events in bursts of every clock and at random
        burst = (cycle // 200) % 4 == 1
        # Give the stride square as its bits 16 to 2, which are all that the unit carries
        if burst or rng.random() < 0.1:
            beat.update(start=1, start_pulse=rng.randint(0, 255), length=rng.randint(0, 511),
                        stride=rng.randint(0, 511), stride_sq=rng.randint(0, (1 << 15) - 1))
        if burst or rng.random() < 0.1:
            beat.update(end=1, end_pulse=rng.randint(0, 255), samples=rng.randint(0, 4095),
                        windows=rng.randint(0, 255), flags=rng.randint(0, 3))
        clocks.append(beat)
        cycle += 1

    # Drop whatever the reset catches in the pipeline
    for index, beat in enumerate(clocks):
        caught = any(clocks[later]["reset"] for later in range(index, min(index + RES_LAT, len(clocks))))
        beat["survives"] = not caught and not beat["reset"]

    # Write the stimulus, one clock a line
    args.out.mkdir(parents=True, exist_ok=True)
    stimulus = [len(clocks)]
    for beat in clocks:
        stimulus.append(pack([
            (beat["reset"], 1), (beat["valid"], 1), (beat.get("position", 0), 7), (beat.get("re", 0), 37),
            (beat.get("im", 0), 37), (beat.get("es", 0), 33), (beat.get("er", 0), 41),
            (beat["start"], 1), (beat.get("start_pulse", 0), 8), (beat.get("length", 0), 9),
            (beat.get("stride", 0), 9), (beat.get("stride_sq", 0), 15), (beat["end"], 1), (beat.get("end_pulse", 0), 8),
            (beat.get("samples", 0), 12), (beat.get("windows", 0), 8), (beat.get("flags", 0), 2)]))

    # Write the expected output beats with their clock, idle fields zero
    expected = []
    for index, beat in enumerate(clocks):
        if not beat["survives"]:
            continue
        valid = beat["valid"]
        start = beat["start"]
        end = beat["end"]
        if not (valid or start or end):
            continue
        data = 0
        if valid:
            result = compute(beat["re"], beat["im"], beat["es"], beat["er"])
            data = pack([(beat["position"], 7), (result["phase"], 16), (result["amplitude"], 12),
                         (beat["es"], 33), (beat["er"], 41)])
        start_data = pack([(beat["start_pulse"], 8), (beat["length"], 9), (beat["stride"], 9),
                           (beat["stride_sq"], 15)]) if start else 0
        end_data = pack([(beat["end_pulse"], 8), (beat["samples"], 12), (beat["windows"], 8),
                         (beat["flags"], 2)]) if end else 0
        expected.append(pack([(index + RES_LAT, 32), (valid, 1), (data, 109), (start, 1), (start_data, 41),
                              (end, 1), (end_data, 30)]))
    expected.insert(0, len(expected))

    (args.out / "stimulus.hex").write_text("".join(f"{word:x}\n" for word in stimulus))
    (args.out / "expected.hex").write_text("".join(f"{word:x}\n" for word in expected))
    print(f"make_vectors: {len(clocks)} clocks, {len(expected) - 1} output beats, written to {args.out}")


if __name__ == "__main__":
    main()
