#!/usr/bin/env python3
# Trigger engine reference model

import argparse
import collections
import sys

NUM_ENTRIES = 512
COUNTER_MODULUS = 1 << 40
COARSE_MASK = (1 << 31) - 1
TRIGGER_LATENCY = 8
SHADOW_LAG = 3
FIFO_DEPTH = 256
COMPLETION_COUNT_MAX = 127

KIND_OTHER = 0
KIND_REQUEST = 1
KIND_COMPLETION = 2

CLASS_MEMORY_READ = "memory read"
CLASS_IO_CONFIG = "io or config"
CLASS_ATOMIC = "atomic"
CLASS_CAS = "compare and swap"

STATUS_BYTE_COUNT_ERROR = 0x01
STATUS_LOWER_ADDRESS_ERROR = 0x02
STATUS_REQUESTER_MISMATCH = 0x04
STATUS_UNEXPECTED = 0x08
STATUS_DUPLICATE_TAG = 0x10
FLAG_MASK = 0x1F

COMPLETION_SUCCESSFUL = 0

# Global register addresses
IDENTIFICATION = 0x000
STATUS = 0x004
HOST_REQUESTER_ID = 0x008
DEVICE_REQUESTER_ID = 0x00C
TIMEOUT_LIMIT_0 = 0x010
HEADER_COUNT = 0x020
DUPLICATE_COUNT = 0x024
UNEXPECTED_COUNT = 0x028
MISMATCH_COUNT = 0x02C
LOWER_ADDRESS_COUNT = 0x030
BYTE_COUNT_COUNT = 0x034
TIMEOUT_COUNT = 0x038
OVERFLOW_COUNT = 0x03C
FIFO_LEVEL = 0x040

GLOBAL_COUNTERS = (
    HEADER_COUNT,
    DUPLICATE_COUNT,
    UNEXPECTED_COUNT,
    MISMATCH_COUNT,
    LOWER_ADDRESS_COUNT,
    BYTE_COUNT_COUNT,
    TIMEOUT_COUNT,
    OVERFLOW_COUNT,
)

# Sequencer register addresses
SEQ_CONTROL = 0x100
SEQ_STATUS = 0x104
LEVEL_BASE = 0x110
LEVEL_SPAN = 0x10
PRESCALE_BASE = 0x180

# Condition register offsets
CONDITION_BASE = 0x200
CONDITION_SPAN = 0x40
CONTROL = 0x00
TYPE_MATCH = 0x04
STATUS_MATCH = 0x08
REQUESTER_VALUE = 0x0C
REQUESTER_MASK = 0x10
LATENCY_LOW = 0x14
LATENCY_HIGH = 0x18
ADDRESS_LOW_0 = 0x1C
ADDRESS_LOW_1 = 0x20
ADDRESS_HIGH_0 = 0x24
ADDRESS_HIGH_1 = 0x28
OCCURRENCE = 0x2C
QUALIFIED_COUNT = 0x30

CONDITION_FIELDS = {
    CONTROL: 0x007F0F1F,
    TYPE_MATCH: 0xFFFFFFFF,
    STATUS_MATCH: 0x0000FFFF,
    REQUESTER_VALUE: 0x0001FFFF,
    REQUESTER_MASK: 0x0001FFFF,
    LATENCY_LOW: 0xFFFFFFFF,
    LATENCY_HIGH: 0xFFFFFFFF,
    ADDRESS_LOW_0: 0xFFFFFFFF,
    ADDRESS_LOW_1: 0x0000FFFF,
    ADDRESS_HIGH_0: 0xFFFFFFFF,
    ADDRESS_HIGH_1: 0x0000FFFF,
    OCCURRENCE: 0x0000FFFF,
}

IDENTIFICATION_CODE = 0x5447
REVISION = 0x01


# Header arithmetic

def length_in_dw(length):
    return length if length else 1024


def first_enabled_offset(first_be):
    for bit in range(4):
        if first_be >> bit & 1:
            return bit
    # No enabled byte: offset 0, as for a zero-length read
    return 0


def last_enabled_offset(byte_enables):
    for bit in (3, 2, 1, 0):
        if byte_enables >> bit & 1:
            return bit
    return 3


