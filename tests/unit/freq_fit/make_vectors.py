#!/usr/bin/env python3
# Write fit unit stimulus and expected outputs

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from pca_model.freq_fit import FreqFit

LATENCY = 16


def field(value, width, position):
    """Place an unsigned field into a packed word."""
    return (value & ((1 << width) - 1)) << position


class Schedule:
    """Input events per clock, in the order the unit takes them."""

    def __init__(self):
        self.cycles = {}
        self.resets = set()

    def slot(self, cycle):
        return self.cycles.setdefault(cycle, {})

    def window(self, cycle, position, phase, amplitude, stride):
        slot = self.slot(cycle)
        assert "window" not in slot
        slot["window"] = (position, phase, amplitude, stride)

    def start(self, cycle, pulse, length, stride):
        slot = self.slot(cycle)
        assert "start" not in slot
        slot["start"] = (pulse, length, stride, stride * stride)

    def end(self, cycle, pulse, samples, windows, flags):
        slot = self.slot(cycle)
        assert "end" not in slot
        slot["end"] = (pulse, samples, windows, flags)


def window_phases(rng, count, stride, style):
    """Return measured phases (2*pi = 2^16) of a line with noise."""
    start = rng.random()
    freq = rng.uniform(-0.45, 0.45) / stride
    noise = {"clean": 0.0, "low": 1e-4, "mid": 2e-3, "high": 2e-2}.get(style, 0.0)
    phases = []
    for w in range(count):
        if style == "random":
            value = rng.random()
        else:
            value = start + freq * w * stride + rng.gauss(0.0, noise)
        phases.append(int(math.floor(value * 65536 + 0.5)) & 0xFFFF)
    return phases


def amplitudes(rng, count, style):
    """Return window amplitudes for one pulse."""
    if style == "full":
        return [4095] * count
    if style == "weak":
        return [1] * count
    if style == "mixed":
        return [rng.choice([0, 1, 2, 4095, rng.randint(1, 4095)]) for _ in range(count)]
    return [rng.randint(1, 4095) for _ in range(count)]


