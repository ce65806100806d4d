#!/usr/bin/env python3
"""Reference model of the rcb core domain: bit-exact FP32 add and cycle-level acceptance order."""

import argparse
import sys
from dataclasses import dataclass, field

PORTS = 4
BANKS = 2
LINES = 64
LANES = 4
FIFO_DEPTH = 4
LINE_BUFFER_DEPTH = 3
L2_CREDITS = 4
STAGES = 6
SAME_ENTRY_STAGES = 3

NEGATIVE_ZERO = 0x80000000
CANONICAL_NAN = 0x7FFFFFFF
INFINITY = 0x7F800000


# FP32 add

def fp32_add(a, b):
    sign_a = a >> 31
    sign_b = b >> 31
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    fraction_a = a & 0x7FFFFF
    fraction_b = b & 0x7FFFFF

    if (exponent_a == 0xFF and fraction_a) or (exponent_b == 0xFF and fraction_b):
        return CANONICAL_NAN

    if exponent_a == 0xFF and exponent_b == 0xFF:
        if sign_a != sign_b:
            return CANONICAL_NAN
        return (sign_a << 31) | INFINITY
    if exponent_a == 0xFF:
        return (sign_a << 31) | INFINITY
    if exponent_b == 0xFF:
        return (sign_b << 31) | INFINITY

    # Subnormal inputs read as zero of their sign
    if exponent_a == 0 and exponent_b == 0:
        return (sign_a & sign_b) << 31
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a

    # Exact sum in units of 2^(low - 150)
    low = min(exponent_a, exponent_b)
    value_a = ((1 << 23) | fraction_a) << (exponent_a - low)
    value_b = ((1 << 23) | fraction_b) << (exponent_b - low)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # Round to 24 bits, nearest even
    length = magnitude.bit_length()
    if length <= 24:
        significand = magnitude << (24 - length)
        exponent = low - (24 - length)
    else:
        shift = length - 24
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
        if significand == 1 << 24:
            significand >>= 1
            shift += 1
        exponent = low + shift

    # An exact sum below 2^-126 needs no rounding, so flushing here is exact
    if exponent <= 0:
        return sign << 31
    if exponent >= 0xFF:
        return (sign << 31) | INFINITY
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


# Beats and lines

@dataclass
class Beat:
    port: int
    number: int
    address: int
    mask: int
    data: tuple
    offer: int = 0

    @property
    def half(self):
        return (self.address >> 4) & 1

    @property
    def bank(self):
        return (self.address >> 5) & 1

    @property
    def index(self):
        return (self.address >> 6) & 0x3F

    @property
    def tag(self):
        return (self.address >> 12) & 0xFFFFFF


@dataclass
class Line:
    valid: bool = False
    tag: int = 0
    touched: int = 0
    data: list = field(default_factory=lambda: [0] * (2 * LANES))


@dataclass
class LineEntry:
    tag: int
    index: int
    touched: int
    data: list
    wants_read: bool
    complete_from: int = None


@dataclass
class Request:
    cycle: int
    address: int
    mask: int
    data: list

    def words(self):
        value = 0
        for lane in range(2 * LANES):
            value |= self.data[lane] << (32 * lane)
        return value


def request_of(entry, bank):
    data = [entry.data[lane] if entry.touched >> lane & 1 else 0 for lane in range(2 * LANES)]
    address = (entry.tag << 7) | (entry.index << 1) | bank
    return address, entry.touched, data


# Core domain, one clk cycle per step

