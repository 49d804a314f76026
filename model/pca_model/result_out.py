# Record formatter and output FIFO

"""Bit-exact model of the output unit.

window_record() gives the three 64-bit beats of a window record and
pulse_record() the two beats of a pulse record. OutputFifo follows the
unit clock by clock, so that a testbench can tell exactly which records
are dropped while the host holds m_axis_tready low.
"""

from collections import deque

WINDOW_TYPE = 0x1
PULSE_TYPE = 0x2
FIFO_BEATS = 32


def window_record(pulse, position, measured, amplitude, residual, phase, freq, es, er):
    beat0 = (WINDOW_TYPE << 60) \
        | ((pulse & 0xFF) << 52) \
        | ((position & 0x7F) << 44) \
        | ((amplitude & 0xFFF) << 32) \
        | ((residual & 0xFFF) << 20) \
        | (measured & 0xFFFF)
    beat1 = ((freq & 0xFFFFFFFF) << 32) | (phase & 0xFFFFFFFF)

    # The sample energy is at most 2**31 and the reference energy at most 2**39
    beat2 = ((es & 0xFFFFFFFF) << 32) | ((er >> 8) & 0xFFFFFFFF)
    return [beat0, beat1, beat2]


def pulse_record(pulse, windows, samples, flags, end_phase, end_freq, length, stride):
    beat0 = (PULSE_TYPE << 60) \
        | ((pulse & 0xFF) << 52) \
        | ((windows & 0xFF) << 44) \
        | ((samples & 0xFFF) << 32) \
        | ((length & 0x1FF) << 16) \
        | ((stride & 0x1FF) << 4) \
        | (flags & 0x3)
    beat1 = ((end_freq & 0xFFFFFFFF) << 32) | (end_phase & 0xFFFFFFFF)
    return [beat0, beat1]


class OutputFifo:
    """Clock-by-clock model of the output unit.

    A window record is offered to the FIFO in the clock of its fit
    result, and a pulse record in the clock after its end event. The
    energies of a window come 16 clocks before its fit result, and a
    register loaded in that clock holds them for its record. A record is
    admitted when the FIFO holds at most FIFO_BEATS minus its own beat
    count at the start of that clock, so a beat leaving in the same clock
    does not make room. The beat at the head moves into the output
    register whenever that register is empty or its beat is taken.
    """

    def __init__(self):
        self.pulse = 0
        self.es = 0
        self.er = 0
        self.reset()

    # Load the energy register, which has no reset
    def energies(self, es, er):
        self.es = es
        self.er = er

    # Empty the FIFO, keeping the pulse number and the energies, which have no reset
    def reset(self):
        self.rows = deque()
        self.pending = None
        self.output = None
        self.dropped = False

    # Give the beat and last flag on the port in this clock, or None
    def port(self):
        return self.output

    # Advance one clock and return True when a beat was taken
    def clock(self, tready, window=None, end=None, start_pulse=None, energies=None):
        taken = self.output is not None and bool(tready)
        record = None
        if window is not None:
            if self.pending is not None:
                raise ValueError("window record in the clock after a pulse end")
            record = window_record(self.pulse, es=self.es, er=self.er, **window)
        elif self.pending is not None:
            record = self.pending

        # Decide admission on the occupancy at the start of the clock
        admit = record is not None and len(self.rows) <= FIFO_BEATS - len(record)
        self.dropped = record is not None and not admit

        # Move the head into the output register
        if self.rows and (self.output is None or tready):
            self.output = self.rows.popleft()
        elif taken:
            self.output = None

        if admit:
            for index, beat in enumerate(record):
                self.rows.append((beat, index == len(record) - 1))
        self.pending = pulse_record(**end) if end is not None else None
        if start_pulse is not None:
            self.pulse = start_pulse & 0xFF
        if energies is not None:
            self.energies(*energies)
        return taken
