#!/usr/bin/env python3
# Front end unit tests

import argparse
import bisect
import hashlib
import os
import random
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from pca_model.input import InputTracker  # noqa: E402
from pca_model.ref_store import RefStore, bank_of  # noqa: E402

ACC_COUNT = 16
READ_LATENCY = 4
SAMPLE_DELAY = 5
DIRECTED = [0, 255, 256, 2047]

TRACE_FIELDS = [
    'cycle', 'rd_valid', 'rd_index',
    'cor_valid', 'cor_i', 'cor_q', 'cor_index', 'cor_first', 'cor_last',
    'cor_start', 'start_pulse', 'start_length', 'start_stride',
    'start_stride_sq',
    'cor_end', 'end_pulse', 'end_samples', 'end_flags',
    'config_error_set', 'marker_error_set', 'pulse_ended',
    'ref_i', 'ref_q', 'ref_done', 'ref_rdata',
    'p0_select', 'p1_select', 'forward', 'clk_rst',
]


class Stimulus:
    """Per-clock input words of the testbench."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []
        self.enable = 1
        self.length = 64
        self.stride = 32

    def clock(self, **fields):
        word = {'tvalid': 0, 'tuser': 0, 'tdata': self.rng.getrandbits(32),
                'enable': self.enable, 'length': self.length,
                'stride': self.stride,
                'stride_sq': (self.stride * self.stride) & 0x1FFFF,
                'rst': 0, 'ref_req': 0, 'ref_write': 0, 'ref_addr': 0,
                'ref_wdata': 0}
        word.update(fields)
        self.cycles.append(word)
        return len(self.cycles) - 1

    def idle(self, count):
        for _ in range(count):
            self.clock()

    def reset(self, count=4):
        for _ in range(count):
            self.clock(rst=1)

    def beat(self, first=False, last=False, **fields):
        return self.clock(tvalid=1, tuser=int(first) | (int(last) << 1),
                          **fields)

    def pulse(self, count, gap=0):
        for k in range(count):
            self.beat(first=(k == 0), last=(k == count - 1))
            self.idle(gap)

    def write(self, cycle, addr, data):
        word = self.cycles[cycle]
        word.update(ref_req=1, ref_write=1, ref_addr=addr, ref_wdata=data)

    def read(self, cycle, addr):
        self.cycles[cycle].update(ref_req=1, ref_write=0, ref_addr=addr)

    def pack(self, word):
        value = word['tvalid']
        value |= word['tuser'] << 1
        value |= word['tdata'] << 3
        value |= word['enable'] << 35
        value |= word['length'] << 36
        value |= word['stride'] << 45
        value |= word['stride_sq'] << 54
        value |= word['rst'] << 71
        value |= word['ref_req'] << 72
        value |= word['ref_write'] << 73
        value |= word['ref_addr'] << 74
        value |= word['ref_wdata'] << 85
        return value

    def save(self, path):
        with open(path, 'w') as handle:
            for word in self.cycles:
                handle.write('%032x\n' % self.pack(word))


def expected_input(stim):
    """Return the expected input-stage signals per trace line."""
    lines = {}
    rst = [w['rst'] for w in stim.cycles] + [0] * 8
    tracker = InputTracker(ACC_COUNT)
    reads = []
    totals = {'pulses': 0, 'ended by a start': 0, 'samples dropped': 0,
              'marker errors': 0, 'configuration errors': 0, 'resets': 0}

    def line(n):
        return lines.setdefault(n, {})

    for n, word in enumerate(stim.cycles):
        if rst[n + 1]:
            if not rst[n]:
                totals['resets'] += 1
            tracker = InputTracker(ACC_COUNT)
            continue
        if rst[n]:
            continue
        config_before = tracker.config_error
        marker_before = tracker.marker_error
        events = tracker.beat(word['tvalid'], word['tdata'], word['tuser'],
                              word['enable'], word['length'], word['stride'],
                              word['stride_sq'])
        first_line = line(n + 1)
        first_line['config_error_set'] = tracker.config_error - config_before
        first_line['marker_error_set'] = tracker.marker_error - marker_before
        totals['configuration errors'] += first_line['config_error_set']
        totals['marker errors'] += first_line['marker_error_set']
        reaches = not any(rst[n + 2:n + SAMPLE_DELAY + 1])
        out = line(n + SAMPLE_DELAY) if reaches else {}
        for event in events:
            if event['kind'] == 'sample':
                first_line['rd_valid'] = 1
                first_line['rd_index'] = event['index']
                reads.append((n + 1, event['index'], reaches))
                out.update(cor_valid=1, cor_i=event['i'] & 0xFFF,
                           cor_q=event['q'] & 0xFFF,
                           cor_index=event['index'],
                           cor_first=int(event['first']),
                           cor_last=int(event['last']))
            elif event['kind'] == 'start':
                totals['pulses'] += 1
                out.update(cor_start=1, start_pulse=event['pulse'],
                           start_length=event['length'],
                           start_stride=event['stride'],
                           start_stride_sq=event['stride_sq'] >> 2)
            else:
                first_line['pulse_ended'] = 1
                totals['ended by a start'] += event['flags'] >> 1
                totals['samples dropped'] += event['flags'] & 1
                out.update(cor_end=1, end_pulse=event['pulse'],
                           end_samples=event['samples'],
                           end_flags=event['flags'])
    return lines, reads, totals


def read_trace(path):
    trace = []
    with open(path) as handle:
        for text in handle:
            values = {}
            for name, field in zip(TRACE_FIELDS, text.split()):
                try:
                    values[name] = int(field, 10 if name == 'cycle' else 16)
                except ValueError:
                    values[name] = None
            trace.append(values)
    return trace


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            if self.failures <= 20:
                print('  FAIL %s: %s' % (self.name, message))


def check_input(trace, lines, check):
    """Compare every input-stage output with the model."""
    valid_fields = {
        'rd_valid': ['rd_index'],
        'cor_valid': ['cor_i', 'cor_q', 'cor_index', 'cor_first',
                      'cor_last'],
        'cor_start': ['start_pulse', 'start_length', 'start_stride',
                      'start_stride_sq'],
        'cor_end': ['end_pulse', 'end_samples', 'end_flags'],
    }
    single = ['config_error_set', 'marker_error_set', 'pulse_ended']
    for row in trace:
        n = row['cycle']
        want = lines.get(n, {})
        for valid, payload in valid_fields.items():
            expect_valid = want.get(valid, 0)
            check.expect(row[valid] == expect_valid,
                         'line %d %s %s, expected %d'
                         % (n, valid, row[valid], expect_valid))
            if expect_valid and row[valid] == 1:
                for name in payload:
                    check.expect(row[name] == want[name],
                                 'line %d %s %s, expected %s'
                                 % (n, name, row[name], want[name]))
        for name in single:
            check.expect(row[name] == want.get(name, 0),
                         'line %d %s %s, expected %d'
                         % (n, name, row[name], want.get(name, 0)))


def store_plan(stim, reads):
    """Return the expected ring accesses and bank events."""
    rst = [w['rst'] for w in stim.cycles] + [0] * 8
    read_at = {e1: k for e1, k, _ in reads}
    accesses = []
    for r, word in enumerate(stim.cycles):
        if not word['ref_req'] or rst[r]:
            continue
        addr = word['ref_addr']
        write = bool(word['ref_write'])
        deferred = write and read_at.get(r) == addr
        forwarded = deferred and read_at.get(r + 1) == addr
        accesses.append({'r': r, 'addr': addr, 'write': write,
                         'data': word['ref_wdata'], 'deferred': deferred,
                         'forwarded': forwarded})
    return accesses


class Memory:
    """Reference words as seen by a read registered at a given edge."""

    def __init__(self, accesses):
        self.writes = {}
        for access in accesses:
            if access['write']:
                self.writes.setdefault(access['addr'], []).append(
                    (access['r'], access['data']))

    def at(self, addr, edge):
        value = None
        for r, data in self.writes.get(addr, []):
            if r < edge:
                value = data
        return value


def check_store(trace, stim, reads, accesses, check, report):
    """Check the reference reads, the ring accesses and the selects."""
    rst_lines = {n for n, w in enumerate(stim.cycles) if w['rst']}
    memory = Memory(accesses)
    reference = RefStore()
    read_edges = sorted(e1 for e1, _, _ in reads)

    def quiet(first, last):
        return not any(n in rst_lines for n in range(first, last + 1))

    # Check every reference read at the correlator
    read_lines = {}
    forward_lines = {}
    for e1, k, reaches in reads:
        if not quiet(e1 - 1, e1 + READ_LATENCY):
            continue
        word = memory.at(k, e1)
        read_lines[e1 + READ_LATENCY] = (k, word, e1)
    for access in accesses:
        if access['forwarded']:
            bank, _ = bank_of(access['addr'])
            forward_lines[access['r'] + 2] = bank

    # Measure the latency of isolated reads
    latencies = []
    for e1, k, reaches in reads:
        if not quiet(e1 - 1, e1 + READ_LATENCY + 1):
            continue
        place = bisect.bisect_left(read_edges, e1)
        neighbours = read_edges[max(place - 1, 0):place + 2]
        isolated = all(other == e1 or abs(other - e1) > 6
                       for other in neighbours)
        word = memory.at(k, e1)
        if not isolated or not word:
            continue
        for n in range(e1, e1 + 8):
            row = trace[n]
            if row['ref_i'] is not None and row['ref_q'] is not None and \
                    (row['ref_q'] << 16 | row['ref_i']) != 0:
                latencies.append(n - e1)
                break

    for row in trace:
        n = row['cycle']
        if not quiet(n - READ_LATENCY - 1, n):
            continue
        got = None
        if row['ref_i'] is not None and row['ref_q'] is not None:
            got = (row['ref_q'] << 16) | row['ref_i']
        if n in read_lines:
            k, word, e1 = read_lines[n]
            if word is None:
                continue
            check.expect(got == word,
                         'line %d reference %d read at edge %d gave %s, '
                         'expected %08x' % (n, k, e1, got, word))
            if got is not None:
                reference.write(k, word)
                want_i, want_q = reference.sample(k)
                check.expect(signed16(row['ref_i']) == want_i and
                             signed16(row['ref_q']) == want_q,
                             'line %d reference %d as (i, q)' % (n, k))
            cor = trace[n]
            if cor['cor_valid'] == 1:
                check.expect(cor['cor_index'] == k,
                             'line %d sample %s meets reference %d'
                             % (n, cor['cor_index'], k))
        else:
            check.expect(got == 0, 'line %d reference %s with no read'
                         % (n, got))

    # Check the ring accesses
    done_lines = {}
    select_lines = {}
    waits = []
    for access in accesses:
        wait = READ_LATENCY + int(access['deferred'])
        done_lines[access['r'] + wait] = access
        bank, _ = bank_of(access['addr'])
        select_lines[access['r'] + 1 + int(access['deferred'])] = bank
        waits.append(wait)
    seen_waits = []
    for row in trace:
        n = row['cycle']
        if not quiet(n - 6, n):
            continue
        if n in done_lines:
            access = done_lines[n]
            check.expect(row['ref_done'] == 1, 'line %d no ref_done for '
                         'access at %d' % (n, access['r']))
            if row['ref_done'] == 1:
                seen_waits.append(n - access['r'])
            if not access['write'] and row['ref_done'] == 1:
                word = memory.at(access['addr'], access['r'])
                if word is not None:
                    check.expect(row['ref_rdata'] == word,
                                 'line %d ring read %d gave %s, expected '
                                 '%08x' % (n, access['addr'],
                                           row['ref_rdata'], word))
        else:
            check.expect(row['ref_done'] == 0, 'line %d stray ref_done' % n)
        want = 1 << select_lines[n] if n in select_lines else 0
        check.expect(row['p0_select'] == want,
                     'line %d port-0 select %s, expected %02x'
                     % (n, row['p0_select'], want))
        want = 1 << forward_lines[n] if n in forward_lines else 0
        check.expect(row['forward'] == want,
                     'line %d forward %s, expected %02x'
                     % (n, row['forward'], want))
        if row['p1_select'] is not None and row['p0_select'] is not None:
            check.expect(bin(row['p1_select']).count('1') <= 1,
                         'line %d two banks read' % n)

    # Report the directed indices and the writes that waited
    for e1, k, reaches in reads:
        line = e1 + READ_LATENCY
        if k in DIRECTED and line in read_lines and line < len(trace):
            row = trace[line]
            report.setdefault('directed', {}).setdefault(k, []).append(
                row['cor_valid'] == 1 and row['cor_index'] == k)
    report['waited'] = sorted({a['addr'] for a in accesses
                               if a['deferred']})
    report['latencies'] = latencies
    report['waits'] = seen_waits
    report['deferred'] = sum(a['deferred'] for a in accesses)
    report['forwarded'] = sum(a['forwarded'] for a in accesses)
    report['accesses'] = len(accesses)


def load_all(stim, values, spacing=5):
    """Write every reference word over the ring."""
    for addr in range(2048):
        cycle = stim.clock()
        stim.write(cycle, addr, values[addr])
        stim.idle(spacing)


def check_model_rules():
    """Work the tracking rules through the model by hand."""
    check = Checker('model')

    def run(beats, enable=1, length=64, stride=32):
        tracker = InputTracker(ACC_COUNT)
        events = []
        for tuser in beats:
            events += tracker.beat(1, 0x00050003, tuser, enable, length,
                                   stride, stride * stride)
        return tracker, events

    def ends(events):
        return [(e['samples'], e['flags']) for e in events
                if e['kind'] == 'end']

    tracker, events = run([1, 0, 2])
    check.expect([e['kind'] for e in events] ==
                 ['start', 'sample', 'sample', 'sample', 'end'],
                 'three-sample pulse')
    check.expect(ends(events) == [(3, 0)] and events[0]['pulse'] == 0,
                 'three-sample pulse end')
    check.expect(events[1]['i'] == 3 and events[1]['q'] == 5, 'sample')
    tracker, events = run([1, 0, 1, 2])
    check.expect(ends(events) == [(2, 2), (2, 0)] and
                 tracker.marker_error == 1, 'doubled start')
    tracker, events = run([2, 0, 3])
    check.expect(tracker.marker_error == 1 and ends(events) == [(1, 0)],
                 'last marker outside a pulse')
    tracker, events = run([1] + [0] * 2048 + [2])
    check.expect(ends(events) == [(2048, 1)], 'samples past 2048')
    tracker, events = run([1] + [0] * 2046 + [2])
    check.expect(ends(events) == [(2048, 0)], 'exactly 2048 samples')
    tracker, events = run([1, 0, 2, 3], enable=0)
    check.expect(events == [] and tracker.marker_error == 0,
                 'disabled frames')
    tracker, events = run([3, 3], length=300)
    check.expect(tracker.config_error == 2 and events[0]['length'] == 64,
                 'illegal pair keeps the last legal pair')
    tracker, events = run([1, 3], length=256, stride=16)
    check.expect(tracker.config_error == 0 and events[0]['length'] == 256,
                 'pair at the limit')
    tracker, events = run([3], length=200, stride=15)
    check.expect(tracker.config_error == 1, 'stride under 16')
    tracker, events = run([3] * 257)
    starts = [e['pulse'] for e in events if e['kind'] == 'start']
    check.expect(starts[255] == 255 and starts[256] == 0, 'pulse numbers')
    tracker, events = run([1, 0, 3])
    check.expect(ends(events) == [(2, 2)] and
                 [e['kind'] for e in events].count('start') == 1,
                 'start and last on one beat that ends a pulse')

    # Start and last on one beat in a frame that opened while disabled
    tracker = InputTracker(ACC_COUNT)
    events = []
    for tuser, enable in [(1, 0), (0, 0), (0, 1), (3, 1), (1, 1), (2, 1)]:
        events += tracker.beat(1, 0x00050003, tuser, enable, 64, 32, 1024)
    starts = [e['pulse'] for e in events if e['kind'] == 'start']
    check.expect(starts == [0] and ends(events) == [(2, 0)] and
                 tracker.marker_error == 1,
                 'start and last on one beat in a frame opened while '
                 'disabled')
    print('model rules: %d checks, %d failures'
          % (check.checks, check.failures))
    return check.failures == 0


def scenario_tracking(rng):
    """Random markers, enables, configuration and resets."""
    stim = Stimulus(rng)
    stim.reset()
    stim.idle(3)
    for step in range(1400):
        choice = rng.random()
        if choice < 0.08:
            stim.enable = rng.getrandbits(1)
        if rng.random() < 0.1:
            stim.length = rng.choice([16, 31, 32, 64, 200, 256, 257, 511,
                                      rng.randrange(512)])
            stim.stride = rng.choice([8, 15, 16, 17, 32, 256, 257, 500,
                                      rng.randrange(512)])
        kind = rng.random()
        if kind < 0.55:
            count = rng.choice([1, 1, 2, 3, 5, 8, 17, 32, 40])
            gap = rng.choice([0, 0, 0, 1])
            for k in range(count):
                first = k == 0 and rng.random() > 0.05
                last = k == count - 1 and rng.random() > 0.05
                if rng.random() < 0.03:
                    stim.enable ^= 1
                stim.beat(first=first, last=last)
                if gap:
                    stim.idle(gap)
                    stim.clock(tuser=rng.getrandbits(2))
        elif kind < 0.7:
            stim.beat(first=True, last=rng.random() < 0.5)
        elif kind < 0.8:
            stim.beat(last=True)
        elif kind < 0.9:
            stim.beat()
        elif kind < 0.97:
            stim.clock(tuser=rng.getrandbits(2))
        elif kind < 0.99:
            # Keep each reset to two clocks at least, as the synchronizer gives
            stim.reset(rng.choice([2, 3, 4]))
        else:
            count = rng.choice([2047, 2048, 2049, 2060])
            stim.pulse(count)
    stim.enable = 1
    stim.length, stim.stride = 64, 32
    stim.pulse(2048)
    stim.pulse(2050)
    stim.beat(first=True)
    stim.beat()
    stim.beat(first=True, last=True)
    stim.beat(last=True)
    stim.idle(12)
    return stim


def scenario_align(rng):
    """Full load, a reset, then isolated and continuous reads."""
    stim = Stimulus(rng)
    stim.reset()
    values = [rng.getrandbits(32) | 1 for _ in range(2048)]
    load_all(stim, values)
    stim.reset(6)
    stim.idle(4)
    stim.pulse(1)
    stim.idle(10)
    stim.pulse(2048, gap=9)
    stim.idle(10)
    stim.pulse(2048)
    stim.pulse(2048)
    stim.idle(10)
    for addr in [0, 255, 256, 511, 1024, 2047]:
        cycle = stim.clock()
        stim.read(cycle, addr)
        stim.idle(6)
    stim.idle(10)
    return stim


def scenario_collision(rng):
    """Writes meeting reads of the same word, and one clock either side."""
    stim = Stimulus(rng)
    stim.reset()
    values = [rng.getrandbits(32) | 1 for _ in range(2048)]
    load_all(stim, values)
    stim.idle(4)
    targets = [0, 255, 256, 2047, 1023, 1024, 1535, 700]
    for k in targets:
        for offset in [0, -1, 1]:
            start = len(stim.cycles)
            stim.pulse(2048)
            stim.idle(8)
            # Beat k is sampled at start + k and registered at start + k + 1
            stim.write(start + k + 1 + offset, k, rng.getrandbits(32) | 1)
            stim.pulse(2048)
            stim.idle(8)
            cycle = stim.clock()
            stim.read(cycle, k)
            stim.idle(6)
    # Two one-sample pulses read word 0 in consecutive clocks
    for offset in [0, 1]:
        start = len(stim.cycles)
        stim.pulse(1)
        stim.pulse(1)
        stim.idle(8)
        stim.write(start + 1 + offset, 0, rng.getrandbits(32) | 1)
        stim.pulse(1)
        stim.idle(8)
    stim.idle(10)
    return stim


def scenario_resets(rng):
    """Resets in each clock of ring writes, ring reads and sample reads."""
    stim = Stimulus(rng)
    stim.reset()
    for addr in range(40):
        cycle = stim.clock()
        stim.write(cycle, addr, rng.getrandbits(32) | 1)
        stim.idle(5)

    for offset in range(8):
        length = rng.choice([2, 3, 4])
        after = rng.choice([0, 2])

        # Cut a ring write, then write the word whole and read it back
        addr = rng.randrange(2048)
        cycle = stim.clock()
        stim.write(cycle, addr, rng.getrandbits(32) | 1)
        stim.idle(offset)
        stim.reset(length)
        stim.idle(after)
        cycle = stim.clock()
        stim.write(cycle, addr, rng.getrandbits(32) | 1)
        stim.idle(6)
        cycle = stim.clock()
        stim.read(cycle, addr)
        stim.idle(6)

        # Cut a ring read
        cycle = stim.clock()
        stim.read(cycle, addr)
        stim.idle(offset)
        stim.reset(length)
        stim.idle(after)

        # Cut a pulse, then read a whole one
        stim.beat(first=True)
        for _ in range(8 + offset):
            stim.beat()
        stim.reset(length)
        stim.idle(after)
        stim.pulse(40)
        stim.idle(8)
    stim.idle(10)
    return stim


def scenario_reload(rng):
    """Full reloads while 32-sample pulses run, with timed collisions."""
    stim = Stimulus(rng)
    stim.reset()
    values = [rng.getrandbits(32) | 1 for _ in range(2048)]
    load_all(stim, values)
    stim.idle(4)

    # Lay down pulses first, then fit the ring writes closed loop
    first = len(stim.cycles)
    for _ in range(560):
        stim.pulse(32)
    stim.idle(10)
    read_at = {}
    for n in range(first, len(stim.cycles)):
        word = stim.cycles[n]
        if word['tvalid']:
            index = (n - first) % 32
            read_at[n + 1] = index
    order = list(range(2048))
    cycle = first + 3
    for addr in order:
        # Aim the writes of the words that the pulses read at their reads
        if addr < 32:
            while read_at.get(cycle) != addr:
                cycle += 1
        stim.write(cycle, addr, rng.getrandbits(32) | 1)
        deferred = read_at.get(cycle) == addr
        cycle += READ_LATENCY + int(deferred) + 1
    while len(stim.cycles) < cycle + 10:
        stim.idle(1)

    # Reload again during 2048-sample pulses
    first = len(stim.cycles)
    for _ in range(7):
        stim.pulse(2048)
    stim.idle(10)
    read_at = {n + 1: (n - first) % 2048 for n in range(first,
               len(stim.cycles)) if stim.cycles[n]['tvalid']}
    cycle = first + 3
    for addr in range(2048):
        if rng.random() < 0.2:
            target = [c for c in range(cycle, cycle + 64)
                      if read_at.get(c) == addr]
            if target:
                cycle = target[0]
        stim.write(cycle, addr, rng.getrandbits(32) | 1)
        deferred = read_at.get(cycle) == addr
        cycle += READ_LATENCY + int(deferred) + 1
    while len(stim.cycles) < cycle + 10:
        stim.idle(1)
    return stim


def scenario_disabled_frame(rng):
    """Start and last on one beat inside frames of each kind."""
    stim = Stimulus(rng)
    stim.reset()
    stim.idle(3)

    # Open a frame while disabled, enable, then close it with both markers
    for gap in [0, 1, 3]:
        stim.enable = 0
        stim.beat(first=True)
        stim.beat()
        stim.beat()
        stim.enable = 1
        stim.idle(gap)
        stim.beat()
        stim.beat(first=True, last=True)
        stim.idle(4)
        stim.pulse(5)
        stim.idle(6)

    # The same beat with the enable still 0, and in a frame with a pulse
    stim.enable = 0
    stim.beat(first=True)
    stim.beat()
    stim.beat(first=True, last=True)
    stim.enable = 1
    stim.idle(4)
    stim.beat(first=True)
    stim.beat()
    stim.beat(first=True, last=True)
    stim.idle(4)

    # A beat with both markers outside a frame is a pulse of one sample
    stim.beat(first=True, last=True)
    stim.idle(4)
    stim.pulse(3)
    stim.idle(12)
    return stim


SCENARIOS = {
    'tracking': scenario_tracking,
    'disabled_frame': scenario_disabled_frame,
    'align': scenario_align,
    'collision': scenario_collision,
    'reload': scenario_reload,
    'resets': scenario_resets,
}


# Known misses: digest of pca_input.sv, scenario, releases
# The input stages of releases 1.0, 2.0 and 2.1, which release 3.0's layout also builds, start a pulse of one
# sample at a beat with both markers inside a frame that opened while disabled.
KNOWN_MISSES = {
    ('34497b0ea512aba3fd19f590487777ae250580a806ad88ba091c60c8f006427d',
     'disabled_frame'): 'release 1.0',
    ('b597ffa296e5d31b7012fb5a7c2438f0e394dfb1fa90f93811ce12f0f3852c30',
     'disabled_frame'): 'releases 2.0, 2.1 and 3.0 before its ECO',
}

REPLACEMENTS = {}
SOURCES_FIRST = []
RTL = [os.environ.get('RTL_DIR', os.path.join(ROOT, 'rtl'))]


def sources():
    files = SOURCES_FIRST + [REPLACEMENTS.get(name, os.path.join(RTL[0], name))
             for name in ['pca_input.sv', 'pca_sram_bank.sv',
                          'pca_ref_bank.sv', 'pca_ref_store.sv']]
    files.append(os.path.join(ROOT, 'tb', 'models',
                              'sky130_sram_1kbyte_1rw1r_32x256_8.v'))
    files.append(os.path.join(HERE, 'macro_clock_check.sv'))
    files.append(os.path.join(HERE, 'tb_front.sv'))
    return files


def build_verilator(work, gate):
    binary = os.path.join(work, 'verilator', 'Vtb_front')
    command = ['verilator', '--binary', '--timing', '-j', '4',
               '--x-assign', 'unique', '--x-initial', 'unique',
               '--top-module', 'tb_front', '-Wno-fatal',
               '-DFUNCTIONAL', '-DUNIT_DELAY=',
               '--Mdir', os.path.join(work, 'verilator')] + gate + sources()
    print('building the bench with Verilator')
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def run_simulator(command_text, binary, stim_path, trace_path, cycles,
                  seed):
    plusargs = ['+stim=' + stim_path, '+trace=' + trace_path,
                '+cycles=%d' % cycles]
    if binary:
        command = [binary, '+verilator+rand+reset+2',
                   '+verilator+seed+%d' % (seed + 1)] + plusargs
    else:
        command = shlex.split(command_text) + sources() + plusargs
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        print(result.stderr[-3000:])
        raise SystemExit('the simulator exited with %d' % result.returncode)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description='Front end unit tests')
    parser.add_argument('--simulator-command',
                        help='simulator command that takes the sources, '
                        'the clock gate model and the plusargs; Verilator '
                        'runs when it is not given')
    parser.add_argument('--work', default='/tmp/front_unit')
    parser.add_argument('--gate', required=True, nargs='+',
                        help='clock gate model for simulation, with the '
                        'cell models that it needs')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rtl', default=RTL[0],
                        help='folder of the RTL under test')
    parser.add_argument('--replace', action='append', default=[],
                        help='use this file in place of the unit of '
                        'the same name')
    parser.add_argument('scenarios', nargs='*', default=list(SCENARIOS))
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    RTL[0] = os.path.abspath(args.rtl)
    for path in args.replace:
        REPLACEMENTS[os.path.basename(path)] = os.path.abspath(path)
    binary = None
    simulator = 'the simulator'
    if not args.simulator_command:
        binary = build_verilator(args.work, args.gate)
        simulator = 'Verilator'
    else:
        SOURCES_FIRST.extend(os.path.abspath(path) for path in args.gate)

    input_path = REPLACEMENTS.get('pca_input.sv',
                                  os.path.join(RTL[0], 'pca_input.sv'))
    with open(input_path, 'rb') as handle:
        input_digest = hashlib.sha256(handle.read()).hexdigest()
    print('input stage %s, digest %s' % (input_path, input_digest))

    passed = failed = missed = 0
    if check_model_rules():
        passed += 1
    else:
        failed += 1
    for name in args.scenarios:
        rng = random.Random('%s-%d' % (name, args.seed))
        stim = SCENARIOS[name](rng)
        stim_path = os.path.join(args.work, name + '.stim')
        trace_path = os.path.join(args.work, name + '.trace')
        stim.save(stim_path)
        started = time.time()
        print('%s: %d clocks on %s' % (name, len(stim.cycles), simulator))
        output = run_simulator(args.simulator_command, binary, stim_path,
                               trace_path, len(stim.cycles), args.seed)
        trace = read_trace(trace_path)
        check = Checker(name)
        check.expect(len(trace) == len(stim.cycles), 'trace is short')
        lines, reads, totals = expected_input(stim)
        check_input(trace, lines, check)
        report = {}
        if name not in ('tracking', 'disabled_frame'):
            accesses = store_plan(stim, reads)
            check_store(trace, stim, reads, accesses, check, report)
        print('  %d checks, %d failures, %.1f s'
              % (check.checks, check.failures, time.time() - started))
        print('  ' + ', '.join('%s %d' % item for item in totals.items()))
        for text in output.splitlines():
            if 'macro clocks' in text:
                print('  ' + text.split(': ', 1)[1])
        if report:
            latencies = sorted(set(report['latencies']))
            waits = report['waits']
            print('  reference read latency from rd_valid: %s clocks '
                  '(%d isolated reads)' % (latencies,
                                          len(report['latencies'])))
            print('  ring accesses %d, writes that waited %d, reads taken '
                  'from the write %d, longest access %s clocks'
                  % (report['accesses'], report['deferred'],
                     report['forwarded'], max(waits) if waits else None))
        for k, meets in sorted(report.get('directed', {}).items()):
            print('  sample %d met reference %d at edge 5 in %d of %d reads'
                  % (k, k, sum(meets), len(meets)))
        if report.get('waited'):
            print('  words whose write waited: %s'
                  % ' '.join(str(a) for a in report['waited'][:24]))
        release = KNOWN_MISSES.get((input_digest, name))
        if check.failures and release:
            missed += 1
            print('  known miss: %s FAILED (expected on %s)' % (name, release))
        elif check.failures:
            failed += 1
            print('  %s FAILED' % name)
        elif release:
            failed += 1
            print('  %s passed, but the known miss of %s did not show'
                  % (name, release))
        else:
            passed += 1
            print('  %s passed' % name)
    print('%d passed, %d failed, %d known misses' % (passed, failed, missed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