def build(seed, pulses):
    rng = random.Random(seed)
    schedule = Schedule()
    cycle = 4
    number = 0
    strides = [16, 256]
    for index in range(pulses):
        stride = strides[index % 2] if index < 8 else rng.choice([16, 16, 256, rng.randint(16, 256)])
        length = rng.choice([32, 64, 256, rng.randint(32, 256)])
        if length > 16 * stride:
            length = 16 * stride
        most = min(127, (2048 - length) // stride + 1)
        count = most if index % 3 == 0 else rng.randint(0, most)
        if index == 0:
            count = max(count, 2)
        style = rng.choice(["clean", "low", "mid", "high", "random"])
        phases = window_phases(rng, count, stride, style)
        weights = amplitudes(rng, count, rng.choice(["full", "weak", "mixed", "random", "random"]))

        # Start, windows every stride, end with or after the last window
        start = cycle
        schedule.start(start, number, length, stride)
        first = start + length - 1 + rng.randint(0, 3)
        for w in range(count):
            schedule.window(first + w * stride, w, phases[w], weights[w], stride)
        last = first + (count - 1) * stride if count else start + rng.randint(0, 40)
        end = last + rng.choice([0, 0, 1, 2, 17])
        samples = min(2048, end - start + 1)

        # Pick the gap to the next start: same clock as the end, one clock
        # after the last window, or further
        gap = "after_window" if index == 0 else rng.choice(["with_end", "after_window", "later", "later"])
        if gap == "with_end":
            cycle = end
        elif gap == "after_window":
            cycle = max(end, last + 1)
        else:
            cycle = end + rng.randint(1, 40)

        # End the pulse, by the next start marker when that start comes in the same clock
        flags = rng.randint(0, 3)
        if cycle == end:
            flags |= 2
        schedule.end(end, number, samples, count, flags)
        number = (number + 1) & 0xFF

        # Burst of short pulses without windows, the first one a one-sample pulse
        # The one-sample pulse follows a pulse with windows, whose estimate it must not report.
        if index % 7 == 3:
            if cycle == end:
                cycle += 1
            for burst in range(3):
                schedule.start(cycle, number, rng.randrange(512), rng.choice([16, 256]))
                end = cycle if burst == 0 else cycle + 1
                schedule.end(end, number, end - cycle + 1, 0, rng.randint(0, 1))
                number = (number + 1) & 0xFF
                cycle = end + 1

        # Reset between pulses once
        if index == pulses // 2:
            for r in range(cycle + 3, cycle + 7):
                schedule.resets.add(r)
            cycle += 10
    return schedule, cycle + LATENCY + 8


def build_normalizer():
    """Return a schedule whose state words take every bit length that the normalizer can see.

    Each pulse starts with a window whose amplitude is swept over 0 and the powers of two with their
    neighbours below, at a stride of 16 and of 256, and a second window of the same or twice that amplitude,
    and goes on with amplitudes 1, 4095 and 7. Two windows of amplitude 0 leave the second moment at 1, its
    length below the mantissa's 16 bits, and first amplitudes of 2 and 3 at a stride of 16 give it a length
    of 18, where the shift is 2. Every window's phase misses the prediction, so that a wrong mantissa or
    shift changes the estimate.
    """
    rng = random.Random(18)
    schedule = Schedule()
    cycle = 4
    number = 0
    leads = sorted({0} | {1 << k for k in range(12)} | {(1 << k) - 1 for k in range(2, 13)})
    for stride in (16, 256):
        length = 32 if stride == 16 else 256
        for lead, second in [(lead, lead) for lead in leads] + [(lead, min(2 * lead, 4095)) for lead in leads[1:]]:
            weights = [lead, second, 1, 4095, 7]
            phases = window_phases(rng, len(weights), stride, "mid")
            schedule.start(cycle, number, length, stride)
            first = cycle + length - 1
            for w, weight in enumerate(weights):
                schedule.window(first + w * stride, w, phases[w], weight, stride)
            end = first + (len(weights) - 1) * stride + 1
            schedule.end(end, number, end - cycle + 1, len(weights), 0)
            number = (number + 1) & 0xFF
            cycle = end + 3
    return schedule, cycle + LATENCY + 8


# Bit lengths that the normalizer must see in the directed case
# The determinant is the first nonzero amplitude alone until a second one adds at least 65,537 times its own
# amplitude, so lengths 13 to 16 cannot occur. The second moment is 1 until the weight is nonzero, and then at least
# 65,537.
NORMALIZER_LENGTHS = {
    "determinant": set(range(0, 13)) | set(range(17, 53)),
    "second moment": {1} | set(range(17, 43)),
}


def simulate(schedule, total, lengths=None):
    """Run the model over the schedule and return the expected outputs per clock.

    Where lengths is a dictionary, the bit lengths of the determinant and the second moment after each update,
    which the normalizer takes, are added to it.
    """
    fit = FreqFit()
    last = {"phase": 0, "freq": 0}
    outputs = {}
    for cycle in range(total):
        slot = schedule.cycles.get(cycle, {})
        if "window" in slot:
            position, phase, amplitude, _ = slot["window"]
            estimate = fit.update(phase, amplitude)
            last = estimate
            if lengths is not None:
                lengths.setdefault("determinant", set()).add(fit.determinant.bit_length())
                lengths.setdefault("second moment", set()).add(fit.moment2.bit_length())
            outputs.setdefault(cycle + LATENCY, {})["window"] = (position, estimate)
        # Close a one-sample pulse after its own start, and any other pulse before the start
        one_sample = "end" in slot and "start" in slot and slot["end"][0] == slot["start"][0]
        if "end" in slot and not one_sample:
            outputs.setdefault(cycle + LATENCY, {})["end"] = (slot["end"], last["phase"], last["freq"])
        if "start" in slot:
            pulse, length, stride, stride_sq = slot["start"]
            fit.start(stride, stride_sq)
            last = {"phase": 0, "freq": 0}
            outputs.setdefault(cycle + LATENCY, {})["start"] = (pulse, length, stride)
        if one_sample:
            outputs.setdefault(cycle + LATENCY, {})["end"] = (slot["end"], last["phase"], last["freq"])

    # Drop what a reset clears in flight
    for cycle in list(outputs):
        if any(cycle - LATENCY <= r <= cycle - 1 for r in schedule.resets):
            del outputs[cycle]
    return outputs


def write(folder, schedule, outputs, total):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.hex"), "w") as stimulus, \
         open(os.path.join(folder, "expected.hex"), "w") as expected:
        stimulus.write("// written by make_vectors.py\n")
        expected.write("// written by make_vectors.py\n")
        for cycle in range(total):
            slot = schedule.cycles.get(cycle, {})
            word = field(1 if cycle < 3 or cycle in schedule.resets else 0, 1, 0)
            if "window" in slot:
                position, phase, amplitude, stride = slot["window"]
                word |= field(1, 1, 1) | field(position, 7, 2) | field(phase, 16, 9)
                word |= field(amplitude, 12, 25) | field(stride, 9, 104)
            if "start" in slot:
                pulse, length, stride, stride_sq = slot["start"]
                word |= field(1, 1, 37) | field(pulse, 8, 38) | field(stride, 9, 46) | field(stride_sq, 17, 55)
                word |= field(length, 9, 113)
            if "end" in slot:
                pulse, samples, windows, flags = slot["end"]
                word |= field(1, 1, 72) | field(pulse, 8, 73) | field(samples, 12, 81)
                word |= field(windows, 8, 93) | field(flags, 2, 101)
            word |= field(1 if cycle == total - 1 else 0, 1, 127)
            stimulus.write("%032x\n" % word)

            out = outputs.get(cycle, {})
            word = field(0 if cycle == 0 else 1, 1, 216)
            if "window" in out:
                position, estimate = out["window"]
                word |= field(1, 1, 0) | field(position, 7, 1) | field(estimate["measured"], 16, 8)
                word |= field(estimate["amplitude"], 12, 24) | field(estimate["residual"], 12, 36)
                word |= field(estimate["phase"], 32, 48) | field(estimate["freq"], 32, 80)
            if "start" in out:
                pulse, length, stride = out["start"]
                word |= field(1, 1, 112) | field(pulse, 8, 113)
                word |= field(length, 9, 217) | field(stride, 9, 226)
            if "end" in out:
                (pulse, samples, windows, flags), phase, freq = out["end"]
                word |= field(1, 1, 121) | field(pulse, 8, 122) | field(samples, 12, 130)
                word |= field(windows, 8, 142) | field(flags, 2, 150)
                word |= field(phase, 32, 152) | field(freq, 32, 184)
            expected.write("%064x\n" % word)


def main():
    parser = argparse.ArgumentParser(description="Write fit unit vectors from the model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pulses", type=int, default=24)
    parser.add_argument("--case", choices=["normalizer"], help="directed case in place of a random seed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Write the directed case, and stop if it no longer reaches every length that it is meant to
    if args.case == "normalizer":
        schedule, total = build_normalizer()
        lengths = {}
        outputs = simulate(schedule, total, lengths)
        for name, wanted in NORMALIZER_LENGTHS.items():
            missing = sorted(wanted - lengths[name])
            print("make_vectors: %s lengths %s" % (name, spans(lengths[name])))
            if missing:
                sys.exit("make_vectors: the normalizer case misses %s lengths %s" % (name, spans(missing)))
        write(args.out, schedule, outputs, total)
        windows = sum(1 for slot in schedule.cycles.values() if "window" in slot)
        print("make_vectors: normalizer case, %d windows, %d clocks" % (windows, total))
        return

    schedule, total = build(args.seed, args.pulses)
    outputs = simulate(schedule, total)
    write(args.out, schedule, outputs, total)
    windows = sum(1 for slot in schedule.cycles.values() if "window" in slot)
    print("make_vectors: seed %d, %d pulses, %d windows, %d clocks" % (args.seed, args.pulses, windows, total))


def spans(values):
    """Return sorted integers as runs, such as 0-12 17-52."""
    runs = []
    for value in sorted(values):
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return " ".join(str(low) if low == high else "%d-%d" % (low, high) for low, high in runs)


if __name__ == "__main__":
    main()