def memory_read_byte_count(length, first_be, last_be):
    if length == 1:
        if first_be == 0:
            return 1
        return last_enabled_offset(first_be) - first_enabled_offset(first_be) + 1
    # Byte enables of 0 are illegal here and remove no bytes
    count = length_in_dw(length) * 4
    if first_be:
        count -= first_enabled_offset(first_be)
    if last_be:
        count -= 3 - last_enabled_offset(last_be)
    return count & 0xFFF


def request_byte_count(request_class, length, first_be, last_be):
    if request_class == CLASS_MEMORY_READ:
        return memory_read_byte_count(length, first_be, last_be)
    if request_class == CLASS_IO_CONFIG:
        return 4
    if request_class == CLASS_ATOMIC:
        return length_in_dw(length) * 4 & 0xFFF
    return length_in_dw(length) * 2 & 0xFFF


def classify(fmt, type_code5):
    if fmt in (0b000, 0b001) and type_code5 in (0b00000, 0b00001):
        return KIND_REQUEST, CLASS_MEMORY_READ
    if fmt in (0b000, 0b010) and type_code5 in (0b00010, 0b00100, 0b00101):
        return KIND_REQUEST, CLASS_IO_CONFIG
    if fmt in (0b010, 0b011) and type_code5 in (0b01100, 0b01101):
        return KIND_REQUEST, CLASS_ATOMIC
    if fmt in (0b010, 0b011) and type_code5 == 0b01110:
        return KIND_REQUEST, CLASS_CAS
    if fmt in (0b000, 0b010) and type_code5 in (0b01010, 0b01011):
        return KIND_COMPLETION, None
    return KIND_OTHER, None


def coarse_time(count):
    return (count >> 9) & COARSE_MASK


def age_in_ticks(coarse_now, issue_time):
    return (coarse_now - issue_time) & COARSE_MASK


def limits_hit(age, limits):
    hits = 0
    for index, limit in enumerate(limits):
        if limit and age == limit:
            hits |= 1 << index
    return hits


class Header:
    def __init__(self, data):
        self.data = data
        dw = [(data >> (96 - 32 * index)) & 0xFFFFFFFF for index in range(4)]
        self.dw = dw
        self.fmt = dw[0] >> 29 & 0x7
        self.type = dw[0] >> 24 & 0x1F
        self.attr = (dw[0] >> 18 & 1) << 2 | (dw[0] >> 12 & 3)
        self.length = dw[0] & 0x3FF
        self.type_code = (self.fmt >> 1 & 1) << 4 | (self.type & 0xF)
        self.kind, self.request_class = classify(self.fmt, self.type)
        self.with_data = bool(self.fmt >> 1 & 1)

        if self.kind == KIND_COMPLETION:
            self.requester_id = dw[2] >> 16
            self.tag = dw[2] >> 8 & 0xFF
            self.lower_address = dw[2] & 0x7F
            self.completion_status = dw[1] >> 13 & 0x7
            self.byte_count = dw[1] & 0xFFF
            self.first_be = 0
            self.last_be = 0
        else:
            self.requester_id = dw[1] >> 16
            self.tag = dw[1] >> 8 & 0xFF
            self.last_be = dw[1] >> 4 & 0xF
            self.first_be = dw[1] & 0xF
            self.lower_address = 0
            self.completion_status = 0
            self.byte_count = 0

        if self.fmt & 1:
            full_address = dw[2] << 32 | (dw[3] & 0xFFFFFFFC)
        else:
            full_address = dw[2] & 0xFFFFFFFC
        self.address = full_address >> 2 & ((1 << 48) - 1)
        self.address_high = full_address >> 50 != 0
        posted_write = self.fmt in (0b010, 0b011) and self.type == 0
        self.address_valid = self.kind == KIND_REQUEST or posted_write


class TableEntry:
    def __init__(self):
        self.timestamp = 0
        self.address = 0
        self.address_high = False
        self.length = 0
        self.first_be = 0
        self.last_be = 0
        self.type_code = 0
        self.request_class = None
        self.attr = 0
        self.outstanding = False
        self.remaining = 0
        self.completion_count = 0


class HeaderEvent:
    __slots__ = (
        "cycle", "event_type", "status", "side", "requester_id", "tag", "paired",
        "latency", "address_valid", "address_high", "address", "completion_count",
        "kind", "header",
    )

    @property
    def requester(self):
        return self.side << 16 | self.requester_id


class TimeoutEvent:
    __slots__ = ("cycle", "side", "tag", "age", "hits")

    @property
    def lowest_limit(self):
        # Lowest of every limit hit, whatever the limit masks of the conditions
        for index in range(4):
            if self.hits >> index & 1:
                return index
        return 0


