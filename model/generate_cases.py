#!/usr/bin/env python3
# Trigger engine test case generator

import argparse
import bisect
import collections
import heapq
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trigger_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

HOST_ID = 0x0000
DEVICE_ID = 0x0100
OTHER_FUNCTION_ID = 0x0101

LEAD_IN = 2000
MAX_WRITES = 40
SETTLE_CYCLES = 5000

STATUS_UR = 0b001
STATUS_CRS = 0b010
STATUS_CA = 0b100

RCB = 64


# Header encoding

def pack(dw0, dw1, dw2=0, dw3=0):
    return dw0 << 96 | dw1 << 64 | dw2 << 32 | dw3


def first_dword(fmt, type_code5, length, attr=0):
    return (fmt << 29 | type_code5 << 24 | (attr >> 2 & 1) << 18 | (attr & 3) << 12
            | (length & 0x3FF))


def address_words(address):
    if address >> 32:
        return 1, address >> 32, address & 0xFFFFFFFC
    return 0, address & 0xFFFFFFFC, 0


def memory_read(requester, tag, address, length, first_be=0xF, last_be=0xF, locked=False):
    four, word2, word3 = address_words(address)
    if length == 1:
        last_be = 0
    return pack(first_dword(four, 1 if locked else 0, length),
                requester << 16 | tag << 8 | last_be << 4 | first_be, word2, word3)


def memory_write(requester, address, length, first_be=0xF, last_be=0xF, tag=0):
    four, word2, word3 = address_words(address)
    if length == 1:
        last_be = 0
    return pack(first_dword(0b010 | four, 0, length),
                requester << 16 | tag << 8 | last_be << 4 | first_be, word2, word3)


def io_request(requester, tag, address, write):
    return pack(first_dword(0b010 if write else 0b000, 0b00010, 1),
                requester << 16 | tag << 8 | 0xF, address & 0xFFFFFFFC)


def config_request(requester, tag, target, register, write, type1=False):
    word2 = target << 16 | (register & 0xFFC)
    return pack(first_dword(0b010 if write else 0b000, 0b00101 if type1 else 0b00100, 1),
                requester << 16 | tag << 8 | 0xF, word2)


def atomic_request(requester, tag, address, operation, length):
    four, word2, word3 = address_words(address)
    type_code5 = {"FetchAdd": 0b01100, "Swap": 0b01101, "CAS": 0b01110}[operation]
    return pack(first_dword(0b010 | four, type_code5, length),
                requester << 16 | tag << 8 | 0xFF, word2, word3)


def message(requester, code, routing, length=0, tag=0, payload=(0, 0)):
    fmt = 0b011 if length else 0b001
    return pack(first_dword(fmt, 0b10000 | routing, length),
                requester << 16 | tag << 8 | code, payload[0], payload[1])


def completion(completer, requester, tag, byte_count, lower_address, length,
               status=0, with_data=True, locked=False):
    fmt = 0b010 if with_data else 0b000
    return pack(first_dword(fmt, 0b01010 | int(locked), length if with_data else 0),
                completer << 16 | status << 13 | (byte_count & 0xFFF),
                requester << 16 | tag << 8 | (lower_address & 0x7F))


def true_read_bytes(length, first_be, last_be):
    count = model.memory_read_byte_count(length, first_be, last_be)
    return count if count else 4096


