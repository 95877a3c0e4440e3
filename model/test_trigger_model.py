# Trigger engine model tests

import filecmp
import os
import random
import shutil
import subprocess
import sys
import time

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_cases as cases  # noqa: E402
import trigger_model as model  # noqa: E402

HOST = 0x0008
DEVICE = 0x0100
FOREIGN = 0x0101
MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(MODEL_DIRECTORY)
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")


def new_engine(num_conditions=12, start_count=0, pop_policy="immediate"):
    engine = model.TriggerEngine(num_conditions, start_count, pop_policy)
    engine.write_register(model.HOST_REQUESTER_ID, HOST)
    engine.write_register(model.DEVICE_REQUESTER_ID, DEVICE)
    engine.keep_events = True
    return engine


def present(engine, data, timestamp=None):
    engine.step(True, data, engine.cycle * 10 if timestamp is None else timestamp)
    return engine.header_events[-1]


def idle(engine, count):
    for _ in range(count):
        engine.step()


def observe_all(engine, conditions):
    """Program conditions and a level 0 that fires on any of them."""
    mask = 0
    for index, registers in conditions.items():
        for offset, data in registers:
            engine.write_register(cases.condition_register(index, offset), data)
        mask |= 1 << index
    engine.write_register(cases.level_register(0, 4), mask)
    engine.write_register(model.SEQ_CONTROL, 0x101)


def read(requester, tag, address=0xF7C0_0000, length=1, first_be=0xF, last_be=0xF):
    return cases.memory_read(requester, tag, address, length, first_be, last_be)


def reply(requester, tag, byte_count, lower_address, length, **options):
    completer = HOST if requester == DEVICE else DEVICE
    return cases.completion(completer, requester, tag, byte_count, lower_address, length,
                            **options)


# Header arithmetic

@pytest.mark.parametrize("length, first_be, last_be, expected", [
    (1, 0xF, 0x0, 4),
    (1, 0x1, 0x0, 1),
    (1, 0x8, 0x0, 1),
    (1, 0x6, 0x0, 2),
    (1, 0x9, 0x0, 4),
    (1, 0x0, 0x0, 1),
    (2, 0xF, 0xF, 8),
    (2, 0xE, 0x1, 4),
    (3, 0x8, 0x7, 8),
    (16, 0xC, 0x3, 60),
    (1023, 0xF, 0xF, 4092),
    (0, 0xF, 0xF, 0),
    (0, 0xE, 0xF, 4095),
])
def test_memory_read_byte_count(length, first_be, last_be, expected):
    assert model.memory_read_byte_count(length, first_be, last_be) == expected


@pytest.mark.parametrize("request_class, length, expected", [
    (model.CLASS_IO_CONFIG, 1, 4),
    (model.CLASS_ATOMIC, 1, 4),
    (model.CLASS_ATOMIC, 2, 8),
    (model.CLASS_CAS, 2, 4),
    (model.CLASS_CAS, 4, 8),
    (model.CLASS_CAS, 8, 16),
])
def test_request_byte_count(request_class, length, expected):
    assert model.request_byte_count(request_class, length, 0xF, 0xF) == expected


@pytest.mark.parametrize("fmt, type_code5, kind", [
    (0b000, 0b00000, model.KIND_REQUEST),
    (0b001, 0b00000, model.KIND_REQUEST),
    (0b001, 0b00001, model.KIND_REQUEST),
    (0b010, 0b00000, model.KIND_OTHER),
    (0b011, 0b00000, model.KIND_OTHER),
    (0b000, 0b00010, model.KIND_REQUEST),
    (0b010, 0b00010, model.KIND_REQUEST),
    (0b001, 0b00010, model.KIND_OTHER),
    (0b000, 0b00100, model.KIND_REQUEST),
    (0b010, 0b00101, model.KIND_REQUEST),
    (0b010, 0b01100, model.KIND_REQUEST),
    (0b011, 0b01101, model.KIND_REQUEST),
    (0b011, 0b01110, model.KIND_REQUEST),
    (0b000, 0b01100, model.KIND_OTHER),
    (0b000, 0b01010, model.KIND_COMPLETION),
    (0b010, 0b01011, model.KIND_COMPLETION),
    (0b001, 0b01010, model.KIND_OTHER),
    (0b001, 0b10000, model.KIND_OTHER),
    (0b011, 0b10100, model.KIND_OTHER),
    (0b100, 0b00000, model.KIND_OTHER),
])
def test_classification(fmt, type_code5, kind):
    assert model.classify(fmt, type_code5)[0] == kind