class Condition:
    def __init__(self):
        self.registers = {offset: 0 for offset in CONDITION_FIELDS}
        self.qualified_count = 0
        self.occurrence_count = 0

    def write(self, offset, data):
        if offset == QUALIFIED_COUNT:
            self.qualified_count = 0
            return
        if offset not in CONDITION_FIELDS:
            return
        self.registers[offset] = data & CONDITION_FIELDS[offset]
        if offset in (CONTROL, OCCURRENCE):
            self.occurrence_count = 0

    def read(self, offset):
        if offset == QUALIFIED_COUNT:
            return self.qualified_count
        return self.registers.get(offset, 0)

    @property
    def enabled(self):
        return bool(self.registers[CONTROL] & 1)

    @property
    def lane(self):
        return self.registers[CONTROL] >> 1 & 1

    def qualifies_header(self, event):
        control = self.registers[CONTROL]
        type_match = self.registers[TYPE_MATCH]
        if (event.event_type ^ type_match) & (type_match >> 16) & 0xFFFF:
            return False
        status_match = self.registers[STATUS_MATCH]
        if (event.status ^ status_match) & (status_match >> 8) & 0xFF:
            return False
        if (event.requester ^ self.registers[REQUESTER_VALUE]) & self.registers[REQUESTER_MASK]:
            return False
        if control >> 2 & 1:
            low = self.registers[LATENCY_LOW]
            high = self.registers[LATENCY_HIGH]
            if not (event.paired and low <= event.latency <= high):
                return False
        if control >> 3 & 1:
            low = self.registers[ADDRESS_LOW_1] << 32 | self.registers[ADDRESS_LOW_0]
            high = self.registers[ADDRESS_HIGH_1] << 32 | self.registers[ADDRESS_HIGH_0]
            if not (event.address_valid and not event.address_high):
                return False
            if not low <= event.address <= high:
                return False
        if control >> 4 & 1:
            bound = control >> 16 & 0x7F
            if not (event.paired and event.completion_count >= bound):
                return False
        return True

    def qualifies_timeout(self, event):
        limit_mask = self.registers[CONTROL] >> 8 & 0xF
        if not event.hits & limit_mask:
            return False
        side_value = self.registers[REQUESTER_VALUE] >> 16 & 1
        side_mask = self.registers[REQUESTER_MASK] >> 16 & 1
        return not (event.side ^ side_value) & side_mask

    def count_occurrence(self):
        divisor = self.registers[OCCURRENCE]
        if divisor <= 1:
            return True
        self.occurrence_count += 1
        if self.occurrence_count >= divisor:
            self.occurrence_count = 0
            return True
        return False


class Sequencer:
    def __init__(self, num_conditions):
        self.condition_mask = (1 << num_conditions) - 1
        self.control = 0
        self.mask_a = [0] * 4
        self.mask_b = [0] * 4
        self.window = [0] * 4
        self.level = 0
        self.waiting_b = False
        self.open_window = 0
        self.deadline = 0

    def restart(self):
        self.level = 0
        self.waiting_b = False
        self.open_window = 0
        self.deadline = 0

    @property
    def enabled(self):
        return bool(self.control & 1)

    @property
    def last_level(self):
        return self.control >> 4 & 3

    def output_enabled(self, level):
        return bool(self.control >> (8 + level) & 1)

    def waiting_for_b(self):
        # A level with MASK_A = 0 reads as waiting for B
        if not self.enabled:
            return False
        return self.waiting_b or self.mask_a[self.level] == 0

    def status(self):
        return self.level | int(self.waiting_for_b()) << 2

    def step(self, cycle, fired):
        """Return the level completed in this cycle, or None."""
        if not self.enabled:
            self.restart()
            return None
        level = self.level
        mask_a = self.mask_a[level]

        # Take the window length at each A, so that a later register write leaves the open window alone
        if not self.waiting_for_b():
            if fired & mask_a:
                self.waiting_b = True
                self.open_window = self.window[level]
                self.deadline = cycle + self.open_window
            return None

        if fired & self.mask_b[level]:
            self.level = 0 if level >= self.last_level else level + 1
            self.waiting_b = False
            return level

        if mask_a == 0:
            return None
        if fired & mask_a:
            self.open_window = self.window[level]
            self.deadline = cycle + self.open_window
        # The window expires in the last cycle that still accepts B, if neither A nor B came
        elif self.open_window != 0 and cycle >= self.deadline:
            self.restart()
        return None


