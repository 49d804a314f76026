# Register file

"""Bit-exact model of the register file.

write() and read() stand for one complete access each. The status hooks
stand for the one-clock pulses from the other units. Where a pulse and a
write meet in one clock, the hardware keeps a sticky status bit set and
counts a dropped record after DROP_COUNT is cleared.
"""

from .stats import Stats

ID_VALUE = 0x50434131

ADDR_ID = 0x0000
ADDR_CONTROL = 0x0001
ADDR_WINDOW = 0x0002
ADDR_STATS_PULSES = 0x0004
ADDR_STATUS = 0x0005
ADDR_DROP_COUNT = 0x0006
ADDR_PULSE_COUNT = 0x0007
ADDR_STATS_COUNT = 0x0008
REFERENCE_BASE = 0x1000
REFERENCE_WORDS = 2048
STATS_BASE = 0x2000
STATS_WORDS = 512

STATUS_OK = 0
STATUS_BAD_ADDRESS = 2

STATUS_RECORD_DROPPED = 1 << 8
STATUS_CONFIG_ERROR = 1 << 9
STATUS_MARKER_ERROR = 1 << 10

DROP_COUNT_MAX = 0xFFFF
WORD_MASK = 0xFFFFFFFF


class ReferenceWords:
    """Plain store of reference words, for use without the reference model."""

    def __init__(self):
        self.words = [0] * REFERENCE_WORDS

    def read(self, index):
        return self.words[index]

    def write(self, index, data):
        self.words[index] = data & WORD_MASK


class Regs:
    def __init__(self, stats=None, reference=None):
        self.stats = stats if stats is not None else Stats()
        self.reference = reference if reference is not None else ReferenceWords()
        self.reset()

    # Return every register to its reset value
    def reset(self):
        self.enable = 0
        self.length = 64
        self.stride = 32
        self.stride_sq = 32 * 32
        self.pulses = 256
        self.sticky = 0
        self.drop_count = 0
        self.pulse_count = 0

    # Status inputs
    def config_error(self):
        self.sticky |= STATUS_CONFIG_ERROR

    def marker_error(self):
        self.sticky |= STATUS_MARKER_ERROR

    def pulse_ended(self):
        self.pulse_count = (self.pulse_count + 1) & WORD_MASK

    def record_dropped(self):
        self.sticky |= STATUS_RECORD_DROPPED
        self.drop_count = min(self.drop_count + 1, DROP_COUNT_MAX)

    # Compose the status word
    def status(self):
        value = self.sticky
        value |= int(bool(self.stats.done)) << 0
        value |= int(bool(self.stats.running)) << 1
        value |= int(bool(self.stats.armed)) << 2
        return value

    def write(self, addr, data):
        addr &= 0xFFFF
        data &= WORD_MASK
        if REFERENCE_BASE <= addr < REFERENCE_BASE + REFERENCE_WORDS:
            self.reference.write(addr - REFERENCE_BASE, data)
            return STATUS_OK
        if addr == ADDR_CONTROL:
            self.enable = data & 1
            if data & 2:
                self.stats.arm(self.pulses)
            return STATUS_OK
        if addr == ADDR_WINDOW:
            self.length = data & 0x1FF
            self.stride = (data >> 16) & 0x1FF
            self.stride_sq = (self.stride * self.stride) & 0x1FFFF
            return STATUS_OK
        if addr == ADDR_STATS_PULSES:
            self.pulses = data & 0x1FF
            return STATUS_OK
        if addr == ADDR_STATUS:
            self.sticky &= ~data
            return STATUS_OK
        if addr == ADDR_DROP_COUNT:
            self.drop_count = 0
            return STATUS_OK
        return STATUS_BAD_ADDRESS

    def read(self, addr):
        addr &= 0xFFFF
        if REFERENCE_BASE <= addr < REFERENCE_BASE + REFERENCE_WORDS:
            return STATUS_OK, self.reference.read(addr - REFERENCE_BASE) & WORD_MASK
        if STATS_BASE <= addr < STATS_BASE + STATS_WORDS:
            return STATUS_OK, self.stats.read(addr - STATS_BASE) & WORD_MASK
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_CONTROL: self.enable | (int(bool(self.stats.armed)) << 1),
            ADDR_WINDOW: (self.stride << 16) | self.length,
            ADDR_STATS_PULSES: self.pulses,
            ADDR_STATUS: self.status(),
            ADDR_DROP_COUNT: self.drop_count,
            ADDR_PULSE_COUNT: self.pulse_count,
            ADDR_STATS_COUNT: self.stats.count,
        }
        if addr in values:
            return STATUS_OK, values[addr]
        return STATUS_BAD_ADDRESS, 0