def test_request_type_codes_are_distinct():
    requests = [(0b000, 0b00000), (0b000, 0b00001), (0b000, 0b00010), (0b010, 0b00010),
                (0b000, 0b00100), (0b010, 0b00100), (0b000, 0b00101), (0b010, 0b00101),
                (0b010, 0b01100), (0b010, 0b01101), (0b010, 0b01110)]
    codes = [(fmt >> 1 & 1) << 4 | (type_code5 & 0xF) for fmt, type_code5 in requests]
    assert len(set(codes)) == len(codes)


def test_header_fields():
    header = model.Header(cases.memory_read(DEVICE, 0x5A, 0x0004_0001_2345_6788, 16, 0xE, 0x7))
    assert header.fmt == 0b001 and header.length == 16
    assert header.requester_id == DEVICE and header.tag == 0x5A
    assert header.first_be == 0xE and header.last_be == 0x7
    assert header.address == (0x0001_2345_6788 >> 2)
    assert header.address_high and header.address_valid

    header = model.Header(cases.completion(DEVICE, HOST, 0x33, 0x123, 0x45, 8, status=0b100))
    assert header.kind == model.KIND_COMPLETION
    assert header.requester_id == HOST and header.tag == 0x33
    assert header.byte_count == 0x123 and header.lower_address == 0x45
    assert header.completion_status == 0b100 and not header.address_valid


# Tag table

def test_split_completions_back_to_back():
    engine = new_engine()
    address = 0x0800_0024
    present(engine, read(DEVICE, 7, address, 64, 0xC, 0x3))
    completions = cases.read_completions(random.Random(1), HOST, DEVICE, 7, address, 64,
                                         0xC, 0x3, max_payload=64)
    assert len(completions) == 5
    events = [present(engine, data) for data in completions]
    assert [event.completion_count for event in events] == [1, 2, 3, 4, 5]
    assert all(event.paired and event.status == 0 for event in events)
    assert not engine.table[0x107].outstanding
    assert present(engine, completions[-1]).status == model.STATUS_UNEXPECTED


def test_split_completions_at_every_distance():
    for spacing in range(6):
        engine = new_engine()
        present(engine, read(HOST, 3, 0xF7C0_0010, 64))
        for data in cases.read_completions(random.Random(2), DEVICE, HOST, 3, 0xF7C0_0010, 64,
                                           max_payload=64):
            idle(engine, spacing)
            event = present(engine, data)
            assert event.paired and event.status == 0
        assert not engine.table[3].outstanding


def test_remaining_4096_is_held_as_zero():
    engine = new_engine()
    present(engine, read(DEVICE, 1, 0x1_0000_0000, 0))
    assert engine.table[0x101].remaining == 0 and engine.table[0x101].outstanding
    event = present(engine, reply(DEVICE, 1, 0, 0, 64))
    assert event.status == 0 and engine.table[0x101].remaining == 4096 - 256
    for data in cases.read_completions(random.Random(3), HOST, DEVICE, 1, 0x1_0000_0100, 0x3C0):
        assert present(engine, data).status == 0
    assert not engine.table[0x101].outstanding


def test_latency_wraps_modulo_2_32():
    engine = new_engine()
    present(engine, read(HOST, 9), timestamp=0xFFFF_FF00)
    event = present(engine, reply(HOST, 9, 4, 0, 1), timestamp=0x0000_0100)
    assert event.paired and event.latency == 0x200


