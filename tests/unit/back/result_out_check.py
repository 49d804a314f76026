#!/usr/bin/env python3
# Output unit stimulus and check

"""Write stimulus for result_out_tb and check its trace against the model.

result_out_check.py generate SCENARIO SEED STIMULUS
result_out_check.py check STIMULUS TRACE
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from pca_model.result_out import OutputFifo  # noqa: E402

FIELDS = ("reset", "valid", "position", "measured", "amplitude", "residual", "phase", "freq", "start", "start_pulse",
          "end", "end_pulse", "samples", "windows", "flags", "end_phase", "end_freq", "tready", "res_valid", "es", "er", "start_length", "start_stride")
FIT_LATENCY = 16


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


def word(rng, bits):
    return rng.choice([0, (1 << bits) - 1, rng.getrandbits(bits), rng.getrandbits(bits)])


# Mark a pulse start with its window pair, which reaches every bit of both fields
def add_start(schedule, rng, cycle, number):
    line = schedule.at(cycle)
    line["start"] = 1
    line["start_pulse"] = number
    line["start_length"] = rng.choice([32, 64, 256, rng.randrange(512)])
    line["start_stride"] = rng.choice([16, 32, 256, rng.randrange(512)])


# Place one pulse and return the clock of its end
# A pulse with no window ends in the clock of its start, so its end flag 1 is clear. An end in the clock of
# the next start is the end by a start marker, with end flag 1 set.
def add_pulse(schedule, rng, begin, number, windows, spacing, by_start=False):
    add_start(schedule, rng, begin, number)
    cycle = begin + rng.randint(16, 40)
    for index in range(windows):
        line = schedule.at(cycle)
        line["valid"] = 1
        line["position"] = index & 0x7F
        line["measured"] = word(rng, 16)
        line["amplitude"] = word(rng, 12)
        line["residual"] = word(rng, 12)
        line["phase"] = word(rng, 32)
        line["freq"] = word(rng, 32)

        # Give the energies one fit latency before the window
        energies = schedule.at(cycle - FIT_LATENCY)
        energies["res_valid"] = 1
        energies["es"] = word(rng, 33)
        energies["er"] = word(rng, 41)
        if index < windows - 1:
            cycle += spacing()
    end = cycle + rng.choice([0, 0, 1, 2, 5]) if windows else begin
    line = schedule.at(end)
    line["end"] = 1
    line["end_pulse"] = number
    line["samples"] = rng.randint(1, 2048) & 0xFFF
    line["windows"] = windows & 0xFF
    line["flags"] = rng.randrange(2) if end == begin else rng.randrange(4)
    if by_start:
        line["flags"] |= 2
    line["end_phase"] = word(rng, 32)
    line["end_freq"] = word(rng, 32)
    return end


def scenario_stall(rng):
    schedule = Schedule()
    for cycle in range(4):
        schedule.at(cycle)["reset"] = 1
    cycle = 6
    number = 0
    for pulse in range(60):
        if rng.random() < 0.15:
            # Send a burst of one-sample pulses, one end per clock
            if schedule.at(cycle)["end"]:
                cycle += 1
            for _ in range(rng.randint(2, 12)):
                end = add_pulse(schedule, rng, cycle, number, 0, lambda: 16)
                number = (number + 1) & 0xFF
                cycle = end + 1
            continue
        windows = rng.choice([1, 2, 5, 16, 40])
        spacing = (lambda: 16) if rng.random() < 0.6 else (lambda: rng.randint(16, 30))
        gap = rng.choice([0, 0, 1, 1, 3, 20])
        end = add_pulse(schedule, rng, cycle, number, windows, spacing, by_start=gap == 0)
        number = (number + 1) & 0xFF
        cycle = end + gap
        if pulse == 40:
            for offset in range(2):
                schedule.at(end - 9 + offset)["reset"] = 1
    last = cycle + 2000

    # Hold tready low for long spells, then toggle it, then leave it high
    cycle = 0
    while cycle < last:
        mode = rng.choice(["low", "high", "random", "random"])
        length = rng.randint(20, 600)
        for offset in range(length):
            line = schedule.at(cycle + offset)
            if mode == "high":
                line["tready"] = 1
            elif mode == "random":
                line["tready"] = int(rng.random() < 0.5)
        cycle += length
    for offset in range(200):
        schedule.at(cycle + offset)["tready"] = 1
    return schedule


# Place a window record with its energies one fit latency before it
def add_window(schedule, rng, cycle, position):
    line = schedule.at(cycle)
    line["valid"] = 1
    line["position"] = position & 0x7F
    line["measured"] = word(rng, 16)
    line["amplitude"] = word(rng, 12)
    line["residual"] = word(rng, 12)
    line["phase"] = word(rng, 32)
    line["freq"] = word(rng, 32)
    energies = schedule.at(cycle - FIT_LATENCY)
    energies["res_valid"] = 1
    energies["es"] = word(rng, 33)
    energies["er"] = word(rng, 41)


# Place a pulse record with no window
def add_end(schedule, rng, cycle, number):
    line = schedule.at(cycle)
    line["end"] = 1
    line["end_pulse"] = number
    line["samples"] = rng.randint(1, 2048)
    line["windows"] = 0
    line["flags"] = rng.randrange(4)
    line["end_phase"] = word(rng, 32)
    line["end_freq"] = word(rng, 32)


def scenario_fill(rng):
    """Fill the FIFO to each occupancy from 26 to 32 beats with the host
    stalled, then offer a window record and a pulse record, in both orders."""
    schedule = Schedule()
    for cycle in range(4):
        schedule.at(cycle)["reset"] = 1
    cycle = 20
    number = 0
    for windows in range(11):
        for pulses in range(17):
            # The first beat moves to the output register, so the FIFO keeps one beat less
            held = 3 * windows + 2 * pulses - 1
            if not 26 <= held <= 32:
                continue
            for window_first in (True, False):
                add_start(schedule, rng, cycle, number)
                cycle += FIT_LATENCY
                last_window = cycle - FIT_LATENCY
                for index in range(windows):
                    add_window(schedule, rng, cycle, index)
                    last_window = cycle
                    cycle += FIT_LATENCY
                for _ in range(pulses):
                    add_end(schedule, rng, cycle, number)
                    cycle += 1

                # Offer both kinds at the held occupancy, with no window in the clock after an end
                cycle = max(cycle + 1, last_window + FIT_LATENCY)
                if window_first:
                    add_window(schedule, rng, cycle, windows)
                    add_end(schedule, rng, cycle + 1, number)
                else:
                    add_end(schedule, rng, cycle, number)
                    add_window(schedule, rng, cycle + 2, windows)
                cycle += 4

                # Drain the FIFO before the next round
                for offset in range(120):
                    schedule.at(cycle + offset)["tready"] = 1
                cycle += 120
                number = (number + 1) & 0xFF
    return schedule


def scenario_host_stall(rng):
    """Stall the host from an empty FIFO, then offer a pulse record P1, a pulse of
    window records at the minimum stride and its pulse record P2. With ten windows,
    one beat of P1 has moved to the output register, the FIFO counts 1 + 30 = 31
    beats when P2 is offered, and P2 is dropped. With nine it counts 28 and P2 is
    admitted. The clocks at which a drop is due are returned beside the schedule."""
    schedule = Schedule()
    drops = []
    for cycle in range(4):
        schedule.at(cycle)["reset"] = 1
    cycle = 10
    number = 0
    for windows in (10, 9):
        for end_delay in (0, 1, 5):
            # Send P1 for a pulse with no window, into the empty FIFO
            add_start(schedule, rng, cycle, number)
            add_end(schedule, rng, cycle, number)
            schedule.at(cycle)["flags"] &= 1
            number = (number + 1) & 0xFF

            # Send the window records at the minimum stride, with their energies a fit latency ahead
            add_start(schedule, rng, cycle + 2, number)
            window = cycle + 2 + 2 * FIT_LATENCY
            for index in range(windows):
                add_window(schedule, rng, window, index)
                window += 16
            last_window = window - 16

            # Send P2, offered in the clock after its end
            end = last_window + end_delay
            add_end(schedule, rng, end, number)
            schedule.at(end)["windows"] = windows
            schedule.at(end)["flags"] &= 1
            number = (number + 1) & 0xFF
            if windows == 10:
                drops.append(end + 2)

            # Drain the FIFO with the host ready
            cycle = end + 8
            for offset in range(60):
                schedule.at(cycle + offset)["tready"] = 1
            cycle += 70

    # Reset with a beat on the port and the host stalled, for two clocks and for one
    # The port must drop the beat at once, and after the short reset the unit's own
    # synchronizer releases a clock after the domain.
    for length in (2, 1):
        add_start(schedule, rng, cycle, number)
        window = cycle + 2 * FIT_LATENCY
        for index in range(3):
            add_window(schedule, rng, window, index)
            window += 16
        for offset in range(length):
            schedule.at(window + offset)["reset"] = 1
        number = (number + 1) & 0xFF
        cycle = window + length
        add_start(schedule, rng, cycle, number)
        add_end(schedule, rng, cycle, number)
        schedule.at(cycle)["flags"] &= 1
        for offset in range(2, 40):
            schedule.at(cycle + offset)["tready"] = 1
        number = (number + 1) & 0xFF
        cycle += 50
    return schedule, drops


def scenario_stride16(rng):
    """Send long pulses of window records at the minimum stride while the host
    takes fewer beats than arrive, so that the FIFO fills and records are dropped
    at every occupancy, with new energies in each window's clock."""
    schedule = Schedule()
    for cycle in range(4):
        schedule.at(cycle)["reset"] = 1
    cycle = 10
    number = 0
    for pulse in range(10):
        windows = rng.randint(20, 60)
        add_start(schedule, rng, cycle, number)
        window = cycle + 2 * FIT_LATENCY
        for index in range(windows):
            add_window(schedule, rng, window, index)
            window += 16
        end = window - 16 + rng.choice([0, 0, 1, 2])
        add_end(schedule, rng, end, number)
        schedule.at(end)["windows"] = windows
        schedule.at(end)["flags"] &= 1
        number = (number + 1) & 0xFF
        cycle = end + rng.choice([1, 3, 20])
    last = cycle + 2 * FIT_LATENCY

    # Take one beat in every few clocks, or stall, or take at random
    cycle = 0
    while cycle < last:
        mode = rng.choice(["sparse", "sparse", "low", "random"])
        length = rng.randint(40, 400)
        period = rng.randint(4, 9)
        for offset in range(length):
            line = schedule.at(cycle + offset)
            if mode == "sparse":
                line["tready"] = int(offset % period == 0)
            elif mode == "random":
                line["tready"] = int(rng.random() < 0.3)
        cycle += length
    for offset in range(200):
        schedule.at(cycle + offset)["tready"] = 1
    return schedule