def read_completions(rng, completer, requester, tag, address, length, first_be=0xF,
                     last_be=0xF, locked=False, max_payload=256):
    """Split completions of a memory read at RCB boundaries, Lower address and Byte count exact."""
    if length == 1:
        last_be = 0
    if length == 1 and first_be == 0:
        return [completion(completer, requester, tag, 1, address & 0x7C, 1, locked=locked)]
    start = (address & ~3) + model.first_enabled_offset(first_be)
    remaining = true_read_bytes(length, first_be, last_be)
    end = start + remaining
    headers = []
    cursor = start
    while remaining > 0:
        boundary = (cursor // RCB + 1) * RCB
        extra = rng.randrange(max_payload // RCB)
        while extra and boundary + extra * RCB - (cursor & ~3) > max_payload:
            extra -= 1
        stop = min(end, boundary + extra * RCB)
        span = ((stop + 3) & ~3) - (cursor & ~3)
        headers.append(completion(completer, requester, tag, remaining, cursor, span // 4,
                                  locked=locked))
        remaining -= stop - cursor
        cursor = stop
    return headers


def header_name(data):
    header = model.Header(data)
    fmt, type_code5 = header.fmt, header.type
    if header.kind == model.KIND_COMPLETION:
        return ("CplD" if header.with_data else "Cpl") + ("Lk" if type_code5 & 1 else "")
    if header.kind == model.KIND_REQUEST:
        return {0b00000: "MRd", 0b00001: "MRdLk", 0b00010: "IOWr" if fmt & 2 else "IORd",
                0b00100: "CfgWr0" if fmt & 2 else "CfgRd0",
                0b00101: "CfgWr1" if fmt & 2 else "CfgRd1",
                0b01100: "FetchAdd", 0b01101: "Swap", 0b01110: "CAS"}[type_code5]
    if fmt in (0b010, 0b011) and type_code5 == 0:
        return "MWr"
    if type_code5 >> 3 == 0b10:
        return "MsgD" if fmt & 2 else "Msg"
    return "other"


# Trace and case files

class Trace:
    def __init__(self, timestamp_start):
        self.timestamp_start = timestamp_start
        self.lines = []

    @property
    def cycle(self):
        return len(self.lines)

    def timestamp(self, cycle):
        # 12.5 ns per cycle in 1 ns timestamp units
        return (self.timestamp_start + cycle * 25 // 2) & 0xFFFFFFFF

    def idle(self, count=1):
        for _ in range(count):
            self.lines.append((False, 0, self.timestamp(self.cycle)))

    def header(self, data):
        self.lines.append((True, data, self.timestamp(self.cycle)))

    def idle_until(self, cycle):
        if cycle < self.cycle:
            raise ValueError("cycle %d already passed (now %d)" % (cycle, self.cycle))
        self.idle(cycle - self.cycle)

    def header_at(self, cycle, data):
        self.idle_until(cycle)
        self.header(data)


def condition_register(index, offset):
    return model.CONDITION_BASE + model.CONDITION_SPAN * index + offset


def level_register(level, offset):
    return model.LEVEL_BASE + model.LEVEL_SPAN * level + offset


def run_model(writes, trace):
    engine = model.TriggerEngine(12)
    for address, data in writes:
        engine.write_register(address, data)
    for valid, data, timestamp in trace.lines:
        engine.step(valid, data, timestamp)
    return engine


def check_settled(name, engine):
    """Fail if more idle cycles would change anything that the testbench compares."""
    before = (len(engine.triggers), engine.final_registers())
    for _ in range(SETTLE_CYCLES):
        engine.step()
    after = (len(engine.triggers), engine.final_registers())
    if before != after:
        raise RuntimeError("%s: trace ends before the engine has settled" % name)


def write_case(directory, name, command, writes, trace):
    if len(writes) > MAX_WRITES:
        raise RuntimeError("%s: %d configuration writes, limit %d" % (name, len(writes), MAX_WRITES))
    if any(valid for valid, _, _ in trace.lines[:LEAD_IN]):
        raise RuntimeError("%s: trace must start with %d idle cycles" % (name, LEAD_IN))
    if any(valid for valid, _, _ in trace.lines[-20:]):
        raise RuntimeError("%s: trace must end with 20 idle cycles" % name)

    engine = run_model(writes, trace)
    lines = model.expected_lines(engine)
    check_settled(name, engine)

    banner = "# Generated by %s, do not edit\n" % command
    base = os.path.join(directory, name)
    with open(base + ".cfg", "w") as handle:
        handle.write(banner)
        for address, data in writes:
            handle.write("%03X %08X\n" % (address, data))
    with open(base + ".hdr", "w") as handle:
        handle.write(banner)
        handle.write("".join("%d %032X %08X\n" % (int(valid), data, timestamp)
                             for valid, data, timestamp in trace.lines))
    with open(base + ".exp", "w") as handle:
        handle.write(banner)
        handle.write("# T pulse_cycle mask source_cycle, cycles in decimal\n")
        handle.write("\n".join(lines) + "\n")
    return engine


def case_summary(engine, trace):
    kinds = collections.Counter(header_name(data) for valid, data, _ in trace.lines if valid)
    outputs = collections.Counter()
    for trigger in engine.triggers:
        outputs[trigger.mask.bit_length() - 1] += 1
    registers = dict(engine.final_registers())
    return kinds, outputs, registers


def print_summary(name, engine, trace, writes, elapsed):
    kinds, outputs, registers = case_summary(engine, trace)
    headers = sum(kinds.values())
    print("  %s: %d cycles, %d headers, %d writes, %.1f s" % (
        name, trace.cycle, headers, len(writes), elapsed))
    print("    headers: " + ", ".join("%s %d" % item for item in sorted(kinds.items())))
    print("    triggers: %d (%s), records: %d" % (
        len(engine.triggers),
        ", ".join("trig_out[%d] %d" % item for item in sorted(outputs.items())),
        len(engine.records)))
    names = ("HEADER_COUNT", "DUPLICATE_COUNT", "UNEXPECTED_COUNT", "MISMATCH_COUNT",
             "LOWER_ADDRESS_COUNT", "BYTE_COUNT_COUNT", "TIMEOUT_COUNT", "OVERFLOW_COUNT")
    print("    " + ", ".join("%s %d" % (label, registers[getattr(model, label)])
                             for label in names))
    print("    SEQ_STATUS %X" % registers[model.SEQ_STATUS])


# Workload traffic

class Traffic:
    """One header in every cycle: split completion bursts back to back, new traffic between."""

    def __init__(self, rng, trace, end_cycle):
        self.rng = rng
        self.trace = trace
        self.end_cycle = end_cycle
        self.drain_cycle = end_cycle - 700
        self.bursts = []
        self.active = collections.deque()
        self.serial = 0
        self.free_tags = {0: sorted(rng.sample(range(256), 48)),
                          1: sorted(rng.sample(range(256), 128))}
        self.lost_tags = {0: [], 1: []}
        self.injections = []

    # Tags and bursts

    def take_tag(self, side):
        tags = self.free_tags[side]
        if not tags:
            return None
        return tags.pop(self.rng.randrange(len(tags)))

    def release(self, side, tag):
        self.free_tags[side].append(tag)

    def schedule(self, delay, headers, side=None, tag=None):
        items = [(data, None) for data in headers]
        if side is not None and items:
            items[-1] = (items[-1][0], (side, tag))
        self.serial += 1
        heapq.heappush(self.bursts, (self.trace.cycle + delay, self.serial, items))

    def inject(self, offset, action):
        self.injections.append((offset, action))

    # Main loop

    def run(self, start_cycle):
        self.injections = sorted(((start_cycle + offset, index, action)
                                  for index, (offset, action) in enumerate(self.injections)),
                                 key=lambda item: item[:2])
        while self.trace.cycle < self.end_cycle:
            cycle = self.trace.cycle
            if not self.active and self.bursts and self.bursts[0][0] <= cycle:
                self.active.extend(heapq.heappop(self.bursts)[2])
            if self.active:
                data, release = self.active.popleft()
                self.trace.header(data)
                if release:
                    self.release(*release)
                continue
            if self.injections and self.injections[0][0] <= cycle:
                if self.injections.pop(0)[2]() is False:
                    raise RuntimeError("workload: no free tag for an injected request")
                continue
            self.new_traffic()
        if self.bursts or self.active:
            raise RuntimeError("workload: completions still pending at the end")

    def new_traffic(self):
        rng = self.rng
        if self.trace.cycle >= self.drain_cycle:
            choice = rng.choice(("dma_write", "dma_write", "host_write", "msi"))
        else:
            choice = rng.choices(
                ("host_read", "dma_read", "host_write", "dma_write", "msi", "message",
                 "config", "io", "atomic"),
                (12, 12, 10, 24, 3, 5, 4, 2, 2))[0]
        if not getattr(self, choice)():
            self.dma_write()

    # Host traffic

    def host_read(self, lost=False, partial=False, status=None, corrupt=None):
        rng = self.rng
        tag = self.take_tag(0)
        if tag is None:
            return False
        length = rng.choice((1, 1, 1, 2, 4, 8, 16, 32, 64))
        if length == 1:
            first_be, last_be = rng.choice((0xF, 0xF, 0x1, 0x3, 0xC, 0x6, 0x8, 0x9)), 0
        else:
            first_be = rng.choice((0xF, 0xF, 0xE, 0xC, 0x8))
            last_be = rng.choice((0xF, 0xF, 0x7, 0x3, 0x1))
        if rng.random() < 0.2:
            address = 0x38_0000_0000 + rng.randrange(0, 0x10000, 4)
        else:
            address = 0xF7C0_0000 + rng.randrange(0, 0x4000, 4)
        if corrupt or partial:
            length, first_be, last_be = 64, 0xE, 0x7
            address = 0xF7C0_2000 + 0x40 * rng.randrange(16) + 0x10
        self.trace.header(memory_read(HOST_ID, tag, address, length, first_be, last_be))
        if lost:
            self.lost_tags[0].append(tag)
            return True
        headers = read_completions(rng, DEVICE_ID, HOST_ID, tag, address, length,
                                   first_be, last_be, max_payload=128)
        if status is not None:
            bytes_total = model.memory_read_byte_count(length, first_be, last_be)
            headers = [completion(DEVICE_ID, HOST_ID, tag, bytes_total, address, 0,
                                  status=status, with_data=False)]
        if corrupt:
            headers[1] = corrupt(headers[1])
        if partial:
            self.lost_tags[0].append(tag)
            self.schedule(rng.randint(60, 300), headers[:2])
        else:
            self.schedule(rng.randint(60, 300), headers, 0, tag)
        return True

    def host_write(self):
        rng = self.rng
        address = 0xF7C0_1000 + 8 * rng.randrange(64)
        self.trace.header(memory_write(HOST_ID, address, 1))
        return True

    def config(self, type1=False, status=None, write=None):
        rng = self.rng
        tag = self.take_tag(0)
        if tag is None:
            return False
        write = rng.random() < 0.3 if write is None else write
        target = 0x0200 if type1 else 0x0100
        register = rng.randrange(0, 0x100, 4)
        self.trace.header(config_request(HOST_ID, tag, target, register, write, type1))
        if status is not None:
            reply = completion(DEVICE_ID, HOST_ID, tag, 4, 0, 0, status=status, with_data=False)
        else:
            reply = completion(DEVICE_ID, HOST_ID, tag, 4, 0, 1, with_data=not write)
        self.schedule(rng.randint(20, 80), [reply], 0, tag)
        return True

    def io(self):
        rng = self.rng
        tag = self.take_tag(0)
        if tag is None:
            return False
        write = rng.random() < 0.5
        self.trace.header(io_request(HOST_ID, tag, 0xE000 + 4 * rng.randrange(16), write))
        reply = completion(DEVICE_ID, HOST_ID, tag, 4, 0, 1, with_data=not write)
        self.schedule(rng.randint(20, 80), [reply], 0, tag)
        return True

    def locked_read(self, fail=False):
        tag = self.take_tag(0)
        if tag is None:
            return False
        address = 0xF7C0_3000 + 4 * self.rng.randrange(64)
        self.trace.header(memory_read(HOST_ID, tag, address, 1, 0xF, locked=True))
        if fail:
            reply = completion(DEVICE_ID, HOST_ID, tag, 4, address, 0, status=STATUS_UR,
                               with_data=False, locked=True)
        else:
            reply = completion(DEVICE_ID, HOST_ID, tag, 4, address, 1, locked=True)
        self.schedule(self.rng.randint(60, 200), [reply], 0, tag)
        return True

    # Device traffic

    def dma_address(self):
        rng = self.rng
        pick = rng.random()
        if pick < 0.45:
            return 0x0800_0000 + 0x1000 * rng.randrange(4096)
        if pick < 0.92:
            return 0x1_2000_0000 + 0x1000 * rng.randrange(4096)
        return 0x0004_0000_0000_0000 + 0x1000 * rng.randrange(4096)

    def dma_read(self, length=None, lost=False, status=None, corrupt=None):
        rng = self.rng
        tag = self.take_tag(1)
        if tag is None:
            return False
        if length is None:
            length = rng.choice((16, 16, 128, 128, 64, 32, 2))
        address = self.dma_address()
        first_be, last_be = 0xF, 0xF
        if rng.random() < 0.25:
            address += 4 * rng.randrange(1, 16)
            first_be = rng.choice((0xF, 0xE, 0xC))
            last_be = rng.choice((0xF, 0x3))
        if length == 0:
            address &= ~0xFFF
            first_be, last_be = 0xF, 0xF
        self.trace.header(memory_read(DEVICE_ID, tag, address, length, first_be, last_be))
        if lost:
            self.lost_tags[1].append(tag)
            return True
        headers = read_completions(rng, HOST_ID, DEVICE_ID, tag, address, length,
                                   first_be, last_be)
        if status is not None:
            bytes_total = model.memory_read_byte_count(length, first_be, last_be)
            headers = [completion(HOST_ID, DEVICE_ID, tag, bytes_total, address, 0,
                                  status=status, with_data=False)]
        if corrupt:
            headers[min(2, len(headers) - 1)] = corrupt(headers[min(2, len(headers) - 1)])
        self.schedule(rng.randint(40, 160), headers, 1, tag)
        return True

    def dma_write(self):
        rng = self.rng
        length = rng.choice((16, 32, 64, 64))
        self.trace.header(memory_write(DEVICE_ID, self.dma_address(), length))
        return True

    def msi(self):
        self.trace.header(memory_write(DEVICE_ID, 0xFEE0_0000 | self.rng.randrange(4) << 12, 1))
        return True

    def message(self):
        rng = self.rng
        if rng.random() < 0.6:
            # Latency tolerance reporting, routed to the root complex
            self.trace.header(message(DEVICE_ID, 0x10, 0b000))
        else:
            # Vendor-defined message with data, routed by ID
            self.trace.header(message(DEVICE_ID, 0x7F, 0b010, 1, payload=(0x00001AB4, 0)))
        return True

    def atomic(self):
        rng = self.rng
        tag = self.take_tag(1)
        if tag is None:
            return False
        operation, length, returned = rng.choice(
            (("FetchAdd", 1, 1), ("Swap", 2, 2), ("CAS", 4, 2)))
        address = 0x1_2000_0000 + 8 * rng.randrange(4096)
        self.trace.header(atomic_request(DEVICE_ID, tag, address, operation, length))
        byte_count = model.request_byte_count(
            model.CLASS_CAS if operation == "CAS" else model.CLASS_ATOMIC, length, 0xF, 0xF)
        reply = completion(HOST_ID, DEVICE_ID, tag, byte_count, 0, returned)
        self.schedule(rng.randint(40, 120), [reply], 1, tag)
        return True

    # Anomalies

    def duplicate_tag(self, side):
        tag = self.lost_tags[side].pop(0)
        rng = self.rng
        if side == 0:
            address = 0xF7C0_0100
            self.trace.header(memory_read(HOST_ID, tag, address, 8))
            headers = read_completions(rng, DEVICE_ID, HOST_ID, tag, address, 8)
        else:
            address = 0x0800_4000
            self.trace.header(memory_read(DEVICE_ID, tag, address, 16))
            headers = read_completions(rng, HOST_ID, DEVICE_ID, tag, address, 16)
        self.schedule(rng.randint(60, 150), headers, side, tag)

    def unexpected(self, side):
        tags = self.free_tags[side]
        tag = tags[self.rng.randrange(len(tags))]
        if side == 0:
            self.trace.header(completion(DEVICE_ID, HOST_ID, tag, 4, 0x20, 1))
        else:
            self.trace.header(completion(HOST_ID, DEVICE_ID, tag, 64, 0, 16))

    def requester_mismatch_sequence(self):
        # A host read whose tag is then reused by another function of the device
        tag = self.take_tag(0)
        address = 0xF7C0_0200
        self.trace.header(memory_read(HOST_ID, tag, address, 4))
        headers = read_completions(self.rng, DEVICE_ID, HOST_ID, tag, address, 4)
        self.schedule(200, headers, 0, tag)
        bisect.insort(self.injections, (self.trace.cycle + 5, -1, lambda: self.trace.header(
            memory_read(OTHER_FUNCTION_ID, tag, 0x0800_8000, 16))), key=lambda item: item[:2])

    def foreign_write(self):
        self.trace.header(memory_write(OTHER_FUNCTION_ID, 0x0800_9000, 16))

    def foreign_completion(self):
        self.trace.header(completion(HOST_ID, OTHER_FUNCTION_ID, 0x21, 64, 0, 16))

    def foreign_message(self):
        self.trace.header(message(OTHER_FUNCTION_ID, 0x10, 0b000))

    def long_read(self):
        self.dma_read(length=0)


def bad_lower_address(data):
    return data ^ 0x10 << 32


def bad_byte_count(data):
    header = model.Header(data)
    return data ^ header.byte_count << 64 ^ ((header.byte_count + 0x40) & 0xFFF) << 64


def workload_config():
    writes = [
        (model.DEVICE_REQUESTER_ID, DEVICE_ID),
        (model.TIMEOUT_LIMIT_0, 1),
        (model.TIMEOUT_LIMIT_0 + 4, 3),
    ]

    # Conditions
    conditions = [
        # Memory read requests
        [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0xDF00_4000)],
        # Paired, latency 1,000 to 3,000 ns
        [(model.CONTROL, 0x5), (model.LATENCY_LOW, 1000), (model.LATENCY_HIGH, 3000)],
        # Fourth or later completion of a split read
        [(model.CONTROL, 0x0004_0011)],
        # Every second address below 1 GB
        [(model.CONTROL, 0x9), (model.ADDRESS_HIGH_0, 0x0FFF_FFFF), (model.OCCURRENCE, 2)],
        # Unexpected completions
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x0808)],
        # Messages
        [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0xC018_0010)],
        # Host requester
        [(model.CONTROL, 0x1), (model.REQUESTER_MASK, 0x1FFFF)],
        # CplD
        [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0x00FF_004A)],
        # Timeout limit 0, host side
        [(model.CONTROL, 0x103), (model.REQUESTER_MASK, 0x10000)],
        # Timeout limit 1, either side
        [(model.CONTROL, 0x203)],
        # Duplicate tags
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x1010)],
        # Unsupported Request status
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0xE020)],
    ]
    for index, registers in enumerate(conditions):
        for offset, data in registers:
            writes.append((condition_register(index, offset), data))

    # Sequencer and prescalers
    levels = [
        (0x0001, 0x0002, 200),
        (0x0020, 0x0480, 150),
        (0x0040, 0x0008, 8),
        (0x0000, 0x0B14, 0),
    ]
    for level, (mask_a, mask_b, window) in enumerate(levels):
        if mask_a:
            writes.append((level_register(level, 0), mask_a))
        writes.append((level_register(level, 4), mask_b))
        if window:
            writes.append((level_register(level, 8), window))
    writes.append((model.PRESCALE_BASE, 1))
    writes.append((model.PRESCALE_BASE + 4, 3))
    writes.append((model.SEQ_CONTROL, 0xF31))
    return writes