def test_completion_count_saturates_at_127():
    engine = new_engine()
    present(engine, read(DEVICE, 2, 0x0800_0000, 0))
    remaining, offset, counts = 4096, 0, []
    while remaining:
        words = min(7, remaining // 4)
        event = present(engine, reply(DEVICE, 2, remaining, offset, words))
        assert event.status == 0
        counts.append(event.completion_count)
        remaining -= 4 * words
        offset += 4 * words
    assert len(counts) == 147
    assert counts[:127] == list(range(1, 128)) and set(counts[127:]) == {127}


def test_duplicate_tag_replaces_the_entry():
    engine = new_engine()
    present(engine, read(HOST, 4, 0xF7C0_0400, 1), timestamp=100)
    event = present(engine, read(HOST, 4, 0xF7C0_0800, 2), timestamp=500)
    assert event.status == model.STATUS_DUPLICATE_TAG
    event = present(engine, reply(HOST, 4, 8, 0, 2), timestamp=900)
    assert event.paired and event.latency == 400 and event.status == 0
    assert engine.read_register(model.DUPLICATE_COUNT) == 1


def test_unexpected_completion_writes_nothing():
    engine = new_engine()
    event = present(engine, reply(HOST, 6, 4, 0, 1))
    assert event.status == model.STATUS_UNEXPECTED and not event.paired
    assert event.event_type >> 8 & 0x1F == 0
    assert not engine.table[6].outstanding and not engine.shadow_pending
    assert engine.read_register(model.UNEXPECTED_COUNT) == 1


def test_requester_mismatch_leaves_live_entry_alone():
    engine = new_engine()
    present(engine, read(HOST, 5, 0xF7C0_0A00), timestamp=1000)
    event = present(engine, read(FOREIGN, 5, 0x0800_B000, 16), timestamp=1100)
    assert event.status == model.STATUS_REQUESTER_MISMATCH
    assert event.side == 0 and event.requester == FOREIGN and event.address_valid
    event = present(engine, cases.completion(HOST, FOREIGN, 5, 64, 0, 16), timestamp=1200)
    assert event.status == model.STATUS_REQUESTER_MISMATCH and not event.paired
    event = present(engine, reply(HOST, 5, 4, 0, 1), timestamp=1300)
    assert event.paired and event.latency == 300 and event.status == 0
    assert engine.read_register(model.MISMATCH_COUNT) == 2
    assert engine.read_register(model.UNEXPECTED_COUNT) == 0


def test_side_prefers_the_device_id():
    engine = model.TriggerEngine()
    engine.write_register(model.HOST_REQUESTER_ID, 0x42)
    engine.write_register(model.DEVICE_REQUESTER_ID, 0x42)
    engine.keep_events = True
    assert present(engine, read(0x42, 1)).side == 1


def test_unsuccessful_status_closes_without_checks():
    engine = new_engine()
    present(engine, read(HOST, 8, 0xF7C0_0B00, 4))
    event = present(engine, reply(HOST, 8, 99, 0x55, 0, status=cases.STATUS_UR,
                                  with_data=False))
    assert event.paired and event.status == cases.STATUS_UR << 5
    assert not engine.table[8].outstanding


def test_completion_without_data_closes_with_checks():
    engine = new_engine()
    present(engine, read(HOST, 8, 0xF7C0_0B00, 4))
    event = present(engine, reply(HOST, 8, 12, 0, 0, with_data=False))
    assert event.status == model.STATUS_BYTE_COUNT_ERROR
    assert not engine.table[8].outstanding


def test_lower_address_and_byte_count_checks():
    engine = new_engine()
    present(engine, read(DEVICE, 0x36, 0x0800_C000, 32))
    event = present(engine, reply(DEVICE, 0x36, 128, 0x04, 16))
    assert event.status == model.STATUS_LOWER_ADDRESS_ERROR
    event = present(engine, reply(DEVICE, 0x36, 60, 0x40, 16))
    assert event.status == model.STATUS_BYTE_COUNT_ERROR
    assert not engine.table[0x136].outstanding
    assert engine.read_register(model.LOWER_ADDRESS_COUNT) == 1
    assert engine.read_register(model.BYTE_COUNT_COUNT) == 1


def test_lower_address_starts_at_first_enabled_byte():
    engine = new_engine()
    present(engine, read(HOST, 1, 0xF7C0_0044, 2, 0x8, 0x1))
    event = present(engine, reply(HOST, 1, 2, 0x47, 2))
    assert event.status == 0 and not engine.table[1].outstanding


def test_lower_address_is_checked_for_memory_reads_only():
    engine = new_engine()
    present(engine, cases.io_request(HOST, 2, 0xE010, False))
    assert present(engine, reply(HOST, 2, 4, 0x10, 1)).status == 0
    present(engine, cases.atomic_request(DEVICE, 3, 0x1_2000_0008, "CAS", 4))
    event = present(engine, reply(DEVICE, 3, 8, 0, 2))
    assert event.status == 0 and not engine.table[0x103].outstanding


def test_address_valid_and_high():
    engine = new_engine()
    assert present(engine, cases.memory_write(DEVICE, 0x4_0000_0100, 16)).address_valid
    event = present(engine, cases.memory_write(DEVICE, 0x0004_0004_0000_0100, 16))
    assert event.address_valid and event.address_high
    event = present(engine, cases.message(DEVICE, 0x7F, 0b010, 1, payload=(0x4, 0x100)))
    assert not event.address_valid
    present(engine, read(DEVICE, 4, 0x0004_0000_0000_0200))
    event = present(engine, reply(DEVICE, 4, 4, 0, 1))
    assert event.address_valid and event.address_high and event.address == 0x80


# Timeout scanner

def timeouts_of(engine):
    return [(event.cycle, event.side << 8 | event.tag, event.age, event.hits)
            for event in engine.timeout_events]


def test_final_completion_near_the_examination():
    for distance in range(6):
        engine = new_engine()
        engine.write_register(model.TIMEOUT_LIMIT_0, 1)
        tag = 0x40
        idle(engine, 0x10)
        present(engine, read(HOST, tag))
        idle(engine, 512 + tag - distance - engine.cycle)
        present(engine, reply(HOST, tag, 4, 0, 1))
        idle(engine, 1200)
        expected = [(512 + tag, tag, 1, 1)] if distance < 3 else []
        assert timeouts_of(engine) == expected, distance


def test_replacing_request_near_the_examination():
    for distance in range(6):
        engine = new_engine()
        engine.write_register(model.TIMEOUT_LIMIT_0, 1)
        tag = 0x80
        idle(engine, 0x10)
        present(engine, read(HOST, tag))
        idle(engine, 512 + tag - distance - engine.cycle)
        present(engine, read(HOST, tag))
        idle(engine, 1200)
        expected = [(1024 + tag, tag, 1, 1)]
        if distance < 3:
            expected.insert(0, (512 + tag, tag, 1, 1))
        assert timeouts_of(engine) == expected, distance


def test_request_late_in_a_tick_can_miss_limit_one():
    for entry in range(4):
        engine = new_engine()
        engine.write_register(model.TIMEOUT_LIMIT_0, 1)
        engine.write_register(model.TIMEOUT_LIMIT_0 + 4, 2)
        idle(engine, 511)
        present(engine, read(HOST, entry))
        idle(engine, 1600)
        ages = [(age, hits) for _, _, age, hits in timeouts_of(engine)]
        distance = 512 + entry - 511
        assert ages == ([(2, 2)] if distance < 3 else [(1, 1), (2, 2)]), entry


def test_limits_with_equal_values_hit_together():
    engine = new_engine()
    for index, limit in enumerate((2, 1, 2, 0)):
        engine.write_register(model.TIMEOUT_LIMIT_0 + 4 * index, limit)
    present(engine, read(DEVICE, 9))
    idle(engine, 3 * 512)
    assert [(age, hits) for _, _, age, hits in timeouts_of(engine)] == [(1, 0b0010), (2, 0b0101)]
    assert engine.timeout_events[1].lowest_limit == 0
    assert engine.read_register(model.TIMEOUT_COUNT) == 2


def test_age_arithmetic_across_the_coarse_wrap():
    assert model.coarse_time((1 << 40) - 1) == (1 << 31) - 1
    assert model.coarse_time(1 << 40) == 0
    assert model.age_in_ticks(2, (1 << 31) - 1) == 3
    assert model.age_in_ticks(0, (1 << 31) - 3) == 3


def test_timeouts_across_the_counter_wrap():
    # Start two ticks before the 40-bit counter wraps
    start = (1 << 40) - 2 * 512 + 0x100
    engine = new_engine(start_count=start)
    for index, limit in enumerate((1, 2, 3)):
        engine.write_register(model.TIMEOUT_LIMIT_0 + 4 * index, limit)
    present(engine, read(HOST, 0x20))
    issue = model.coarse_time(start)
    assert issue == (1 << 31) - 2
    idle(engine, 5 * 512)
    events = timeouts_of(engine)
    assert [(age, hits) for _, _, age, hits in events] == [(1, 1), (2, 2), (3, 4)]
    counts = [(start + cycle) % (1 << 40) for cycle, _, _, _ in events]
    assert counts == [(1 << 40) - 512 + 0x20, 0x20, 512 + 0x20]


def test_lost_completion_repeats_only_after_2_40_cycles():
    limit = 3
    issue_count = 0x123_4567_89AB
    issue = model.coarse_time(issue_count)
    # A 32-bit counter would wrap here and hit the limit again
    for offset in (1 << 32, 1 << 33, 1 << 39):
        count = issue_count + offset + limit * 512
        age = model.age_in_ticks(model.coarse_time(count % (1 << 40)), issue)
        assert age != limit
        assert not model.limits_hit(age, [limit, 0, 0, 0])
    count = (issue_count + (1 << 40) + limit * 512) % (1 << 40)
    assert model.limits_hit(model.age_in_ticks(model.coarse_time(count), issue),
                            [limit, 0, 0, 0]) == 1


def test_start_count_moves_the_sweep():
    engine = new_engine(start_count=0x1FF)
    engine.write_register(model.TIMEOUT_LIMIT_0, 1)
    present(engine, read(HOST, 0x10))
    idle(engine, 1024)
    assert timeouts_of(engine) == [(1 + 0x10, 0x10, 1, 1)]


# Conditions

def test_condition_parts():
    engine = new_engine()
    observe_all(engine, {
        0: [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0xDF00_8000)],
        1: [(model.CONTROL, 0x5), (model.LATENCY_LOW, 100), (model.LATENCY_HIGH, 200)],
        2: [(model.CONTROL, 0x9), (model.ADDRESS_LOW_0, 0x100), (model.ADDRESS_HIGH_0, 0x1FF)],
        3: [(model.CONTROL, 0x0002_0011)],
        4: [(model.CONTROL, 0x1), (model.REQUESTER_VALUE, 0x1_0100),
            (model.REQUESTER_MASK, 0x1_FFFF)],
        5: [(model.CONTROL, 0x1), (model.STATUS_MATCH, 0x1010)],
    })
    present(engine, read(DEVICE, 1, 0x400, 32), timestamp=0)
    present(engine, read(DEVICE, 1, 0x800, 1), timestamp=10)
    present(engine, reply(DEVICE, 1, 4, 0, 1), timestamp=150)
    present(engine, read(HOST, 2, 0x7FC, 1), timestamp=200)
    present(engine, reply(HOST, 2, 4, 0x7C, 1), timestamp=250)
    fired = [record >> 44 & 0xFFF for record in engine.records]
    assert fired == [0b010100, 0b110000, 0b010011, 0b000100, 0b000101]