class Core:

    def __init__(self, streams, credit_delay=0):
        self.streams = [list(stream) for stream in streams]
        self.credit_delay = credit_delay
        self.cycle = 0

        self.fifo = [[] for _ in range(PORTS)]
        self.ready = [True] * PORTS
        self.offered = [0] * PORTS

        self.stage = [[None] * STAGES for _ in range(BANKS)]
        self.claim = [None] * PORTS
        self.pointer = [0] * BANKS
        self.grant_enable = True

        self.lines = [[Line() for _ in range(LINES)] for _ in range(BANKS)]
        self.line_buffer = [[] for _ in range(BANKS)]
        self.free = [LINE_BUFFER_DEPTH] * BANKS
        self.pending = [False] * BANKS

        self.transfer = None
        self.egress = None
        self.credits = L2_CREDITS
        self.credit_returned = False
        self.prefer_bank1 = False
        self.credit_due = {}

        self.grants = []
        self.requests = []
        self.evictions = 0
        self.head_since = [None] * PORTS
        self.head_open_cycles = [0] * PORTS
        self.longest_wait = 0
        self.longest_open_wait = 0

    # Ingress

    def offered_beat(self, port):
        stream = self.streams[port]
        number = self.offered[port]
        if number < len(stream) and stream[number].offer <= self.cycle:
            return stream[number]
        return None

    # Grant rules

    def hazard(self, beat):
        for position, held in enumerate(self.stage[beat.bank]):
            if held is None or held.index != beat.index:
                continue
            if held.tag != beat.tag:
                return True
            if position < SAME_ENTRY_STAGES and held.half == beat.half:
                return True
        return False

    def older(self, first, second):
        return self.claim[first] < self.claim[second]

    def claim_block(self, port, heads):
        beat = heads[port]
        for other in range(PORTS):
            if other == port or self.claim[other] is None:
                continue
            rival = heads[other]
            if rival.bank != beat.bank or rival.index != beat.index:
                continue
            if self.claim[port] is None or self.older(other, port):
                return True
        return False

    def bank_open(self, bank):
        passes = (self.stage[bank][0] is not None) + (self.stage[bank][1] is not None)
        if not self.grant_enable:
            return False
        if self.pending[bank] and self.stage[bank][0] is not None:
            return False
        return self.free[bank] > passes

    def allocate(self):
        heads = [fifo[0] if fifo else None for fifo in self.fifo]
        opened = [self.bank_open(bank) for bank in range(BANKS)]
        requests = [False] * PORTS
        claims = [False] * PORTS
        for port, beat in enumerate(heads):
            if beat is None:
                continue
            refused = self.hazard(beat) or self.claim_block(port, heads)
            requests[port] = opened[beat.bank] and not refused
            claims[port] = self.grant_enable and self.claim[port] is None and refused

        grants = [None] * BANKS
        for bank in range(BANKS):
            for step in range(PORTS):
                port = (self.pointer[bank] + step) % PORTS
                if requests[port] and heads[port].bank == bank:
                    grants[bank] = port
                    break
        return heads, opened, grants, claims

    # Bank S1

    def read_modify_write(self, bank, beat):
        line = self.lines[bank][beat.index]
        shift = 4 * beat.half
        evicted = None
        if line.valid and line.tag == beat.tag:
            touched = line.touched
        else:
            if line.valid:
                evicted = LineEntry(line.tag, beat.index, line.touched, list(line.data), True)
            touched = 0
            line.valid = True
            line.tag = beat.tag
        for lane in range(LANES):
            if not beat.mask >> lane & 1:
                continue
            slot = shift + lane
            stored = line.data[slot] if touched >> slot & 1 else NEGATIVE_ZERO
            line.data[slot] = fp32_add(stored, beat.data[lane])
        line.touched = touched | (beat.mask << shift)
        return evicted

    def step(self):
        t = self.cycle

        # Ingress handshakes
        pushes = [None] * PORTS
        for port in range(PORTS):
            beat = self.offered_beat(port)
            if beat is not None and self.ready[port]:
                pushes[port] = beat

        heads, opened, grants, claims = self.allocate()

        # Waits, counted from the first cycle at the head
        for port, beat in enumerate(heads):
            if beat is None:
                continue
            if self.head_since[port] is None:
                self.head_since[port] = t
                self.head_open_cycles[port] = 0
            if opened[beat.bank]:
                self.head_open_cycles[port] += 1
            if port in grants:
                self.longest_wait = max(self.longest_wait, t - self.head_since[port])
                self.longest_open_wait = max(self.longest_open_wait, self.head_open_cycles[port] - 1)
                self.head_since[port] = None

        # S1 outcome and line-buffer allocation
        allocated = [0] * BANKS
        for bank in range(BANKS):
            beat = self.stage[bank][1]
            if beat is None:
                continue
            entry = self.read_modify_write(bank, beat)
            if entry is None:
                continue
            self.evictions += 1
            follower = self.stage[bank][0]
            if follower is not None and follower.index == beat.index and follower.half != beat.half:
                entry.wants_read = False
                entry.complete_from = t + 2
            self.line_buffer[bank].append(entry)
            allocated[bank] = 1

        # Second-half reads take a cycle with S0 empty
        for bank in range(BANKS):
            if self.pending[bank] and self.stage[bank][0] is None:
                for entry in self.line_buffer[bank]:
                    if entry.wants_read:
                        entry.wants_read = False
                        entry.complete_from = t + 2
                        break

        # Drain
        line_valid = [bool(self.line_buffer[bank]) and self.line_buffer[bank][0].complete_from is not None
                      and self.line_buffer[bank][0].complete_from <= t for bank in range(BANKS)]
        take_transfer = self.transfer is not None and (not line_valid[1] or not self.prefer_bank1)
        take_bank1 = line_valid[1] and (self.transfer is None or self.prefer_bank1)
        send = self.credits > 0 and (take_transfer or take_bank1)
        send_transfer = send and take_transfer
        send_bank1 = send and take_bank1
        transfer_load = line_valid[0] and (self.transfer is None or send_transfer)

        if self.egress is not None:
            self.requests.append(Request(t, *self.egress))
            self.credit_due[t + self.credit_delay] = True
        l2_credit = self.credit_due.pop(t, False)

        egress = None
        if send_transfer:
            egress = self.transfer
        elif send_bank1:
            egress = request_of(self.line_buffer[1][0], 1)
        popped = [0] * BANKS
        if transfer_load:
            self.transfer = request_of(self.line_buffer[0].pop(0), 0)
            popped[0] = 1
        elif send_transfer:
            self.transfer = None
        if send_bank1:
            self.line_buffer[1].pop(0)
            popped[1] = 1
        self.egress = egress
        if send:
            self.prefer_bank1 = send_transfer
        self.credits += self.credit_returned - send
        assert 0 <= self.credits <= L2_CREDITS
        self.credit_returned = l2_credit

        for bank in range(BANKS):
            self.free[bank] += popped[bank] - allocated[bank]
            assert 0 <= self.free[bank] <= LINE_BUFFER_DEPTH
            self.pending[bank] = any(entry.wants_read for entry in self.line_buffer[bank])

        # Pipeline, FIFOs, claims and pointers
        for bank in range(BANKS):
            port = grants[bank]
            beat = heads[port] if port is not None else None
            self.stage[bank] = [beat] + self.stage[bank][:-1]
            if port is not None:
                self.grants.append((t, bank, port, beat.number))
                self.fifo[port].pop(0)
                self.claim[port] = None
                self.pointer[bank] = (port + 1) % PORTS
        for port in range(PORTS):
            if claims[port]:
                self.claim[port] = (t, port)
            if pushes[port] is not None:
                self.fifo[port].append(pushes[port])
                self.offered[port] += 1
            self.ready[port] = len(self.fifo[port]) < FIFO_DEPTH

        self.cycle += 1

    def busy(self):
        return (any(self.offered[port] < len(self.streams[port]) for port in range(PORTS))
                or any(self.fifo) or any(any(bank) for bank in self.stage)
                or any(self.line_buffer) or self.transfer is not None or self.egress is not None)

    def run(self, limit=1000000):
        while self.busy():
            self.step()
            if self.cycle > limit:
                raise RuntimeError("no progress after %d cycles" % limit)
        return self

    def flush(self):
        # Lines left after traffic, in walk order: each bank's lines 0 to 63
        flushed = []
        for bank in range(BANKS):
            for index, line in enumerate(self.lines[bank]):
                if line.valid:
                    entry = LineEntry(line.tag, index, line.touched, list(line.data), False)
                    flushed.append(Request(None, *request_of(entry, bank)))
                    self.lines[bank][index] = Line()
        return flushed