SCENARIOS = {"stall": scenario_stall, "fill": scenario_fill, "host_stall": scenario_host_stall,
             "stride16": scenario_stride16}


def read_stimulus(path):
    with open(path) as stream:
        return [dict(zip(FIELDS, (int(word) for word in text.split()))) for text in stream]


def check(stimulus_path, trace_path):
    lines = read_stimulus(stimulus_path)
    beats = {}
    drops = set()
    with open(trace_path) as stream:
        for text in stream:
            words = text.split()
            values = [int(word) for word in words[1:]]
            if words[0] == "B":
                beats[values[0]] = tuple(values[1:])
            else:
                drops.add(values[0])

    errors = []
    model = OutputFifo()
    taken = 0
    dropped = 0
    offered = 0
    expected_drop = False
    held = None
    record_beat = 0
    record_length = 0
    pairs = {}
    for cycle, line in enumerate(lines):
        # Compare the port with the model after earlier clocks
        port = None if line["reset"] else model.port()
        seen = beats.get(cycle)
        if port is None:
            if seen is not None:
                errors.append(f"clock {cycle}: beat {seen} where none is due")
        elif seen is None or (seen[1], seen[2]) != (port[0], int(port[1])):
            errors.append(f"clock {cycle}: beat {seen} expected {port[0]:#x} last {int(port[1])}")
        if expected_drop != (cycle in drops):
            errors.append(f"clock {cycle}: drop {cycle in drops} expected {expected_drop}")

        # Check that a beat not taken stays on the port
        if held is not None and not line["reset"] and (seen is None or seen[1:] != held):
            errors.append(f"clock {cycle}: beat changed before it was taken")
        held = seen[1:] if seen is not None and not seen[0] else None

        # Check that every record leaves whole, three beats for a window and two for a pulse
        if seen is not None and seen[0]:
            if record_beat == 0:
                record_length = {1: 3, 2: 2}.get(seen[1] >> 60, 0)
                if record_length == 0:
                    errors.append(f"clock {cycle}: first beat {seen[1]:#x} has no record type")
            record_beat += 1
            if seen[2] != (record_beat == record_length):
                errors.append(f"clock {cycle}: last flag {seen[2]} out of step")
            if seen[2] or record_beat >= 3:
                record_beat = 0

        # Load the energies, whose register has no reset
        energies = (line["es"], line["er"]) if line["res_valid"] else None
        if line["reset"]:
            model.reset()
            if energies is not None:
                model.energies(*energies)
            expected_drop = False
            held = None
            record_beat = 0
            continue
        window = None
        end = None
        if line["valid"]:
            window = {name: line[name] for name in ("position", "measured", "amplitude", "residual", "phase", "freq")}
            offered += 1
        # Name in the pulse record the pair of its own start, which comes in the clock of its end for a pulse
        # with no window
        start_pair = (line["start_length"], line["start_stride"]) if line["start"] else None
        if line["end"]:
            if start_pair is not None and (line["start_pulse"] == line["end_pulse"]) == bool(line["flags"] & 2):
                errors.append(f"clock {cycle}: stimulus ends pulse {line['end_pulse']} with flags {line['flags']} "
                              f"at the start of pulse {line['start_pulse']}")
            if start_pair is not None and line["start_pulse"] == line["end_pulse"]:
                length, stride = start_pair
            else:
                length, stride = pairs[line["end_pulse"]]
            end = {"pulse": line["end_pulse"], "windows": line["windows"], "samples": line["samples"],
                   "flags": line["flags"], "end_phase": line["end_phase"], "end_freq": line["end_freq"],
                   "length": length, "stride": stride}
            offered += 1
        if start_pair is not None:
            pairs[line["start_pulse"]] = start_pair
        taken += int(model.clock(line["tready"], window, end, line["start_pulse"] if line["start"] else None,
                                 energies))
        expected_drop = model.dropped
        dropped += int(model.dropped)

    print(f"result_out_check: {len(lines)} clocks, {offered} records offered, {taken} beats taken, "
          f"{dropped} records dropped")
    if dropped == 0:
        errors.append("no record was dropped")

    # Compare the drops with those that the scenario itself names
    expect = Path(stimulus_path).with_suffix(".drops")
    if expect.exists():
        due = [int(word) for word in expect.read_text().split()]
        seen = sorted(drops)
        print(f"result_out_check: drops due at clocks {due}, seen at {seen}, DROP_COUNT {len(seen)}")
        if seen != due:
            errors.append(f"drops seen at {seen}, due at {due}")
    for error in errors[:20]:
        print("result_out_check: " + error)
    print("result_out_check: " + ("PASS" if not errors else f"FAIL ({len(errors)} errors)"))
    return 0 if not errors else 1


def main():
    if sys.argv[1] == "generate":
        rng = random.Random(int(sys.argv[3]))
        result = SCENARIOS[sys.argv[2]](rng)
        expect = Path(sys.argv[4]).with_suffix(".drops")
        expect.unlink(missing_ok=True)
        if isinstance(result, tuple):
            result, drops = result
            expect.write_text(" ".join(str(cycle) for cycle in drops) + "\n")
        result.write(sys.argv[4])
        return 0
    return check(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    sys.exit(main())