def test_split_bound_counts_completions():
    engine = new_engine()
    observe_all(engine, {0: [(model.CONTROL, 0x0003_0011)]})
    present(engine, read(HOST, 1, 0xF7C0_0000, 64))
    for data in cases.read_completions(random.Random(4), DEVICE, HOST, 1, 0xF7C0_0000, 64,
                                       max_payload=64):
        present(engine, data)
    assert [trigger.source for trigger in engine.triggers] == [3, 4]


def test_timeout_lane_side_and_limit_mask():
    engine = new_engine()
    engine.write_register(model.TIMEOUT_LIMIT_0, 1)
    engine.write_register(model.TIMEOUT_LIMIT_0 + 4, 2)
    observe_all(engine, {
        0: [(model.CONTROL, 0x203)],
        1: [(model.CONTROL, 0x103), (model.REQUESTER_VALUE, 0x1_0000),
            (model.REQUESTER_MASK, 0x1_0000)],
    })
    present(engine, read(HOST, 0x10))
    present(engine, read(DEVICE, 0x10))
    idle(engine, 3 * 512)
    fired = [(trigger.source, trigger.record >> 44 & 0xFFF) for trigger in engine.triggers]
    assert fired == [(512 + 0x110, 0b10), (1024 + 0x10, 0b01), (1024 + 0x110, 0b01)]


