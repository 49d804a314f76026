"""Ring node frames"""

NODE_ID = 0x5A
MASTER_ID = 0x00
FRAME_LENGTH = 9

READ = 0x01
WRITE = 0x02

STATUS_DONE = 0x00
STATUS_RESET = 0x01
STATUS_BAD_ADDRESS = 0x02
STATUS_BAD_COMMAND = 0x03

FIFO_DEPTH = 32


def request_frame(node, command, addr, data):
    """Return the nine bytes of a request."""
    if command == READ:
        data = 0
    return [
        node & 0xFF,
        FRAME_LENGTH,
        command & 0xFF,
        (addr >> 8) & 0xFF,
        addr & 0xFF,
        (data >> 24) & 0xFF,
        (data >> 16) & 0xFF,
        (data >> 8) & 0xFF,
        data & 0xFF,
    ]


def response_frame(status, addr, data):
    """Return the nine bytes of a response."""
    if status != STATUS_DONE:
        data = 0
    return [
        MASTER_ID,
        FRAME_LENGTH,
        status & 0xFF,
        (addr >> 8) & 0xFF,
        addr & 0xFF,
        (data >> 24) & 0xFF,
        (data >> 16) & 0xFF,
        (data >> 8) & 0xFF,
        data & 0xFF,
    ]


def parse_response(frame):
    """Decode a response frame into status, address and data."""
    frame = list(frame)
    if len(frame) != FRAME_LENGTH or frame[0] != MASTER_ID or frame[1] != FRAME_LENGTH:
        raise ValueError(f"not a response frame: {frame}")
    return {
        "status": frame[2],
        "addr": (frame[3] << 8) | frame[4],
        "data": (frame[5] << 24) | (frame[6] << 16) | (frame[7] << 8) | frame[8],
    }


def split_frames(stream):
    """Cut a per-clock stream (None for idle, else a byte) into frames."""
    frames = []
    current = []
    for item in stream:
        if item is None:
            if current:
                frames.append(current)
            current = []
        else:
            current.append(item)
    if current:
        frames.append(current)
    return frames


class RingNode:
    """Clock-by-clock node: one byte or None in, one byte or None out.

    The sample-clock side is the callback access(write, addr, data) -> (status, rdata),
    called when a request has been received. Its answer becomes ready response_delay
    clocks later. The RTL takes a variable time for the crossing, so compare frames, not
    clocks.
    """

    def __init__(self, node_id=NODE_ID, response_delay=8):
        self.node_id = node_id
        self.response_delay = response_delay
        self.reset()

    def reset(self):
        # Input register and frame tracking
        self.in_byte = None
        self.listening = False
        self.position = 0
        self.frame_passing = False
        self.frame_mine = False
        self.frame_capture = False
        self.length_ok = False
        self.fields = [0] * FRAME_LENGTH

        # Access in flight
        self.outstanding = False
        self.wait_count = None
        self.answer = None
        self.response_pending = False

        # Output side
        self.fifo = []
        self.fifo_peak = 0
        self.out_byte = None
        self.response = []
        self.gap = False

    def step(self, byte, access):
        """Advance one clock and return the output byte of this clock (or None)."""
        previous = self.in_byte
        current = byte
        out = self.out_byte

        # Classify the registered byte
        in_byte = previous
        passing = None
        if in_byte is not None and self.listening:
            first = self.position == 0
            if first:
                self.frame_passing = in_byte != self.node_id
                self.frame_mine = in_byte == self.node_id
                if self.frame_mine:
                    self.frame_capture = not self.outstanding
                    self.length_ok = False
            position = self.position
            if self.frame_passing:
                passing = (in_byte, first)
            elif self.frame_mine:
                if position == 1:
                    self.length_ok = in_byte == FRAME_LENGTH
                if self.frame_capture and 2 <= position < FRAME_LENGTH:
                    self.fields[position] = in_byte
            self.position = min(position + 1, 15)
        elif in_byte is None:
            # End a frame to this node
            if self.frame_mine and self.frame_capture and self.length_ok and self.position == FRAME_LENGTH:
                self._accept(access)
            self.position = 0
            self.frame_passing = False
            self.frame_mine = False
            self.frame_capture = False

        # Count down an access to its answer
        if self.wait_count is not None:
            if self.wait_count == 0:
                self.response_pending = True
                self.wait_count = None
            else:
                self.wait_count -= 1

        # Choose the next output byte
        if self.fifo:
            source = self.fifo[0]
        else:
            source = passing
        boundary = source is None or source[1]
        taken = False
        if self.response:
            next_out = self.response.pop(0)
            self.gap = not self.response
        elif self.gap:
            next_out = None
            self.gap = False
            self.outstanding = False
        elif boundary and self.out_byte is not None:
            next_out = None
        elif boundary and self.response_pending:
            self.response_pending = False
            status, rdata = self.answer
            addr = (self.fields[3] << 8) | self.fields[4]
            frame = response_frame(status, addr, rdata)
            next_out = frame[0]
            self.response = frame[1:]
        elif source is not None:
            next_out = source[0]
            taken = True
        else:
            next_out = None

        # Queue the passing byte unless it went straight out
        if self.fifo:
            if taken:
                self.fifo.pop(0)
            if passing is not None:
                self.fifo.append(passing)
        elif passing is not None and not taken:
            self.fifo.append(passing)
        self.fifo_peak = max(self.fifo_peak, len(self.fifo))
        if len(self.fifo) > FIFO_DEPTH:
            raise RuntimeError("ring FIFO overflow")

        self.out_byte = next_out
        self.in_byte = current
        if current is None:
            self.listening = True
        return out

    def _accept(self, access):
        command = self.fields[2]
        addr = (self.fields[3] << 8) | self.fields[4]
        data = (self.fields[5] << 24) | (self.fields[6] << 16) | (self.fields[7] << 8) | self.fields[8]
        self.outstanding = True
        if command in (READ, WRITE):
            status, rdata = access(command == WRITE, addr, data)
            if command == WRITE or status != STATUS_DONE:
                rdata = 0
            self.answer = (status, rdata)
        else:
            self.answer = (STATUS_BAD_COMMAND, 0)
        self.wait_count = self.response_delay

    def run(self, stream, access):
        """Feed a whole per-clock stream and return the per-clock output."""
        return [self.step(item, access) for item in stream]
