#!/usr/bin/env python3
# Correlator and window bank unit stimulus

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from pca_model.correlator import product  # noqa: E402
from pca_model.window_bank import windows  # noqa: E402

CORR_LAT = 2
BANK_LAT = 3

# Low half widths of release 2.0's split accumulators, from the specification
LOW_WIDTHS = {"re": 18, "im": 18, "es": 17, "er": 21}
DIRECTED_WINDOWS = 24


def pack(fields):
    """Pack (value, width) pairs, first pair in the low bits."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << shift
        shift += width
    return word


def legal_pairs(acc_count):
    pairs = []
    for length in range(32, 257):
        for stride in range(16, 257):
            if length <= acc_count * stride:
                pairs.append((length, stride))
    return pairs


def corner_pairs(acc_count):
    corners = [(32, 16), (256, 256), (48, 16), (32, 256), (256, 16 if acc_count == 16 else 32)]
    corners.append((acc_count * 16, 16) if acc_count * 16 <= 256 else (256, 16))
    return [(length, stride) for length, stride in corners if length <= acc_count * stride]


def sample_values(style, rng):
    if style == "max":
        return -2048, -2048, -32768, -32768
    if style == "extreme":
        return (rng.choice((-2048, 2047)), rng.choice((-2048, 2047)),
                rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))
    return (rng.randint(-2048, 2047), rng.randint(-2048, 2047),
            rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def directed_plans(acc_count):
    """Pulses whose windows each restart their accumulator in the clock after they end."""
    plans = []
    for stride in (16, 32):
        length = acc_count * stride
        if length <= 256:
            plans.append(dict(length=length, stride=stride, samples=length + (DIRECTED_WINDOWS - 1) * stride,
                              style="carry", gaps=False, ending="last", idle=4))
    return plans


def carries(prior, value):
    """Tell whether adding value to the prior sums carries out of every low half."""
    for key, width in LOW_WIDTHS.items():
        mask = (1 << width) - 1
        if (prior[key] & mask) + (value[key] & mask) <= mask:
            return False
    return True


def carry_sample(products, length, stride, index, rng):
    """Draw a sample that ends its window with a carry pending in every sum."""
    first = index - length + 1
    prior = {key: sum(sample[key] for sample in products[first:index]) for key in LOW_WIDTHS}
    for _ in range(100000):
        values = sample_values("random", rng)
        if carries(prior, product(*values)):
            return values
    raise RuntimeError(f"make_stimulus: no sample ends the window at index {index} with every carry pending")


def plan_pulses(count, acc_count, rng):
    """Choose shape, size, gaps, values and ending of each pulse."""
    corners = corner_pairs(acc_count)
    pairs = legal_pairs(acc_count)
    plans = directed_plans(acc_count)
    for number in range(count):
        length, stride = corners[number % len(corners)] if number < 2 * len(corners) else rng.choice(pairs)
        kind = rng.random()
        if kind < 0.25:
            samples = 32
        elif kind < 0.4:
            samples = 2048
        elif kind < 0.55:
            samples = rng.randint(1, 64)
        else:
            samples = rng.randint(32, 2048)

        # Put a window finish on the last sample now and then
        if rng.random() < 0.2 and samples >= length:
            samples = length + stride * rng.randint(0, (samples - length) // stride)

        style = rng.choice(("random", "random", "extreme", "max")) if number >= 2 else ("max", "extreme")[number]
        gaps = rng.random() < 0.2
        ending = rng.choice(("last", "last", "marker", "late"))
        idle = 0 if rng.random() < 0.6 else rng.randint(1, 40)
        plans.append(dict(length=length, stride=stride, samples=samples, style=style,
                          gaps=gaps, ending=ending, idle=idle))
    plans[-1]["ending"] = "last"
    return plans


def build(count, acc_count, seed):
    rng = random.Random(seed)
    plans = plan_pulses(count, acc_count, rng)
    cycles = [dict() for _ in range(8)]
    pending_end = None
    expected_windows = []
    directed = 0

    for number, plan in enumerate(plans):
        pulse = number & 0xFF
        products = []
        finish_cycles = []
        start = dict(start=1, start_pulse=pulse, length=plan["length"], stride=plan["stride"],
                     stride_sq=plan["stride"] * plan["stride"])

        # Keep two ends out of one clock
        if plan["samples"] == 1 and pending_end is not None and plan["ending"] == "last":
            plan["ending"] = "late"

        # Send the samples, with a pending end in the first clock
        index = 0
        while index < plan["samples"]:
            beat = dict()
            if plan["gaps"] and index > 0 and rng.random() < 0.15:
                cycles.append(beat)
                continue
            # End each directed window with a carry pending in every low half
            ends_window = (index >= plan["length"] - 1 and (index - plan["length"] + 1) % plan["stride"] == 0
                           and (index - plan["length"] + 1) // plan["stride"] < 128)
            if plan["style"] == "carry" and ends_window:
                si, sq, ri, rq = carry_sample(products, plan["length"], plan["stride"], index, rng)
                directed += 1
            else:
                si, sq, ri, rq = sample_values("random" if plan["style"] == "carry" else plan["style"], rng)
            beat.update(valid=1, index=index, i=si, q=sq, ri=ri, rq=rq,
                        first=int(index == 0), last=0)
            if index == 0:
                beat.update(start)
                if pending_end is not None:
                    beat.update(pending_end)
                    pending_end = None
            products.append(product(si, sq, ri, rq))
            finish_cycles.append(len(cycles))
            cycles.append(beat)
            index += 1

        end = dict(end=1, end_pulse=pulse, samples=plan["samples"],
                   flags=0, windows=0)
        results = windows(products, plan["length"], plan["stride"])
        end["windows"] = len(results)
        for result in results:
            last_index = result["position"] * plan["stride"] + plan["length"] - 1
            expected_windows.append((finish_cycles[last_index], result))

        if plan["ending"] == "last":
            cycles[finish_cycles[-1]]["last"] = 1
            cycles[finish_cycles[-1]].update(end)
        elif plan["ending"] == "marker" and number + 1 < len(plans):
            end["flags"] = 2
            pending_end = end
        else:
            end["flags"] = 1
            for _ in range(rng.randint(1, 5)):
                cycles.append(dict())
            cycles[-1].update(end)

        for _ in range(plan["idle"]):
            cycles.append(dict())

    for _ in range(40):
        cycles.append(dict())
    return cycles, expected_windows, directed


def stimulus_word(beat):
    return pack([
        (beat.get("valid", 0), 1), (beat.get("first", 0), 1), (beat.get("last", 0), 1),
        (beat.get("start", 0), 1), (beat.get("end", 0), 1), (beat.get("index", 0), 11),
        (beat.get("i", 0), 12), (beat.get("q", 0), 12), (beat.get("ri", 0), 16), (beat.get("rq", 0), 16),
        (beat.get("start_pulse", 0), 8), (beat.get("length", 0), 9), (beat.get("stride", 0), 9),
        (beat.get("stride_sq", 0) >> 2, 15), (beat.get("end_pulse", 0), 8), (beat.get("samples", 0) & 0xFFF, 12),
        (beat.get("flags", 0), 2)])


def product_word(cycle, beat):
    valid = beat.get("valid", 0)
    start = beat.get("start", 0)
    end = beat.get("end", 0)
    result = product(beat["i"], beat["q"], beat["ri"], beat["rq"]) if valid else dict(re=0, im=0, es=0, er=0)
    return pack([
        (cycle, 32), (valid, 1), (beat.get("first", 0) * valid, 1), (beat.get("last", 0) * valid, 1),
        (beat.get("index", 0) * valid, 11), (result["re"], 29), (result["im"], 29), (result["es"], 24),
        (result["er"], 32), (start, 1), (beat.get("start_pulse", 0) * start, 8), (beat.get("length", 0) * start, 9),
        (beat.get("stride", 0) * start, 9), ((beat.get("stride_sq", 0) >> 2) * start, 15), (end, 1),
        (beat.get("end_pulse", 0) * end, 8), ((beat.get("samples", 0) & 0xFFF) * end, 12),
        (beat.get("flags", 0) * end, 2)])


def window_word(cycle, result, beat):
    valid = int(result is not None)
    result = result or dict(position=0, re=0, im=0, es=0, er=0)
    start = beat.get("start", 0)
    end = beat.get("end", 0)
    return pack([
        (cycle, 32), (valid, 1), (result["position"], 7), (result["re"], 37), (result["im"], 37),
        (result["es"], 33), (result["er"], 41), (start, 1), (beat.get("start_pulse", 0) * start, 8),
        (beat.get("length", 0) * start, 9), (beat.get("stride", 0) * start, 9),
        ((beat.get("stride_sq", 0) >> 2) * start, 15), (end, 1),
        (beat.get("end_pulse", 0) * end, 8), ((beat.get("samples", 0) & 0xFFF) * end, 12),
        (beat.get("windows", 0) * end, 8), (beat.get("flags", 0) * end, 2)])


def write_memory(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):0{digits}x}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--acc-count", type=int, default=16)
    parser.add_argument("--pulses", type=int, default=60)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    cycles, expected_windows, directed = build(args.pulses, args.acc_count, args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # Write the stimulus and the expected correlator beats
    stimulus = [stimulus_word(beat) for beat in cycles]
    products = [product_word(cycle + CORR_LAT, beat) for cycle, beat in enumerate(cycles)
                if beat.get("valid") or beat.get("start") or beat.get("end")]

    # Write the expected window beats, one per output clock
    finished = {cycle: result for cycle, result in expected_windows}
    results = []
    for cycle, beat in enumerate(cycles):
        result = finished.get(cycle)
        if result is not None or beat.get("start") or beat.get("end"):
            results.append(window_word(cycle + CORR_LAT + BANK_LAT, result, beat))

    write_memory(args.out / "stimulus.hex", stimulus, 35)
    write_memory(args.out / "products.hex", products, 57)
    write_memory(args.out / "windows.hex", results, 66)
    print(f"make_stimulus: {len(cycles)} clocks, {len(products)} product beats, "
          f"{len(expected_windows)} windows, ACC_COUNT {args.acc_count}, seed {args.seed}")
    print(f"make_stimulus: {directed} directed windows end with a carry pending in every low half "
          f"({', '.join(f'{key} {width} bits' for key, width in LOW_WIDTHS.items())}), "
          f"and all but the last of each pulse restart their accumulator in the next clock")


if __name__ == "__main__":
    main()