def test_occurrence_and_qualified_count():
    engine = new_engine()
    observe_all(engine, {0: [(model.CONTROL, 0x1), (model.OCCURRENCE, 3)]})
    for _ in range(7):
        present(engine, cases.message(DEVICE, 0x10, 0))
    assert [trigger.source for trigger in engine.triggers] == [2, 5]
    address = cases.condition_register(0, model.QUALIFIED_COUNT)
    assert engine.read_register(address) == 7

    engine.write_register(cases.condition_register(0, model.OCCURRENCE), 3)
    for _ in range(3):
        present(engine, cases.message(DEVICE, 0x10, 0))
    assert [trigger.source for trigger in engine.triggers] == [2, 5, 9]
    engine.write_register(address, 0x1234)
    assert engine.read_register(address) == 0


def test_disabled_condition_counts_nothing():
    engine = new_engine()
    observe_all(engine, {0: [(model.CONTROL, 0x0)]})
    present(engine, cases.message(DEVICE, 0x10, 0))
    assert not engine.triggers
    assert engine.read_register(cases.condition_register(0, model.QUALIFIED_COUNT)) == 0


# Sequencer

def sequencer(levels, last_level=3, outputs=0xF):
    unit = model.Sequencer(12)
    for level, (mask_a, mask_b, window) in enumerate(levels):
        unit.mask_a[level] = mask_a
        unit.mask_b[level] = mask_b
        unit.window[level] = window
    unit.control = 1 | last_level << 4 | outputs << 8
    return unit


def play(unit, events, cycles, windows=None):
    completed = []
    for cycle in range(cycles):
        if windows and cycle in windows:
            level, window = windows[cycle]
            unit.window[level] = window
        level = unit.step(cycle, events.get(cycle, 0))
        if level is not None:
            completed.append((cycle, level))
    return completed


A, B, C = 0x1, 0x2, 0x4