class Prescaler:
    def __init__(self):
        self.divisor = 0
        self.count = 0

    def write(self, data):
        self.divisor = data & 0xFFFF
        self.count = 0

    def passes(self):
        if self.divisor <= 1:
            return True
        self.count += 1
        if self.count >= self.divisor:
            self.count = 0
            return True
        return False


class Trigger:
    __slots__ = ("cycle", "mask", "source", "record")

    def __init__(self, cycle, mask, source):
        self.cycle = cycle
        self.mask = mask
        self.source = source
        self.record = None


class TriggerEngine:
    """Cycle model of the trigger engine from cycle 0, the first cycle after the clear walk.

    start_count presets the 40-bit scanner counter. It exists for tests of the age
    arithmetic near the counter wrap; the block itself always starts at 0.
    pop_policy "immediate" pops every record as soon as it is shown, "manual" leaves
    popping to pop().
    """

    def __init__(self, num_conditions=12, start_count=0, pop_policy="immediate"):
        if not 8 <= num_conditions <= 16:
            raise ValueError("NUM_CONDITIONS must be 8 to 16, not %d" % num_conditions)
        if pop_policy not in ("immediate", "manual"):
            raise ValueError("unknown pop policy %r" % pop_policy)
        self.num_conditions = num_conditions
        self.condition_mask = (1 << num_conditions) - 1
        self.start_count = start_count % COUNTER_MODULUS
        self.pop_policy = pop_policy
        self.cycle = 0

        self.host_requester_id = 0
        self.device_requester_id = 0
        self.timeout_limit = [0] * 4
        self.counters = {address: 0 for address in GLOBAL_COUNTERS}

        self.conditions = [Condition() for _ in range(num_conditions)]
        self.sequencer = Sequencer(num_conditions)
        self.prescalers = [Prescaler() for _ in range(4)]

        self.table = [TableEntry() for _ in range(NUM_ENTRIES)]
        self.shadow_valid = [False] * NUM_ENTRIES
        self.shadow_issue = [0] * NUM_ENTRIES
        self.shadow_pending = collections.deque()

        self.fifo = collections.deque()
        self.records = []
        self.triggers = []
        self.header_events = []
        self.timeout_events = []
        self.keep_events = False

    # Registers

    def write_register(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address == HOST_REQUESTER_ID:
            self.host_requester_id = data & 0xFFFF
        elif address == DEVICE_REQUESTER_ID:
            self.device_requester_id = data & 0xFFFF
        elif TIMEOUT_LIMIT_0 <= address < TIMEOUT_LIMIT_0 + 16:
            self.timeout_limit[(address - TIMEOUT_LIMIT_0) >> 2] = data & COARSE_MASK
        elif address in self.counters:
            self.counters[address] = 0
        elif address == SEQ_CONTROL:
            self.sequencer.control = data & 0xF31
            self.sequencer.restart()
        elif LEVEL_BASE <= address < LEVEL_BASE + 4 * LEVEL_SPAN:
            level = (address - LEVEL_BASE) // LEVEL_SPAN
            offset = (address - LEVEL_BASE) % LEVEL_SPAN
            if offset == 0:
                self.sequencer.mask_a[level] = data & self.condition_mask
            elif offset == 4:
                self.sequencer.mask_b[level] = data & self.condition_mask
            elif offset == 8:
                self.sequencer.window[level] = data
        elif PRESCALE_BASE <= address < PRESCALE_BASE + 16:
            self.prescalers[(address - PRESCALE_BASE) >> 2].write(data)
        elif CONDITION_BASE <= address < CONDITION_BASE + CONDITION_SPAN * self.num_conditions:
            index = (address - CONDITION_BASE) // CONDITION_SPAN
            self.conditions[index].write((address - CONDITION_BASE) % CONDITION_SPAN, data)

    def read_register(self, address):
        address &= 0xFFC
        if address == IDENTIFICATION:
            return IDENTIFICATION_CODE << 16 | self.num_conditions << 8 | REVISION
        if address == STATUS:
            empty = self.fifo_level() == 0
            full = self.fifo_level() == FIFO_DEPTH
            return 1 | int(empty) << 1 | int(full) << 2
        if address == HOST_REQUESTER_ID:
            return self.host_requester_id
        if address == DEVICE_REQUESTER_ID:
            return self.device_requester_id
        if TIMEOUT_LIMIT_0 <= address < TIMEOUT_LIMIT_0 + 16:
            return self.timeout_limit[(address - TIMEOUT_LIMIT_0) >> 2]
        if address in self.counters:
            return self.counters[address]
        if address == FIFO_LEVEL:
            return self.fifo_level()
        if address == SEQ_CONTROL:
            return self.sequencer.control
        if address == SEQ_STATUS:
            return self.sequencer.status()
        if LEVEL_BASE <= address < LEVEL_BASE + 4 * LEVEL_SPAN:
            level = (address - LEVEL_BASE) // LEVEL_SPAN
            offset = (address - LEVEL_BASE) % LEVEL_SPAN
            if offset == 0:
                return self.sequencer.mask_a[level]
            if offset == 4:
                return self.sequencer.mask_b[level]
            if offset == 8:
                return self.sequencer.window[level]
            return 0
        if PRESCALE_BASE <= address < PRESCALE_BASE + 16:
            return self.prescalers[(address - PRESCALE_BASE) >> 2].divisor
        if CONDITION_BASE <= address < CONDITION_BASE + CONDITION_SPAN * self.num_conditions:
            index = (address - CONDITION_BASE) // CONDITION_SPAN
            return self.conditions[index].read((address - CONDITION_BASE) % CONDITION_SPAN)
        return 0

    # Counters and FIFO

    def _count(self, address):
        if address == HEADER_COUNT:
            self.counters[address] = (self.counters[address] + 1) & 0xFFFFFFFF
        else:
            self.counters[address] = min(self.counters[address] + 1, 0xFFFF)

    def fifo_level(self):
        return len(self.fifo)

    def _push(self, record):
        if self.pop_policy == "manual":
            if len(self.fifo) >= FIFO_DEPTH:
                self._count(OVERFLOW_COUNT)
                return False
            self.fifo.append(record)
        self.records.append(record)
        return True

    def pop(self):
        return self.fifo.popleft() if self.fifo else None

    # Tag table

    def count_now(self):
        return (self.start_count + self.cycle) % COUNTER_MODULUS

    def _side(self, requester_id):
        if requester_id == self.device_requester_id:
            return 1, False
        if requester_id == self.host_requester_id:
            return 0, False
        return 0, True

    def _shadow_write(self, index, valid, issue_time):
        self.shadow_pending.append((self.cycle, index, valid, issue_time))

    def _accept_header(self, data, timestamp):
        header = Header(data)
        event = HeaderEvent()
        event.cycle = self.cycle
        event.header = header
        event.kind = header.kind
        event.tag = header.tag
        event.requester_id = header.requester_id
        # Fields that the event does not define read 0
        event.paired = False
        event.latency = 0
        event.completion_count = 0
        # A mismatched request keeps the address of its own header
        event.address_valid = header.address_valid
        event.address_high = header.address_high
        event.address = header.address
        flags = 0
        request_type_code = header.type_code

        # Posted writes and messages are matched against the IDs as well
        side, mismatch = self._side(header.requester_id)
        event.side = side
        if mismatch:
            flags |= STATUS_REQUESTER_MISMATCH
        index = side << 8 | header.tag

        if header.kind == KIND_REQUEST and not mismatch:
            entry = self.table[index]
            if entry.outstanding:
                flags |= STATUS_DUPLICATE_TAG
            entry.timestamp = timestamp
            entry.address = header.address
            entry.address_high = header.address_high
            entry.length = header.length
            entry.first_be = header.first_be
            entry.last_be = header.last_be
            entry.type_code = header.type_code
            entry.request_class = header.request_class
            entry.attr = header.attr
            entry.outstanding = True
            entry.remaining = request_byte_count(
                header.request_class, header.length, header.first_be, header.last_be)
            entry.completion_count = 0
            self._shadow_write(index, True, coarse_time(self.count_now()))

        elif header.kind == KIND_COMPLETION:
            request_type_code = 0
            event.address_valid = False
            event.address_high = False
            event.address = 0
            if not mismatch:
                flags |= self._complete(header, index, timestamp, event)
                if event.paired:
                    request_type_code = self.table[index].type_code

        event.status = header.completion_status << 5 | flags
        event.event_type = (header.kind << 14 | request_type_code << 8
                            | header.fmt << 5 | header.type)

        self._count(HEADER_COUNT)
        if flags & STATUS_DUPLICATE_TAG:
            self._count(DUPLICATE_COUNT)
        if flags & STATUS_UNEXPECTED:
            self._count(UNEXPECTED_COUNT)
        if flags & STATUS_REQUESTER_MISMATCH:
            self._count(MISMATCH_COUNT)
        if flags & STATUS_LOWER_ADDRESS_ERROR:
            self._count(LOWER_ADDRESS_COUNT)
        if flags & STATUS_BYTE_COUNT_ERROR:
            self._count(BYTE_COUNT_COUNT)
        return event

    def _complete(self, header, index, timestamp, event):
        entry = self.table[index]
        if not entry.outstanding:
            return STATUS_UNEXPECTED

        flags = 0
        event.paired = True
        event.latency = (timestamp - entry.timestamp) & 0xFFFFFFFF
        event.address_valid = True
        event.address_high = entry.address_high
        event.address = entry.address
        count = min(entry.completion_count + 1, COMPLETION_COUNT_MAX)
        event.completion_count = count

        # An outstanding entry holds a remaining count of 4096 as 0
        remaining_before = entry.remaining
        remaining_bytes = remaining_before if remaining_before else 4096
        if header.with_data:
            completion_bytes = length_in_dw(header.length) * 4 - (header.lower_address & 3)
        else:
            completion_bytes = 0

        successful = header.completion_status == COMPLETION_SUCCESSFUL
        if successful:
            if header.byte_count != remaining_before:
                flags |= STATUS_BYTE_COUNT_ERROR
            if entry.request_class == CLASS_MEMORY_READ:
                start = (entry.address & 0x1F) << 2 | first_enabled_offset(entry.first_be)
                total = memory_read_byte_count(entry.length, entry.first_be, entry.last_be)
                returned = (total - remaining_before) & 0xFFF
                if header.lower_address != (start + returned) & 0x7F:
                    flags |= STATUS_LOWER_ADDRESS_ERROR

        closed = (completion_bytes >= remaining_bytes or not header.with_data
                  or not successful)
        entry.completion_count = count
        if closed:
            entry.outstanding = False
            entry.remaining = 0
            self._shadow_write(index, False, 0)
        else:
            entry.remaining = remaining_bytes - completion_bytes
        return flags

    # Timeout scanner

    def _examine(self):
        while self.shadow_pending and self.shadow_pending[0][0] <= self.cycle - SHADOW_LAG:
            _, index, valid, issue_time = self.shadow_pending.popleft()
            self.shadow_valid[index] = valid
            if valid:
                self.shadow_issue[index] = issue_time

        count = self.count_now()
        index = count % NUM_ENTRIES
        if not self.shadow_valid[index]:
            return None
        age = age_in_ticks(coarse_time(count), self.shadow_issue[index])
        hits = limits_hit(age, self.timeout_limit)
        if not hits:
            return None
        event = TimeoutEvent()
        event.cycle = self.cycle
        event.side = index >> 8
        event.tag = index & 0xFF
        event.age = age
        event.hits = hits
        self._count(TIMEOUT_COUNT)
        return event

    # One cycle

    def step(self, valid=False, data=0, timestamp=0):
        """Run one cycle and return the trigger it causes in cycle + 8, or None."""
        header_event = self._accept_header(data, timestamp & 0xFFFFFFFF) if valid else None
        timeout_event = self._examine()
        if self.keep_events:
            if header_event:
                self.header_events.append(header_event)
            if timeout_event:
                self.timeout_events.append(timeout_event)

        fired = 0
        header_lane_fired = False
        for index, condition in enumerate(self.conditions):
            # A disabled condition does not count qualifying events either
            if not condition.enabled:
                continue
            if condition.lane == 0:
                if header_event is None or not condition.qualifies_header(header_event):
                    continue
            else:
                if timeout_event is None or not condition.qualifies_timeout(timeout_event):
                    continue
            condition.qualified_count = (condition.qualified_count + 1) & 0xFFFFFFFF
            if condition.count_occurrence():
                fired |= 1 << index
                if condition.lane == 0:
                    header_lane_fired = True

        trigger = None
        # The prescaler counts only the pulses of an enabled output
        level = self.sequencer.step(self.cycle, fired)
        if level is not None and self.sequencer.output_enabled(level):
            if self.prescalers[level].passes():
                mask = 1 << level
                trigger = Trigger(self.cycle + TRIGGER_LATENCY, mask, self.cycle)
                self.triggers.append(trigger)
                record = self._record(mask, fired, header_lane_fired, header_event, timeout_event)
                if self._push(record):
                    trigger.record = record

        self.cycle += 1
        return trigger

    def _record(self, mask, fired, header_lane_fired, header_event, timeout_event):
        # Any header-lane condition in the fired vector selects the header event
        record = mask << 60 | (fired & self.condition_mask) << 44
        if header_lane_fired:
            low_bits = int(header_event.paired) << 1 | int(bool(header_event.status & FLAG_MASK))
            record |= header_event.side << 43 | header_event.tag << 35
            record |= header_event.latency << 3 | low_bits
        else:
            record |= timeout_event.side << 43 | timeout_event.tag << 35
            record |= timeout_event.age << 3 | 1 << 2 | timeout_event.lowest_limit
        return record

    def final_registers(self):
        """Registers that a testbench reads after a trace, as (address, value)."""
        addresses = list(GLOBAL_COUNTERS) + [FIFO_LEVEL, SEQ_STATUS]
        for index in range(self.num_conditions):
            addresses.append(CONDITION_BASE + CONDITION_SPAN * index + QUALIFIED_COUNT)
        return [(address, self.read_register(address)) for address in addresses]


# Case files

def _content_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text.split()


def read_config(path):
    writes = []
    for number, fields in _content_lines(path):
        if len(fields) != 2:
            raise ValueError("%s:%d: expected ADDR DATA" % (path, number))
        writes.append((int(fields[0], 16), int(fields[1], 16)))
    return writes


def read_trace(path):
    cycles = []
    for number, fields in _content_lines(path):
        if len(fields) != 3 or fields[0] not in ("0", "1"):
            raise ValueError("%s:%d: expected V DATA TS" % (path, number))
        cycles.append((fields[0] == "1", int(fields[1], 16), int(fields[2], 16)))
    return cycles


def run_case(writes, cycles, num_conditions=12):
    engine = TriggerEngine(num_conditions)
    for address, data in writes:
        engine.write_register(address, data)
    for valid, data, timestamp in cycles:
        engine.step(valid, data, timestamp)
    return engine


def expected_lines(engine):
    lines = []
    for trigger in engine.triggers:
        lines.append("T %d %X %d" % (trigger.cycle, trigger.mask, trigger.source))
        if trigger.record is not None:
            lines.append("R %016X" % trigger.record)
    for address, value in engine.final_registers():
        lines.append("G %03X %08X" % (address, value))
    return lines


def read_expected(path):
    return [" ".join(fields) for _, fields in _content_lines(path)]


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run a case (CASE.cfg, CASE.hdr) through the trigger engine model.")
    parser.add_argument("case", help="case path without extension, e.g. tests/cases/workload")
    parser.add_argument("--num-conditions", type=int, default=12)
    parser.add_argument("--output", help="write the expected results here")
    parser.add_argument("--check", action="store_true",
                        help="compare with CASE.exp and fail on any difference")
    arguments = parser.parse_args(argv)

    writes = read_config(arguments.case + ".cfg")
    cycles = read_trace(arguments.case + ".hdr")
    print("running %s: %d writes, %d cycles" % (arguments.case, len(writes), len(cycles)),
          file=sys.stderr)
    engine = run_case(writes, cycles, arguments.num_conditions)
    lines = expected_lines(engine)
    print("%d triggers, %d records, %d timeouts" % (
        len(engine.triggers), len(engine.records), engine.counters[TIMEOUT_COUNT]),
        file=sys.stderr)

    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("# Generated by python3 model/trigger_model.py %s\n" % arguments.case)
            handle.write("\n".join(lines) + "\n")
        print("wrote %s" % arguments.output, file=sys.stderr)

    if arguments.check:
        reference = read_expected(arguments.case + ".exp")
        if reference != lines:
            for number, (got, want) in enumerate(zip(lines, reference)):
                if got != want:
                    print("first difference at item %d: model '%s', file '%s'"
                          % (number, got, want), file=sys.stderr)
                    break
            else:
                print("model gives %d items, file has %d" % (len(lines), len(reference)),
                      file=sys.stderr)
            print("FAIL %s" % arguments.case, file=sys.stderr)
            return 1
        print("PASS %s: %d items match" % (arguments.case, len(lines)), file=sys.stderr)

    if not arguments.output and not arguments.check:
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