# Cases

def case_workload(seed):
    rng = random.Random(seed)
    writes = workload_config()
    busy = 12000

    # Timestamps wrap 2^32 about 8,000 cycles into the busy phase
    trace = Trace(0x1_0000_0000 - (LEAD_IN + 8000) * 25 // 2)
    trace.idle(LEAD_IN)
    end = LEAD_IN + busy
    traffic = Traffic(rng, trace, end)

    # Requests that are never completed, and partial reads
    for offset in (600, 2100, 3900, 5600, 7400, 9000):
        traffic.inject(offset, lambda: traffic.host_read(lost=True))
    for offset in (1200, 4700, 8200):
        traffic.inject(offset, lambda: traffic.dma_read(lost=True))
    for offset in (3000, 8600):
        traffic.inject(offset, lambda: traffic.host_read(partial=True))

    # Duplicate tags reuse lost ones
    traffic.inject(4300, lambda: traffic.duplicate_tag(0))
    traffic.inject(6000, lambda: traffic.duplicate_tag(1))
    traffic.inject(9500, lambda: traffic.duplicate_tag(0))

    # Unexpected completions
    for offset, side in ((1500, 0), (5200, 1), (7000, 0), (10000, 0)):
        traffic.inject(offset, lambda side=side: traffic.unexpected(side))

    # Requester mismatches
    traffic.inject(2500, traffic.requester_mismatch_sequence)
    traffic.inject(6800, traffic.foreign_write)
    traffic.inject(7800, traffic.foreign_completion)
    traffic.inject(9800, traffic.foreign_message)

    # Unsuccessful completion status
    traffic.inject(1800, lambda: traffic.config(type1=True, status=STATUS_UR, write=False))
    traffic.inject(5000, lambda: traffic.host_read(status=STATUS_CA))
    traffic.inject(8800, lambda: traffic.dma_read(status=STATUS_UR))
    traffic.inject(10500, lambda: traffic.config(status=STATUS_CRS, write=True))

    # Lower address and byte count errors
    traffic.inject(3500, lambda: traffic.host_read(corrupt=bad_lower_address))
    traffic.inject(4000, lambda: traffic.dma_read(length=128, corrupt=bad_byte_count))

    # Long reads, locked reads
    traffic.inject(2800, traffic.long_read)
    traffic.inject(7600, traffic.long_read)
    traffic.inject(6200, traffic.locked_read)
    traffic.inject(6300, lambda: traffic.locked_read(fail=True))

    # Bring the sequencer out of its last level before the trace ends
    traffic.inject(busy - 40, lambda: traffic.unexpected(0))
    traffic.inject(busy - 20, lambda: traffic.unexpected(0))

    traffic.run(LEAD_IN)
    if not all(valid for valid, _, _ in trace.lines[LEAD_IN:end]):
        raise RuntimeError("workload: idle cycle in the busy phase")
    trace.idle(400)
    return writes, trace


def case_sequencer(seed):
    del seed
    markers = {
        "a": memory_write(HOST_ID, 0xF7C0_1000, 1),
        "b": memory_write(HOST_ID, 0x38_0000_1000, 1),
        "msg": message(DEVICE_ID, 0x10, 0b100),
        "msgd": message(DEVICE_ID, 0x50, 0b100, 1),
        "id": message(DEVICE_ID, 0x7F, 0b010),
    }
    writes = [
        (model.DEVICE_REQUESTER_ID, DEVICE_ID),
        (model.TIMEOUT_LIMIT_0, 1),
        # MWr 3DW, MWr 4DW, local message, local MsgD, message by ID, timeout
        (condition_register(0, model.CONTROL), 0x1),
        (condition_register(0, model.TYPE_MATCH), 0x00FF_0040),
        (condition_register(1, model.CONTROL), 0x1),
        (condition_register(1, model.TYPE_MATCH), 0x00FF_0060),
        (condition_register(2, model.CONTROL), 0x1),
        (condition_register(2, model.TYPE_MATCH), 0xC01F_0014),
        (condition_register(3, model.CONTROL), 0x1),
        (condition_register(3, model.TYPE_MATCH), 0x00FF_0074),
        (condition_register(4, model.CONTROL), 0x1),
        (condition_register(4, model.TYPE_MATCH), 0x00FF_0032),
        (condition_register(5, model.CONTROL), 0x103),
        # Level 0: a then b or timeout within 4
        (level_register(0, 0), 0x01),
        (level_register(0, 4), 0x22),
        (level_register(0, 8), 4),
        # Level 1: no A, any local message, output disabled
        (level_register(1, 4), 0x04),
        # Level 2: MsgD then message by ID or timeout within 6
        (level_register(2, 0), 0x08),
        (level_register(2, 4), 0x30),
        (level_register(2, 8), 6),
        # Level 3 is past the last level and never used
        (level_register(3, 0), 0x01),
        (level_register(3, 4), 0x02),
        (model.PRESCALE_BASE + 8, 2),
        (model.PRESCALE_BASE + 12, 1),
        (model.SEQ_CONTROL, 0xD21),
    ]
    trace = Trace(0x0010_0000)
    trace.idle(LEAD_IN)

    def play(start, steps):
        for offset, name in steps:
            trace.header_at(start + offset, markers[name])
        return trace.cycle

    # Level 0 done, level 1 done by a message, then level 2 closes in its last window cycle
    cursor = play(2100, [(0, "a"), (1, "b"), (3, "msg"), (4, "id"), (5, "msgd"), (11, "id")])

    # Window expiry, then renewal
    cursor = play(cursor + 10, [(0, "a"), (5, "b"), (10, "a"), (13, "a"), (17, "b")])

    # The MsgD that completes level 1 does not open level 2
    cursor = play(cursor + 10, [(0, "msgd"), (2, "id")])

    # Level 2 expires while an A of level 0 arrives, which is not applied
    cursor = play(cursor + 10, [(0, "msgd"), (6, "a"), (7, "b"), (9, "a"), (10, "b")])

    # B in the expiring cycle wins, A in the expiring cycle renews
    cursor = play(cursor + 10, [(0, "msg"), (2, "msgd"), (7, "msgd"), (13, "id")])
    cursor = play(cursor + 10, [(0, "a"), (4, "b"), (6, "msg")])
    cursor = play(cursor + 10, [(0, "msgd"), (6, "msgd"), (12, "id")])
    cursor = play(cursor + 10, [(0, "a"), (4, "a"), (8, "a"), (12, "b")])

    # A lost read gives a timeout at tick + 1, judged with the header of its cycle
    lost_tag = 0x33
    trace.header_at(cursor + 10, memory_read(HOST_ID, lost_tag, 0xF7C0_0040, 1))
    issue_tick = trace.cycle - 1 >> 9
    timeout_cycle = (issue_tick + 1) * 512 + lost_tag
    if timeout_cycle - trace.cycle < 40:
        raise RuntimeError("sequencer: timeout too close to its request")

    # Level 1 is done by a message, level 2 opened, and both lanes complete it together
    play(timeout_cycle - 20, [(0, "msg"), (16, "msgd"), (20, "id")])

    # A and a timeout in one cycle open level 0 only, b completes it
    lost_tag = 0x44
    trace.header_at(trace.cycle + 5, memory_read(HOST_ID, lost_tag, 0xF7C0_0080, 1))
    timeout_cycle = ((trace.cycle - 1 >> 9) + 1) * 512 + lost_tag
    play(timeout_cycle, [(0, "a"), (1, "b")])

    # Level 2 done twice more, the second time by the timeout lane alone
    lost_tag = 0x55
    trace.header_at(trace.cycle + 5, memory_read(HOST_ID, lost_tag, 0xF7C0_00C0, 1))
    timeout_cycle = ((trace.cycle - 1 >> 9) + 1) * 512 + lost_tag
    play(timeout_cycle - 40, [(0, "msg"), (2, "msgd"), (4, "id"), (10, "a"), (11, "b"),
                              (20, "msg"), (37, "msgd")])

    # End in level 0 waiting for A
    trace.idle(1200)
    return writes, trace


def case_tag_table(seed):
    rng = random.Random(seed)
    host = 0x0008
    writes = [
        (model.HOST_REQUESTER_ID, host),
        (model.DEVICE_REQUESTER_ID, DEVICE_ID),
        (model.TIMEOUT_LIMIT_0, 1),
        (model.TIMEOUT_LIMIT_0 + 4, 2),
        (model.TIMEOUT_LIMIT_0 + 8, 2),
    ]
    conditions = [
        # Every completion
        [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0xC000_8000)],
        # Byte count error
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x0101)],
        # Lower address error
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x0202)],
        # Duplicate tag
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x1010)],
        # Unexpected completion
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x0808)],
        # Requester mismatch
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x0404)],
        # Completion count at its limit
        [(model.CONTROL, 0x007F_0011)],
        # Address 0x4_0000_0000 to 0x4_0000_0FFF
        [(model.CONTROL, 0x9), (model.ADDRESS_LOW_1, 0x1), (model.ADDRESS_HIGH_0, 0x3FF),
         (model.ADDRESS_HIGH_1, 0x1)],
        # Latency 0x0F00 to 0x1100 across the timestamp wrap
        [(model.CONTROL, 0x5), (model.LATENCY_LOW, 0x0F00), (model.LATENCY_HIGH, 0x1100)],
        # Completion of a memory read, or unpaired (request type code 0 for both)
        [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0xDF00_8000)],
        # Any timeout
        [(model.CONTROL, 0xF03)],
        # Unsupported Request status
        [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0xE020)],
    ]
    for index, registers in enumerate(conditions):
        for offset, data in registers:
            writes.append((condition_register(index, offset), data))
    writes.append((level_register(0, 4), 0xFFF))
    writes.append((model.SEQ_CONTROL, 0x101))

    # Timestamps wrap in the middle of the trace
    trace = Trace(0x1_0000_0000 - (LEAD_IN + 1500) * 25 // 2)
    trace.idle(LEAD_IN)

    def read_and_complete(requester, completer, tag, address, length, first_be=0xF,
                          last_be=0xF, gap=20, spacing=0, max_payload=256):
        trace.header(memory_read(requester, tag, address, length, first_be, last_be))
        trace.idle(gap)
        for data in read_completions(rng, completer, requester, tag, address, length,
                                     first_be, last_be, max_payload=max_payload):
            trace.header(data)
            trace.idle(spacing)
        trace.idle(10)

    # Byte counts of single-DW reads and partial byte enables
    for tag, (length, first_be, last_be) in enumerate(
            [(1, 0x1, 0), (1, 0x9, 0), (1, 0x6, 0), (1, 0x0, 0), (1, 0x8, 0),
             (2, 0xE, 0x1), (3, 0x8, 0x7), (16, 0xC, 0x3)]):
        read_and_complete(host, DEVICE_ID, tag, 0xF7C0_0000 + 0x44 * tag, length,
                          first_be, last_be)

    # Split completions at distances 1 to 5
    for spacing in range(5):
        read_and_complete(DEVICE_ID, host, 0x10 + spacing, 0x0800_0000 + 0x1000 * spacing + 0x24,
                          64, 0xC, 0x3, spacing=spacing, max_payload=64)

    # A 4096-byte read, Length 0
    read_and_complete(DEVICE_ID, host, 0x20, 0x4_0000_0000, 0, max_payload=256)

    # Completion count saturates at 127
    tag = 0x21
    trace.header(memory_read(DEVICE_ID, tag, 0x0800_A000, 0))
    trace.idle(10)
    remaining = 4096
    cursor = 0
    while remaining:
        words = min(7, remaining // 4)
        trace.header(completion(host, DEVICE_ID, tag, remaining, cursor, words))
        remaining -= 4 * words
        cursor += 4 * words
    trace.idle(10)

    # Duplicate tag: the second request replaces the first
    trace.header(memory_read(host, 0x30, 0xF7C0_0400, 1))
    trace.idle(30)
    trace.header(memory_read(host, 0x30, 0xF7C0_0800, 2))
    trace.idle(30)
    for data in read_completions(rng, DEVICE_ID, host, 0x30, 0xF7C0_0800, 2):
        trace.header(data)
    trace.idle(10)

    # Unexpected completions: a tag never used, and one after its entry closed
    trace.header(completion(DEVICE_ID, host, 0x31, 4, 0, 1))
    trace.idle(5)
    trace.header(memory_read(host, 0x32, 0xF7C0_0900, 1))
    trace.header(completion(DEVICE_ID, host, 0x32, 4, 0, 1))
    trace.header(completion(DEVICE_ID, host, 0x32, 4, 0, 1))
    trace.idle(10)

    # Host read tag 0x05 outstanding while another function reuses the tag
    trace.header(memory_read(host, 0x05, 0xF7C0_0A00, 1))
    trace.idle(3)
    trace.header(memory_read(OTHER_FUNCTION_ID, 0x05, 0x0800_B000, 16))
    trace.idle(3)
    trace.header(completion(host, OTHER_FUNCTION_ID, 0x05, 64, 0, 16))
    trace.idle(20)
    trace.header(completion(DEVICE_ID, host, 0x05, 4, 0, 1))
    trace.idle(10)

    # Unsuccessful status closes the entry without checks
    trace.header(memory_read(host, 0x34, 0xF7C0_0B00, 4))
    trace.idle(10)
    trace.header(completion(DEVICE_ID, host, 0x34, 99, 0x55, 0, status=STATUS_UR, with_data=False))
    trace.header(completion(DEVICE_ID, host, 0x34, 16, 0, 4))
    trace.idle(10)

    # A completion without data closes a read, with its checks
    trace.header(memory_read(host, 0x35, 0xF7C0_0C00, 4))
    trace.idle(10)
    trace.header(completion(DEVICE_ID, host, 0x35, 16, 0x00, 0, with_data=False))
    trace.header(completion(DEVICE_ID, host, 0x35, 16, 0, 4))
    trace.idle(10)

    # Lower address and byte count errors, then the read still closes
    trace.header(memory_read(DEVICE_ID, 0x36, 0x0800_C000, 32))
    trace.idle(10)
    trace.header(completion(host, DEVICE_ID, 0x36, 128, 0x04, 16))
    trace.header(completion(host, DEVICE_ID, 0x36, 60, 0x40, 16))
    trace.idle(10)

    # Non-memory completions: no lower address check, byte counts 4 and 8
    trace.header(io_request(host, 0x37, 0xE010, False))
    trace.header(config_request(host, 0x38, 0x0100, 0x10, True))
    trace.header(atomic_request(DEVICE_ID, 0x39, 0x1_2000_0008, "CAS", 4))
    trace.idle(10)
    trace.header(completion(DEVICE_ID, host, 0x37, 4, 0x10, 1))
    trace.header(completion(DEVICE_ID, host, 0x38, 4, 0, 0, with_data=False))
    trace.header(completion(host, DEVICE_ID, 0x39, 8, 0, 2))
    trace.idle(10)

    # Address range: posted write, high address, message lookalike
    trace.header(memory_write(DEVICE_ID, 0x4_0000_0100, 16))
    trace.header(memory_write(DEVICE_ID, 0x0004_0004_0000_0100, 16))
    trace.header(memory_read(DEVICE_ID, 0x3A, 0x0004_0004_0000_0200, 1))
    trace.header(message(DEVICE_ID, 0x7F, 0b010, 1, payload=(0x4, 0x100)))
    trace.idle(10)
    trace.header(completion(host, DEVICE_ID, 0x3A, 4, 0, 1))
    trace.idle(10)

    # Latency across the timestamp wrap
    wrap_cycle = LEAD_IN + 1500
    trace.header_at(wrap_cycle - 160, memory_read(host, 0x3B, 0xF7C0_0D00, 1))
    trace.header_at(wrap_cycle + 160, completion(DEVICE_ID, host, 0x3B, 4, 0, 1))
    trace.idle(10)

    # A lost read gives timeouts at ages 1 and 2
    trace.header(memory_read(host, 0x3C, 0xF7C0_0E00, 1))
    trace.idle(3 * 512)
    return writes, trace


def case_timeout_collision(seed):
    del seed
    host = HOST_ID
    writes = [
        (model.DEVICE_REQUESTER_ID, DEVICE_ID),
        (model.TIMEOUT_LIMIT_0, 1),
        (model.TIMEOUT_LIMIT_0 + 4, 2),
        # Any timeout, and every completion
        (condition_register(0, model.CONTROL), 0x303),
        (condition_register(1, model.CONTROL), 0x1),
        (condition_register(1, model.TYPE_MATCH), 0xC000_8000),
        (level_register(0, 4), 0x3),
        (model.SEQ_CONTROL, 0x101),
    ]
    trace = Trace(0x0100_0000)
    trace.idle(LEAD_IN)
    tick = 4
    events = []

    # Final completion presented d cycles before the examination of its entry
    for distance in range(6):
        tag = 0x40 + 8 * distance
        events.append((tick * 512 + 0x30 + distance, memory_read(host, tag, 0xF7C0_0000, 1)))
        events.append(((tick + 1) * 512 + tag - distance,
                       completion(DEVICE_ID, host, tag, 4, 0, 1)))

    # Replacing request presented d cycles before the examination of its entry
    for distance in range(6):
        tag = 0x80 + 8 * distance
        events.append((tick * 512 + 0x40 + distance, memory_read(host, tag, 0xF7C0_0100, 1)))
        events.append(((tick + 1) * 512 + tag - distance,
                       memory_read(host, tag, 0xF7C0_0200, 1)))

    # Request in the last cycle of a tick, its entry examined 1 to 4 cycles later
    for tag in range(4):
        events.append(((tick + tag + 1) * 512 - 1, memory_read(host, tag, 0xF7C0_0300, 1)))

    for cycle, data in sorted(events):
        trace.header_at(cycle, data)
    trace.idle_until((tick + 7) * 512)
    return writes, trace


CASES = {
    "workload": (case_workload, 1),
    "sequencer": (case_sequencer, 2),
    "tag_table": (case_tag_table, 3),
    "timeout_collision": (case_timeout_collision, 4),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the trigger engine test cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (default all): %s"
                        % ", ".join(CASES))
    parser.add_argument("--directory", default=DEFAULT_DIRECTORY)
    arguments = parser.parse_args(argv)

    names = arguments.cases or list(CASES)
    for name in names:
        if name not in CASES:
            parser.error("unknown case %s" % name)
    os.makedirs(arguments.directory, exist_ok=True)

    for name in names:
        function, seed = CASES[name]
        started = time.time()
        writes, trace = function(seed)
        command = "python3 model/generate_cases.py %s (seed %d)" % (name, seed)
        engine = write_case(arguments.directory, name, command, writes, trace)
        print_summary(name, engine, trace, writes, time.time() - started)
        for suffix in (".cfg", ".hdr", ".exp"):
            print("    wrote %s" % os.path.relpath(os.path.join(arguments.directory, name + suffix)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