def test_window_accepts_b_in_the_w_cycles_after_a():
    for delay in range(1, 7):
        unit = sequencer([(A, B, 4)], last_level=0)
        completed = play(unit, {10: A, 10 + delay: B}, 30)
        assert completed == ([(10 + delay, 0)] if delay <= 4 else []), delay


def test_window_expiry_restarts_at_level_0():
    unit = sequencer([(A, B, 0), (C, B, 3)], last_level=1)
    assert play(unit, {1: A, 2: B, 5: C, 8: A}, 9) == [(2, 0)]
    assert unit.level == 0 and not unit.waiting_b


def test_a_renews_the_window():
    unit = sequencer([(A, B, 4)], last_level=0)
    assert play(unit, {0: A, 4: A, 8: A, 12: B}, 20) == [(12, 0)]


def test_b_with_the_opening_a_does_not_count():
    unit = sequencer([(A, B, 4)], last_level=0)
    assert play(unit, {3: A | B, 4: B}, 10) == [(4, 0)]


def test_b_wins_in_the_expiring_cycle():
    unit = sequencer([(A, B, 4)], last_level=0)
    assert play(unit, {0: A, 4: A | B}, 10) == [(4, 0)]


def test_events_of_the_completing_cycle_are_not_applied():
    unit = sequencer([(A, B, 4), (B, C, 4)], last_level=1)
    assert play(unit, {0: A, 1: B, 2: C}, 10) == [(1, 0)]
    assert unit.level == 1 and not unit.waiting_b


def test_events_of_the_expiring_cycle_are_not_applied():
    unit = sequencer([(A, B, 4), (C, B, 2)], last_level=1)
    assert play(unit, {0: A, 1: B, 2: C, 4: A, 5: B}, 10) == [(1, 0)]
    assert unit.level == 0


def test_mask_a_zero_waits_for_b_without_window():
    unit = sequencer([(A, B, 4), (0, C, 4)], last_level=1)
    assert play(unit, {0: A, 1: B | C, 500: C}, 501) == [(1, 0), (500, 1)]
    unit = sequencer([(A, B, 4), (0, C, 4)], last_level=1)
    play(unit, {0: A, 1: B}, 2)
    assert unit.status() == 0b101


def test_window_zero_never_expires():
    unit = sequencer([(A, B, 0)], last_level=0)
    assert play(unit, {0: A, 100000: B}, 100001) == [(100000, 0)]


# LEVEL_n_WINDOW written while the window is open, at cycle 20 after an A at cycle 10

def test_lengthened_window_expires_at_the_old_length():
    unit = sequencer([(A, B, 50)], last_level=0)
    assert play(unit, {10: A, 61: B}, 100, windows={20: (0, 500)}) == []
    unit = sequencer([(A, B, 50)], last_level=0)
    assert play(unit, {10: A, 60: B}, 100, windows={20: (0, 500)}) == [(60, 0)]


def test_shortened_window_keeps_the_old_length():
    unit = sequencer([(A, B, 500)], last_level=0)
    assert play(unit, {10: A, 100: B}, 200, windows={20: (0, 50)}) == [(100, 0)]
    unit = sequencer([(A, B, 500)], last_level=0)
    assert play(unit, {10: A, 511: B}, 600, windows={20: (0, 50)}) == []


def test_window_opened_at_zero_ignores_a_nonzero_write():
    unit = sequencer([(A, B, 0)], last_level=0)
    assert play(unit, {10: A, 5000: B}, 5001, windows={20: (0, 5)}) == [(5000, 0)]


def test_window_written_to_zero_still_expires():
    unit = sequencer([(A, B, 50)], last_level=0)
    assert play(unit, {10: A, 61: B}, 100, windows={20: (0, 0)}) == []
    assert unit.level == 0 and not unit.waiting_b


def test_written_window_applies_from_the_next_a():
    # Renewal by A takes the new length
    unit = sequencer([(A, B, 50)], last_level=0)
    assert play(unit, {10: A, 30: A, 80: A, 579: B}, 600, windows={20: (0, 500)}) == [(579, 0)]
    unit = sequencer([(A, B, 50)], last_level=0)
    assert play(unit, {10: A, 30: A, 531: B}, 600, windows={20: (0, 500)}) == []

    # So does a later opening, and a write to another level waits for that level's own A
    unit = sequencer([(A, B, 50), (C, B, 50)], last_level=1)
    events = {10: A, 11: B, 12: C, 70: B, 100: A, 106: B, 200: A, 201: B, 202: C, 602: B}
    assert play(unit, events, 700, windows={20: (1, 500), 40: (0, 5)}) == [(11, 0), (201, 0), (602, 1)]


