# Statistics unit

"""Bit-exact model of the statistics unit.

Events are applied in pipeline order. Within one clock the hardware
takes a window result first, then a pulse end, then an arm request from
the registers, then a pulse start.

Window 0's residual is its absolute phase, so position 0 sums each
residual minus the one of its first update in the run, modulo 4,096, as
a signed 12-bit number from -2,048 to 2,047.

Each bank holds 256 words of 32 bits, word 2w holding the sum of a value
at window position w and word 2w+1 the sum of its square. Sums wrap
modulo 2**32, and read() returns the word as an unsigned number.
"""

POSITIONS = 128
WORDS = 256
PULSE_LIMIT = 256
WORD_MASK = 0xFFFFFFFF


def run_length(pulses):
    """Return the run length that the unit takes from STATS_PULSES."""
    pulses &= 0x1FF
    if pulses == 0 or pulses > PULSE_LIMIT:
        return PULSE_LIMIT
    return pulses


class Stats:
    def __init__(self):
        self.phase = [0] * WORDS
        self.amplitude = [0] * WORDS
        self.marks = [True] * POSITIONS
        self.reference = 0
        self.limit = PULSE_LIMIT
        self._armed = False
        self._running = False
        self._done = False
        self._count = 0

    # Arm a run of the given length
    def arm(self, pulses):
        self.limit = run_length(pulses)
        self._armed = True

    # Start a run at a pulse start when armed
    def start_event(self):
        if not self._armed:
            return
        self._armed = False
        self._running = True
        self._done = False
        self._count = 0
        self.marks = [True] * POSITIONS

    # Count a pulse of the run and finish at the run length
    def end_event(self):
        if not self._running:
            return
        self._count += 1
        if self._count == self.limit:
            self._running = False
            self._done = True

    # Fold one window result into both banks
    def window(self, position, residual, amplitude):
        if not self._running:
            return
        position &= POSITIONS - 1
        residual = _signed(residual, 12)
        amplitude &= 0xFFF
        first = self.marks[position]
        self.marks[position] = False

        # Refer position 0 to the residual of its first update in the run
        if position == 0:
            if first:
                self.reference = residual
            residual = _signed(residual - self.reference, 12)
        self._fold(self.phase, position, residual, first)
        self._fold(self.amplitude, position, amplitude, first)

    @staticmethod
    def _fold(bank, position, value, first):
        square = value * value
        if first:
            bank[2 * position] = value & WORD_MASK
            bank[2 * position + 1] = square & WORD_MASK
        else:
            bank[2 * position] = (bank[2 * position] + value) & WORD_MASK
            bank[2 * position + 1] = (bank[2 * position + 1] + square) & WORD_MASK

    # Read a word, zero while its position is marked
    def read(self, addr9):
        addr9 &= 0x1FF
        word = addr9 & 0xFF
        if self.marks[word >> 1]:
            return 0
        if addr9 >> 8:
            return self.amplitude[word]
        return self.phase[word]

    @property
    def armed(self):
        return self._armed

    @property
    def running(self):
        return self._running

    @property
    def done(self):
        return self._done

    @property
    def count(self):
        return self._count


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value