# Workload figures

def rate_of(core, bank, first, last):
    granted = sum(1 for cycle, which, _, _ in core.grants if which == bank and first <= cycle < last)
    return granted / (last - first)


def make_beat(port, number, address, mask=0xF, value=0x3F800000):
    return Beat(port, number, address, mask, (value,) * LANES)


def distinct_entry_rate(beats=2000):
    streams = [[] for _ in range(PORTS)]
    for port in range(PORTS):
        bank = port % 2
        for number in range(beats):
            entry = (number * 2 + port // 2) % 128
            address = ((entry >> 1) << 6) | (bank << 5) | ((entry & 1) << 4)
            streams[port].append(make_beat(port, number, address))
    core = Core(streams).run()
    return rate_of(core, 0, 100, core.grants[-1][0])


def same_entry_rate(beats=500):
    streams = [[make_beat(0, number, 0x40) for number in range(beats)], [], [], []]
    core = Core(streams).run()
    return rate_of(core, 0, 20, core.grants[-1][0])


def sequential_rate(kilobytes=12):
    streams = [[] for _ in range(PORTS)]
    for bank in range(BANKS):
        number = 0
        for line in range(kilobytes * 1024 // 64):
            for half in range(2):
                address = ((line >> 6) << 12) | ((line & 63) << 6) | (bank << 5) | (half << 4)
                streams[bank].append(make_beat(bank, number, address))
                number += 1
    core = Core(streams).run()
    start = next(cycle for cycle, bank, _, number in core.grants if bank == 0 and number == 128)
    end = next(cycle for cycle, bank, _, number in core.grants if bank == 0 and number == len(streams[0]) - 1)
    return rate_of(core, 0, start, end)


def four_port_sequential_rate(beats=600):
    # Every port writes its own region in address order, as the bench's workload run does
    streams = [[] for _ in range(PORTS)]
    for number in range(beats):
        for port in range(PORTS):
            address = ((0x200000 + port * 0x1000) << 12) + port * 16 * 64 + 16 * number
            streams[port].append(make_beat(port, number, address))
    core = Core(streams).run()
    return rate_of(core, 0, 100, 1100)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--add", nargs=2, metavar="HEX", help="add two FP32 words given in hex")
    parser.add_argument("--figures", action="store_true", help="print the workload rates")
    arguments = parser.parse_args()

    if arguments.add:
        a, b = (int(word, 16) for word in arguments.add)
        print("%08x" % fp32_add(a, b))
    if arguments.figures or not arguments.add:
        print("distinct_entry_rate %.3f" % distinct_entry_rate())
        print("same_entry_rate %.3f" % same_entry_rate())
        print("sequential_rate %.3f" % sequential_rate())
        print("four_port_sequential_rate %.3f" % four_port_sequential_rate())
    return 0


if __name__ == "__main__":
    sys.exit(main())