def test_last_level_restarts_the_sequence():
    unit = sequencer([(A, B, 4), (A, B, 4), (A, B, 4), (A, B, 4)], last_level=2)
    events = {}
    for step in range(4):
        events[10 * step] = A
        events[10 * step + 1] = B
    assert play(unit, events, 40) == [(1, 0), (11, 1), (21, 2), (31, 0)]


def test_disabled_sequencer_and_restart():
    engine = new_engine()
    observe_all(engine, {0: [(model.CONTROL, 0x1)]})
    engine.write_register(model.SEQ_CONTROL, 0x100)
    present(engine, cases.message(DEVICE, 0x10, 0))
    assert not engine.triggers and engine.read_register(model.SEQ_STATUS) == 0

    engine.write_register(cases.level_register(0, 0), 0x1)
    engine.write_register(cases.level_register(0, 4), 0x1)
    engine.write_register(model.SEQ_CONTROL, 0x101)
    present(engine, cases.message(DEVICE, 0x10, 0))
    assert engine.read_register(model.SEQ_STATUS) == 0b100
    engine.write_register(model.SEQ_CONTROL, 0x101)
    assert engine.read_register(model.SEQ_STATUS) == 0


def test_output_enable_and_prescaler():
    engine = new_engine()
    observe_all(engine, {0: [(model.CONTROL, 0x1)]})
    engine.write_register(cases.level_register(1, 4), 0x1)
    engine.write_register(model.PRESCALE_BASE, 3)
    engine.write_register(model.SEQ_CONTROL, 0x111)
    for _ in range(12):
        present(engine, cases.message(DEVICE, 0x10, 0))
    assert [trigger.source for trigger in engine.triggers] == [4, 10]
    engine.write_register(model.PRESCALE_BASE, 3)
    for _ in range(6):
        present(engine, cases.message(DEVICE, 0x10, 0))
    assert [trigger.source for trigger in engine.triggers] == [4, 10, 16]


@pytest.mark.parametrize("divisor, passed", [(0, 6), (1, 6), (2, 3), (3, 2), (4, 1)])
def test_prescaler_divisors(divisor, passed):
    unit = model.Prescaler()
    unit.write(divisor)
    assert sum(unit.passes() for _ in range(6)) == passed


# Trigger outputs and records

def test_trigger_latency_and_record():
    engine = new_engine()
    observe_all(engine, {0: [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0xC000_8000)]})
    idle(engine, 5)
    present(engine, read(DEVICE, 0x5A), timestamp=1000)
    trigger = engine.step(True, reply(DEVICE, 0x5A, 4, 0, 1), 1234)
    assert (trigger.cycle, trigger.mask, trigger.source) == (14, 1, 6)
    expected = 1 << 60 | 1 << 44 | 1 << 43 | 0x5A << 35 | 234 << 3 | 0b10
    assert engine.records == [expected]


def test_record_prefers_the_header_lane():
    engine = new_engine()
    engine.write_register(model.TIMEOUT_LIMIT_0, 1)
    observe_all(engine, {
        0: [(model.CONTROL, 0x103)],
        1: [(model.CONTROL, 0x1), (model.TYPE_MATCH, 0x00FF_0032)],
    })
    present(engine, read(HOST, 0x21))
    idle(engine, 512 + 0x21 - engine.cycle)
    present(engine, cases.message(DEVICE, 0x7F, 0b010))
    idle(engine, 512)
    present(engine, read(HOST, 0x22))
    idle(engine, 1024)
    first, second = engine.records
    assert first >> 44 & 0xFFF == 0b11 and first >> 2 & 1 == 0
    assert first >> 43 & 1 == 1 and first >> 35 & 0xFF == 0
    assert second >> 44 & 0xFFF == 0b01 and second & 0x7 == 0b100
    assert second >> 35 & 0xFF == 0x22 and second >> 3 & 0xFFFFFFFF == 1


def test_fifo_overflow_drops_and_counts():
    engine = new_engine(pop_policy="manual")
    observe_all(engine, {0: [(model.CONTROL, 0x1)]})
    for _ in range(300):
        present(engine, cases.message(DEVICE, 0x10, 0))
    assert len(engine.triggers) == 300 and len(engine.records) == 256
    assert engine.read_register(model.OVERFLOW_COUNT) == 44
    assert engine.read_register(model.FIFO_LEVEL) == 256
    assert engine.read_register(model.STATUS) == 0b101
    assert engine.pop() == engine.records[0]
    present(engine, cases.message(DEVICE, 0x10, 0))
    assert len(engine.records) == 257 and engine.read_register(model.FIFO_LEVEL) == 256
    lines = model.expected_lines(engine)
    assert sum(line.startswith("R ") for line in lines) == 257


