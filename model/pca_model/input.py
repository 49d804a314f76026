# Input stage and pulse tracker

SAMPLE_LIMIT = 2048
RESET_LENGTH = 64
RESET_STRIDE = 32


def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def legal_pair(length, stride, acc_count):
    """Return True when the window length and stride may be used."""
    return (32 <= length <= 256 and 16 <= stride <= 256
            and length <= acc_count * stride)


class InputTracker:
    """Pulse tracker of the input stage.

    Call beat() once per clock with the values that the input register
    samples at that edge. The hardware issues the returned events five
    clocks later at the correlator and the read address of a sample one
    clock later.

    Markers open and close a frame whether or not the block is enabled,
    so marker errors depend on the markers alone. A pulse starts at a start
    marker that finds the block enabled, except on a beat that also
    carries the last marker inside an open frame.
    """

    def __init__(self, acc_count):
        self.acc_count = acc_count
        self.config_error = 0
        self.marker_error = 0
        self.frame_open = False
        self.active = False
        self.count = 0
        self.dropped = False
        self.pulse = 255
        self.length = RESET_LENGTH
        self.stride = RESET_STRIDE
        self.stride_sq = RESET_STRIDE * RESET_STRIDE

    def _end(self, samples, flags):
        return {'kind': 'end', 'pulse': self.pulse, 'samples': samples,
                'flags': flags}

    def beat(self, tvalid, tdata, tuser, enable, length, stride, stride_sq):
        """Take one clock of the input and return its events."""
        events = []
        if not tvalid:
            return events

        first = bool(tuser & 1)
        last = bool(tuser & 2)
        sample_i = _signed(tdata, 12)
        sample_q = _signed(tdata >> 16, 12)

        # Judge the markers on the frame alone
        frame_was_open = self.frame_open
        if (first and self.frame_open) or (last and not first
                                           and not self.frame_open):
            self.marker_error += 1
        if first:
            self.frame_open = not last
        elif last:
            self.frame_open = False

        # End the running pulse at a new start marker
        if first and self.active:
            events.append(self._end(self.count, int(self.dropped) | 2))
            self.active = False

        # A beat with both markers inside an open frame closes the frame
        # and starts nothing, so a pulse of one sample needs a closed frame
        begin = first and bool(enable) and not (last and frame_was_open)
        if begin:
            self.pulse = (self.pulse + 1) & 0xFF
            if legal_pair(length, stride, self.acc_count):
                self.length = length
                self.stride = stride
                self.stride_sq = stride_sq
            else:
                self.config_error += 1
            events.append({'kind': 'start', 'pulse': self.pulse,
                           'length': self.length, 'stride': self.stride,
                           'stride_sq': self.stride_sq})
            self.active = True
            self.count = 0
            self.dropped = False
        elif first:
            return events

        if not self.active:
            return events

        # Take the sample or drop it past the limit
        if self.count < SAMPLE_LIMIT:
            events.append({'kind': 'sample', 'index': self.count,
                           'i': sample_i, 'q': sample_q,
                           'first': begin, 'last': last})
            self.count += 1
        else:
            self.dropped = True

        if last:
            events.append(self._end(self.count, int(self.dropped)))
            self.active = False
        return events
