# Reference store

WORDS = 2048


def bank_of(index):
    """Return the bank and word of reference sample index."""
    return (index >> 8) & 7, index & 0xFF


class RefStore:
    """Contents of the eight reference banks.

    A word holds I in bits 15:0 and Q in bits 31:16. A correlator read
    whose address is registered at or before the clock edge that samples
    a ring write's ref_req returns the old word, and every later read
    returns the new word.
    """

    def __init__(self):
        self.words = [0] * WORDS

    def write(self, addr, data):
        """Write one 32-bit word at reference address addr."""
        self.words[addr & (WORDS - 1)] = data & 0xFFFFFFFF

    def read(self, addr):
        """Return the 32-bit word at reference address addr."""
        return self.words[addr & (WORDS - 1)]

    def sample(self, k):
        """Return reference sample k as signed (i, q)."""
        word = self.read(k)
        i = word & 0xFFFF
        q = word >> 16
        if i & 0x8000:
            i -= 0x10000
        if q & 0x8000:
            q -= 0x10000
        return i, q