# Registers

@pytest.mark.parametrize("num_conditions", [8, 12, 16])
def test_identification_and_condition_blocks(num_conditions):
    engine = model.TriggerEngine(num_conditions)
    assert engine.read_register(model.IDENTIFICATION) == 0x5447_0001 | num_conditions << 8
    engine.write_register(cases.level_register(0, 0), 0xFFFF_FFFF)
    assert engine.read_register(cases.level_register(0, 0)) == (1 << num_conditions) - 1
    last = cases.condition_register(num_conditions - 1, model.OCCURRENCE)
    engine.write_register(last, 0xFFFF_FFFF)
    assert engine.read_register(last) == 0xFFFF
    beyond = cases.condition_register(num_conditions, model.OCCURRENCE)
    engine.write_register(beyond, 0xFFFF_FFFF)
    assert engine.read_register(beyond) == 0


@pytest.mark.parametrize("num_conditions", [7, 17])
def test_num_conditions_range(num_conditions):
    with pytest.raises(ValueError):
        model.TriggerEngine(num_conditions)


def test_register_fields_and_reset_values():
    engine = model.TriggerEngine()
    assert engine.read_register(model.STATUS) == 0b011
    fields = {
        model.HOST_REQUESTER_ID: 0xFFFF,
        model.TIMEOUT_LIMIT_0 + 12: 0x7FFF_FFFF,
        model.SEQ_CONTROL: 0xF31,
        cases.level_register(2, 8): 0xFFFF_FFFF,
        model.PRESCALE_BASE + 8: 0xFFFF,
        cases.condition_register(3, model.CONTROL): 0x7F_0F1F,
        cases.condition_register(3, model.STATUS_MATCH): 0xFFFF,
        cases.condition_register(3, model.REQUESTER_MASK): 0x1_FFFF,
        cases.condition_register(3, model.ADDRESS_HIGH_1): 0xFFFF,
        0x044: 0,
        0x11C: 0,
        model.IDENTIFICATION: 0x5447_0C01,
    }
    for address, mask in fields.items():
        engine.write_register(address, 0xFFFF_FFFF)
        assert engine.read_register(address) == mask, hex(address)
    assert engine.read_register(model.TIMEOUT_LIMIT_0 + 13) == 0x7FFF_FFFF


def test_counters_saturate_wrap_and_clear():
    engine = new_engine()
    engine.counters[model.HEADER_COUNT] = 0xFFFF_FFFF
    engine.counters[model.UNEXPECTED_COUNT] = 0xFFFF
    present(engine, reply(HOST, 1, 4, 0, 1))
    assert engine.read_register(model.HEADER_COUNT) == 0
    assert engine.read_register(model.UNEXPECTED_COUNT) == 0xFFFF
    engine.write_register(model.UNEXPECTED_COUNT, 0x5555)
    assert engine.read_register(model.UNEXPECTED_COUNT) == 0


# Case files

def test_generated_cases_are_current(tmp_path):
    started = time.time()
    assert cases.main(["--directory", str(tmp_path)]) == 0
    assert time.time() - started < 60
    for name in cases.CASES:
        for suffix in (".cfg", ".hdr", ".exp"):
            committed = os.path.join(CASE_DIRECTORY, name + suffix)
            assert filecmp.cmp(str(tmp_path / (name + suffix)), committed, shallow=False), \
                "%s is out of date, run python3 model/generate_cases.py" % committed


def run_check(case):
    return subprocess.run(
        [sys.executable, os.path.join(MODEL_DIRECTORY, "trigger_model.py"), case, "--check"],
        capture_output=True, text=True)


def test_check_passes_on_every_case():
    for name in cases.CASES:
        result = run_check(os.path.join(CASE_DIRECTORY, name))
        assert result.returncode == 0, result.stderr


def test_check_fails_on_a_changed_record(tmp_path):
    for suffix in (".cfg", ".hdr", ".exp"):
        shutil.copy(os.path.join(CASE_DIRECTORY, "sequencer" + suffix), tmp_path)
    expected = tmp_path / "sequencer.exp"
    text = expected.read_text().splitlines()
    index = next(number for number, line in enumerate(text) if line.startswith("R "))
    text[index] = text[index][:-1] + ("0" if text[index][-1] != "0" else "1")
    expected.write_text("\n".join(text) + "\n")
    result = run_check(str(tmp_path / "sequencer"))
    assert result.returncode == 1
    assert "FAIL" in result.stderr
