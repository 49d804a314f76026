#!/usr/bin/env python3
# Register file stimulus and check

"""Write stimulus for regs_tb and check its trace against the model.

regs_check.py generate SCENARIO SEED STIMULUS
regs_check.py check STIMULUS TRACE
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from pca_model.regs import Regs, ReferenceWords  # noqa: E402

READ, WRITE, WRITE_WITH_EVENT, RESET_IN_ACCESS, EVENT, STATS_STATUS, RESET, WAIT, EVENTS = range(9)
REGISTER_ADDRESSES = list(range(0, 16)) + [0x10, 0x0105, 0x1000, 0x1001, 0x17FF, 0x1800, 0x0FFF, 0x2000, 0x2001,
                                           0x20FF, 0x2100, 0x21FF, 0x2200, 0x4005, 0x8001, 0xFFFF]


class FakeStats:
    """Stands for the statistics unit as the testbench drives it."""

    def __init__(self):
        self.armed = 0
        self.running = 0
        self.done = 0
        self.count = 0
        self.arms = []

    def arm(self, pulses):
        self.arms.append(pulses)

    def read(self, addr9):
        return 0xA5000000 ^ (addr9 & 0x1FF)


def fake_reference():
    reference = ReferenceWords()
    reference.words = [(index * 0x9E3779B9) & 0xFFFFFFFF for index in range(2048)]
    return reference


def random_address(rng):
    return rng.choice([rng.choice(REGISTER_ADDRESSES), rng.randrange(9), rng.randrange(0x1000, 0x1800),
                       rng.randrange(0x2000, 0x2200), rng.randrange(0x10000)])


def random_data(rng):
    return rng.choice([0, 0xFFFFFFFF, 1, 2, 3, 0x100, 0x200, 0x400, 0x700, 16, 32, 256, 257, 511,
                       rng.randrange(512), rng.getrandbits(32), window_pair(rng), window_pair(rng)])


# Give a WINDOW word, S in bits 24:16 and L in bits 8:0, with other bits set at times
def window_pair(rng):
    length = rng.choice([32, 64, 256, rng.randrange(512)])
    stride = rng.choice([16, 17, 255, 256, 511, rng.randrange(512)])
    noise = rng.choice([0, 0, rng.getrandbits(32) & 0xFE00FE00])
    return (stride << 16) | length | noise


def scenario_random(rng):
    operations = []
    for _ in range(3000):
        choice = rng.random()
        if choice < 0.35:
            operations.append((READ, random_address(rng), 0, 0, 0))
        elif choice < 0.65:
            operations.append((WRITE, random_address(rng), random_data(rng), 0, 0))
        elif choice < 0.72:
            address = rng.choice([5, 6, 5, 6, 1])
            operations.append((WRITE_WITH_EVENT, address, random_data(rng), rng.randrange(4), 0))
        elif choice < 0.75:
            address = rng.choice([0, 5, 7, 0x1234, 0x2003, 0x9999, 2, 3, 4])
            operations.append((RESET_IN_ACCESS, address, int(address < 8 and rng.random() < 0.5), random_data(rng),
                               rng.randint(0, 6)))
        elif choice < 0.88:
            operations.append((EVENT, rng.randrange(4), 0, 0, 0))
        elif choice < 0.92:
            operations.append((STATS_STATUS, rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(512)))
        elif choice < 0.94:
            operations.append((RESET, rng.randint(1, 5), int(rng.random() < 0.5), random_address(rng), 0))
        else:
            operations.append((WAIT, rng.randint(1, 20), 0, 0, 0))

    # Write pairs to WINDOW and check that 0x0003 answers bad address and changes neither
    for _ in range(40):
        operations.append((WRITE, 2, window_pair(rng), 0, 0))
        operations.append((READ, 2, 0, 0, 0))
        operations.append((WRITE, 3, window_pair(rng), 0, 0))
        operations.append((READ, 3, 0, 0, 0))
        operations.append((READ, 2, 0, 0, 0))

    # Saturate the drop count, read it, clear it
    operations.append((EVENTS, 3, 65540, 0, 0))
    operations.append((READ, 6, 0, 0, 0))
    operations.append((WRITE_WITH_EVENT, 6, 0, 3, 0))
    operations.append((READ, 6, 0, 0, 0))
    operations.append((EVENTS, 2, 300, 0, 0))
    operations.append((READ, 7, 0, 0, 0))
    return operations


SCENARIOS = {"random": scenario_random}


def apply_event(model, kind):
    if kind == 0:
        model.config_error()
    elif kind == 1:
        model.marker_error()
    elif kind == 2:
        model.pulse_ended()
    else:
        model.record_dropped()


def check(stimulus_path, trace_path):
    with open(stimulus_path) as stream:
        operations = [tuple(int(word) for word in text.split()) for text in stream]
    responses = []
    arms = []
    with open(trace_path) as stream:
        for text in stream:
            words = text.split()
            if words[0] == "X":
                responses.append(None if words[1] == "reset" else [int(word) for word in words[1:]])
            elif words[0] == "M":
                arms.append(int(words[1]))

    stats = FakeStats()
    model = Regs(stats=stats, reference=fake_reference())
    errors = []
    accesses = 0
    refused = 0

    def expect(operation, expected_status, expected_data):
        nonlocal accesses
        if not responses:
            errors.append(f"{operation}: no response")
            return None
        response = responses.pop(0)
        accesses += 1
        if response is None:
            return None
        write, address, data, status, rdata, enable, length, stride, stride_sq, pulses = response
        if (status, rdata) != (expected_status, expected_data):
            errors.append(f"{operation}: status {status} data {rdata:#x}, expected {expected_status} {expected_data:#x}")
        # Compare the square on bits 16 to 2, which are all that the unit sends on
        configuration = (model.enable, model.length, model.stride, model.stride_sq >> 2, model.pulses)
        if (enable, length, stride, stride_sq, pulses) != configuration:
            errors.append(f"{operation}: configuration {(enable, length, stride, stride_sq, pulses)} "
                          f"expected {configuration}")
        return response

    for operation in operations:
        kind, first, second, third, fourth = operation
        if kind == READ:
            status, data = model.read(first)
            expect(operation, status, data)
        elif kind == WRITE:
            status = model.write(first, second)
            expect(operation, status, 0)
        elif kind == WRITE_WITH_EVENT:
            status = model.write(first, second)
            apply_event(model, third)
            expect(operation, status, 0)
        elif kind == RESET_IN_ACCESS:
            response = responses[0] if responses else None
            if response is None:
                responses.pop(0)
                model.reset()
                refused += 1
            elif second:
                status = model.write(first, third)
                expect(operation, status, 0)
            else:
                status, data = model.read(first)
                expect(operation, status, data)
        elif kind == EVENT:
            apply_event(model, first)
        elif kind == STATS_STATUS:
            stats.armed, stats.running, stats.done, stats.count = first, second, third, fourth
        elif kind == RESET:
            model.reset()
            if second:
                expect(operation, 1, 0)
                refused += 1
        elif kind == EVENTS:
            for _ in range(second):
                apply_event(model, first)

    if responses:
        errors.append(f"{len(responses)} responses left over")
    if arms != stats.arms:
        errors.append(f"run requests {arms[:10]} expected {stats.arms[:10]}")
    print(f"regs_check: {len(operations)} operations, {accesses} accesses, {refused} refused after reset, "
          f"{len(arms)} run requests, drop count {model.drop_count}, pulse count {model.pulse_count}")
    for error in errors[:20]:
        print("regs_check: " + error)
    print("regs_check: " + ("PASS" if not errors else f"FAIL ({len(errors)} errors)"))
    return 0 if not errors else 1


def main():
    if sys.argv[1] == "generate":
        rng = random.Random(int(sys.argv[3]))
        with open(sys.argv[4], "w") as stream:
            for operation in SCENARIOS[sys.argv[2]](rng):
                stream.write(" ".join(str(value) for value in operation) + "\n")
        return 0
    return check(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    sys.exit(main())
