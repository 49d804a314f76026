#!/usr/bin/env python3
"""Compare the ring frames of a testbench dump with the ring model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

from pca_model import ring  # noqa: E402


def initial_word(addr):
    return (((addr ^ 0x3C5A) & 0xFFFF) << 16) | (~addr & 0xFFFF)


def main():
    dump = Path(sys.argv[1])
    stream_in = []
    stream_out = []
    for line in dump.read_text().split("\n"):
        if not line.strip():
            continue
        _, in_valid, in_data, out_valid, out_data = line.split()
        stream_in.append(int(in_data, 16) if in_valid == "1" else None)
        stream_out.append(int(out_data, 16) if out_valid == "1" else None)

    # Answer accesses as the testbench's register block does
    memory = {}

    def access(write, addr, data):
        if addr >> 12 == 0xF:
            return ring.STATUS_BAD_ADDRESS, 0
        if write:
            memory[addr] = data
            return ring.STATUS_DONE, 0
        return ring.STATUS_DONE, memory.get(addr, initial_word(addr))

    # Answer at once, so the model is never still busy when the testbench sends the next request
    node = ring.RingNode(ring.NODE_ID, response_delay=0)
    model_out = node.run(stream_in + [None] * 64, access)

    def sort(frames):
        responses = [f for f in frames if f[0] == ring.MASTER_ID]
        passing = [f for f in frames if f[0] != ring.MASTER_ID]
        return responses, passing

    rtl_responses, rtl_passing = sort(ring.split_frames(stream_out))
    model_responses, model_passing = sort(ring.split_frames(model_out))
    print(f"checking {dump.name}: {len(stream_in)} clocks, {len(rtl_passing)} passing frames, {len(rtl_responses)} responses")
    failures = 0
    if rtl_passing != model_passing:
        print(f"passing frames differ: RTL {len(rtl_passing)}, model {len(model_passing)}")
        failures += 1
    if rtl_responses != model_responses:
        print(f"responses differ: RTL {len(rtl_responses)}, model {len(model_responses)}")
        for index, (a, b) in enumerate(zip(rtl_responses, model_responses)):
            if a != b:
                print(f"first difference at response {index}: RTL {a}, model {b}")
                break
        failures += 1
    print(f"model FIFO peak {node.fifo_peak} bytes")
    print("MODEL MATCH" if failures == 0 else "MODEL MISMATCH")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
