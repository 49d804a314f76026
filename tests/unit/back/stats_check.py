#!/usr/bin/env python3
# Statistics unit stimulus and check

"""Write stimulus for stats_tb and check its trace against the model.

stats_check.py generate SCENARIO SEED STIMULUS
stats_check.py check STIMULUS TRACE
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from pca_model.stats import Stats  # noqa: E402

FIELDS = ("reset", "valid", "position", "residual", "amplitude", "start", "end", "arm", "pulses", "read", "address")
READ_LATENCY_MAX = 10


def idle():
    return dict.fromkeys(FIELDS, 0)


class Schedule:
    def __init__(self):
        self.cycles = []

    def at(self, cycle):
        while len(self.cycles) <= cycle:
            self.cycles.append(idle())
        return self.cycles[cycle]

    def write(self, path):
        with open(path, "w") as stream:
            for line in self.cycles:
                stream.write(" ".join(str(line[name]) for name in FIELDS) + "\n")


def random_residual(rng):
    return rng.choice([-2048, 2047, -1, 0, 1, rng.randint(-2048, 2047), rng.randint(-2048, 2047)])


def random_amplitude(rng):
    return rng.choice([0, 4095, 1, rng.randint(0, 4095), rng.randint(0, 4095)])


# Place one pulse with its windows and return the clock of its end
def add_pulse(schedule, rng, begin, windows, spacing, positions=None):
    schedule.at(begin)["start"] = 1
    cycle = begin + rng.randint(16, 40)
    for index in range(windows):
        line = schedule.at(cycle)
        line["valid"] = 1
        line["position"] = positions[index] if positions else index
        line["residual"] = random_residual(rng) & 0xFFF
        line["amplitude"] = random_amplitude(rng)
        if index < windows - 1:
            cycle += spacing()
    end = cycle + rng.choice([0, 0, 1, 3, 7]) if windows else cycle
    schedule.at(end)["end"] = 1
    return end


def add_reads(schedule, rng, first, last, chance):
    for cycle in range(first, last):
        if rng.random() < chance:
            line = schedule.at(cycle)
            line["read"] = 1
            line["address"] = rng.randrange(512)


def scenario_random(rng):
    schedule = Schedule()
    for cycle in range(4):
        schedule.at(cycle)["reset"] = 1
    cycle = 8
    schedule.at(cycle)["arm"] = 1
    schedule.at(cycle)["pulses"] = 5
    cycle += 3
    for pulse in range(40):
        windows = rng.choice([0, 1, 3, 8, 20, 128 if pulse in (5, 30) else 12])
        spacing = (lambda: 16) if rng.random() < 0.5 else (lambda: rng.randint(16, 40))
        positions = None
        if rng.random() < 0.3:
            positions = sorted(rng.sample(range(128), windows))
        end = add_pulse(schedule, rng, cycle, windows, spacing, positions)
        cycle = end + rng.choice([0, 1, 1, 2, 17])

        # Arm again now and then, also in the clock of a start and during a run
        if rng.random() < 0.25:
            arm_cycle = rng.choice([cycle, end, end - rng.randint(0, 30)])
            line = schedule.at(max(arm_cycle, 5))
            line["arm"] = 1
            line["pulses"] = rng.choice([0, 1, 2, 4, 300, 511, 256, 3])

        # Reset once in mid-traffic
        if pulse == 25:
            reset_cycle = end - 5
            for offset in range(3):
                schedule.at(reset_cycle + offset)["reset"] = 1
            schedule.at(reset_cycle + 6)["arm"] = 1
            schedule.at(reset_cycle + 6)["pulses"] = 6
    add_reads(schedule, rng, 5, cycle, 0.12)

    # Read the words of a window while it is being updated
    for index, line in enumerate(list(schedule.cycles)):
        if line["valid"] and rng.random() < 0.5:
            target = schedule.at(index + rng.randint(-4, 6))
            target["read"] = 1
            target["address"] = rng.choice([0, 1, 256, 257]) + 2 * line["position"]

    # Sweep every word at the end
    for address in range(512):
        line = schedule.at(cycle + 2 + address)
        line["read"] = 1
        line["address"] = address
    schedule.at(cycle + 2 + 512 + 6000)
    return schedule


def scenario_long(rng):
    schedule = Schedule()
    for cycle in range(4):
        schedule.at(cycle)["reset"] = 1
    schedule.at(6)["arm"] = 1
    schedule.at(6)["pulses"] = 0
    cycle = 10
    for pulse in range(300):
        positions = sorted(rng.sample(range(128), 2)) if pulse % 7 else [0, 127]
        end = add_pulse(schedule, rng, cycle, 2, lambda: 16, positions)
        cycle = end + rng.choice([0, 1, 5])
    add_reads(schedule, rng, 10, cycle, 0.05)
    for address in range(512):
        line = schedule.at(cycle + 2 + address)
        line["read"] = 1
        line["address"] = address
    schedule.at(cycle + 2 + 512 + 6000)
    return schedule


SCENARIOS = {"random": scenario_random, "long": scenario_long}


def read_stimulus(path):
    lines = []
    with open(path) as stream:
        for text in stream:
            values = [int(word) for word in text.split()]
            lines.append(dict(zip(FIELDS, values)))
    return lines


def read_trace(path):
    status = {}
    requests = []
    answers = []
    port = {}
    with open(path) as stream:
        for text in stream:
            words = text.split()
            kind = words[0]
            values = [int(word) for word in words[1:]]
            if kind == "S":
                status[values[0]] = tuple(values[1:])
            elif kind == "R":
                requests.append(values)
            elif kind == "A":
                answers.append(values)
            elif kind == "C":
                requests.pop()
            elif kind == "P":
                port[values[0]] = tuple(values[1:])
    return status, requests, answers, port


def check(stimulus_path, trace_path):
    lines = read_stimulus(stimulus_path)
    status, requests, answers, port = read_trace(trace_path)
    errors = []

    # Pair each read with its answer
    if len(requests) != len(answers):
        errors.append(f"{len(requests)} reads but {len(answers)} answers")
    pairs = list(zip(requests, answers))
    for (request_cycle, address), (answer_cycle, _) in pairs:
        if not 0 < answer_cycle - request_cycle <= READ_LATENCY_MAX:
            errors.append(f"read at {request_cycle} answered at {answer_cycle}")
    open_reads = {}
    starts = {}
    for index, ((request_cycle, _), (answer_cycle, _)) in enumerate(pairs):
        starts.setdefault(request_cycle, []).append(index)
    allowed = [set() for _ in pairs]

    model = Stats()
    jobs = []
    checked = 0
    latencies = []
    for cycle, line in enumerate(lines):
        # Compare the status of this clock with the model after earlier clocks
        expected = (int(model.armed), int(model.running), int(model.done), model.count)
        if cycle in status and cycle >= 5 and status[cycle] != expected:
            errors.append(f"clock {cycle}: status {status[cycle]} expected {expected}")
        checked += 1

        # Note every value an open read may legally return
        for index in starts.get(cycle, []):
            open_reads[index] = pairs[index][1][0]
        for index in list(open_reads):
            address = pairs[index][0][1]
            allowed[index].add(model.read(address))
            if open_reads[index] <= cycle:
                del open_reads[index]

        if line["reset"]:
            model = Stats()
            continue

        # Apply the events in the hardware's order
        if line["valid"]:
            if model.running:
                jobs.append((cycle, line["position"]))
            model.window(line["position"], line["residual"], line["amplitude"])
        if line["end"]:
            model.end_event()
        if line["arm"]:
            model.arm(line["pulses"])
        if line["start"]:
            model.start_event()

    # Check each read against the states it overlapped
    for index, ((request_cycle, address), (answer_cycle, data)) in enumerate(pairs):
        latencies.append(answer_cycle - request_cycle)
        if data not in allowed[index]:
            errors.append(f"read {address:#x} at {request_cycle}: {data:#x} not in {sorted(hex(v) for v in allowed[index])}")

    # Check the port-0 schedule of every window
    busy = set()
    resets = {cycle for cycle, line in enumerate(lines) if line["reset"]}
    for cycle, position in jobs:
        if any(cycle + offset in resets for offset in range(5)):
            busy.update(cycle + offset for offset in range(1, 6))
            continue
        plan = {1: (0, 2 * position), 2: (0, 2 * position + 1), 4: (1, 2 * position), 5: (1, 2 * position + 1)}
        for offset, (write, address) in plan.items():
            seen = port.get(cycle + offset)
            if seen != (1, 1, write, address):
                errors.append(f"window at {cycle}: clock +{offset} port {seen} expected {(1, 1, write, address)}")
            busy.add(cycle + offset)
    for cycle, (phase, amplitude, write, _) in port.items():
        if cycle not in busy and (write or (phase and amplitude)):
            errors.append(f"clock {cycle}: port 0 {port[cycle]} outside any window")

    nonzero = sum(1 for _, (_, data) in pairs if data)
    racing = sum(1 for values in allowed if len(values) > 1)
    print(f"stats_check: {checked} clocks, {len(jobs)} updates, {len(pairs)} reads, {nonzero} nonzero, "
          f"{racing} racing an update "
          f"(latency {min(latencies, default=0)} to {max(latencies, default=0)}), final count {model.count}, "
          f"done {int(model.done)}")
    for error in errors[:20]:
        print("stats_check: " + error)
    print("stats_check: " + ("PASS" if not errors else f"FAIL ({len(errors)} errors)"))
    return 0 if not errors else 1


def main():
    if sys.argv[1] == "generate":
        rng = random.Random(int(sys.argv[3]))
        SCENARIOS[sys.argv[2]](rng).write(sys.argv[4])
        return 0
    return check(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    sys.exit(main())
