diff -ruN a/model/test_force_trigger.py b/model/test_force_trigger.py
--- a/model/test_force_trigger.py
+++ b/model/test_force_trigger.py
@@ -0,0 +1,536 @@
+# Forced trigger model tests
+
+import os
+import random
+import sys
+
+import pytest
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import generate_cases as cases  # noqa: E402
+import trigger_model as model  # noqa: E402
+
+HOST = 0x0008
+DEVICE = 0x0100
+LOW_BITS = (1 << 60) - 1
+FIRED_SHIFT = 44
+
+
+def new_engine(pop_policy="immediate"):
+    engine = model.TriggerEngine(12, pop_policy=pop_policy)
+    engine.write_register(model.HOST_REQUESTER_ID, HOST)
+    engine.write_register(model.DEVICE_REQUESTER_ID, DEVICE)
+    return engine
+
+
+def every_header(engine, control=0x101):
+    """Let condition 0 fire on every header and complete level 0 with it."""
+    engine.write_register(cases.condition_register(0, model.CONTROL), 0x1)
+    engine.write_register(cases.level_register(0, 4), 0x1)
+    engine.write_register(model.SEQ_CONTROL, control)
+
+
+def message():
+    return cases.message(DEVICE, 0x10, 0)
+
+
+def force(engine, data):
+    engine.write_register(model.FORCE_TRIGGER, data)
+
+
+def run(engine, until, headers=(), writes=None):
+    """Step to cycle until, presenting a message in each cycle of headers.
+
+    writes maps a cycle to the (address, data) pairs given just before that cycle's step.
+    """
+    writes = writes or {}
+    while engine.cycle < until:
+        for address, data in writes.get(engine.cycle, ()):
+            engine.write_register(address, data)
+        engine.step(engine.cycle in headers, message(), engine.cycle * 10)
+
+
+def pulses(engine):
+    return [(trigger.cycle, trigger.mask, trigger.source) for trigger in engine.triggers]
+
+
+def sequenced_part(engine):
+    """What the sequencer and prescalers made, with the forced bits taken out."""
+    return [(trigger.cycle, trigger.sequenced, trigger.source,
+             None if trigger.record is None else trigger.record & LOW_BITS)
+            for trigger in engine.triggers if trigger.sequenced]
+
+
+def prescaler_counts(engine):
+    return [prescaler.count for prescaler in engine.prescalers]
+
+
+# Pulse timing and written bits
+
+@pytest.mark.parametrize("offset", [-2, -1, 0, 1, 2])
+def test_forced_pulse_cycle_against_header_latency(offset):
+    engine = new_engine()
+    every_header(engine)
+    run(engine, 40, headers={20}, writes={20 + offset: [(model.FORCE_TRIGGER, 0x2)]})
+    if offset == 0:
+        assert pulses(engine) == [(28, 0x3, 20)]
+    else:
+        expected = [(28, 0x1, 20), (28 + offset, 0x2, None)]
+        assert pulses(engine) == sorted(expected)
+
+
+def test_forced_pulse_alone():
+    engine = new_engine()
+    run(engine, 10)
+    force(engine, 0x1)
+    trigger = engine.step()
+    assert (trigger.cycle, trigger.mask, trigger.forced, trigger.source) == (18, 0x1, 0x1, None)
+    run(engine, 100)
+    assert pulses(engine) == [(18, 0x1, None)]
+    assert engine.records == [0x1 << 60]
+
+
+@pytest.mark.parametrize("data, mask", [
+    (0x1, 0x1), (0x2, 0x2), (0x4, 0x4), (0x8, 0x8),
+    (0x5, 0x5), (0xA, 0xA), (0xF, 0xF),
+    (0xFFFF_FFF5, 0x5), (0x8000_0010, 0x0), (0xFFFF_FFF0, 0x0), (0x0, 0x0),
+])
+def test_written_bits(data, mask):
+    engine = new_engine(pop_policy="manual")
+    run(engine, 10)
+    force(engine, data)
+    run(engine, 50)
+    if mask:
+        assert pulses(engine) == [(18, mask, None)]
+        assert engine.records == [mask << 60]
+    else:
+        assert pulses(engine) == [] and engine.records == []
+    assert engine.read_register(model.FIFO_LEVEL) == int(bool(mask))
+
+
+def test_write_of_zero_changes_nothing():
+    headers = set(range(20, 60, 3))
+    prescale = [(model.PRESCALE_BASE, 2)]
+    twin = new_engine(pop_policy="manual")
+    every_header(twin)
+    run(twin, 100, headers, {0: prescale})
+
+    engine = new_engine(pop_policy="manual")
+    every_header(engine)
+    zeros = {cycle: [(model.FORCE_TRIGGER, 0)] for cycle in range(15, 70, 2)}
+    zeros[0] = prescale
+    run(engine, 100, headers, zeros)
+
+    assert pulses(engine) == pulses(twin) and engine.records == twin.records
+    assert all(trigger.forced == 0 for trigger in engine.triggers)
+    assert engine.final_registers() == twin.final_registers()
+    assert prescaler_counts(engine) == prescaler_counts(twin)
+
+
+# Forced and sequenced pulses in one cycle
+
+def test_coincidence_on_the_same_output():
+    headers = {20, 21, 22, 23}
+    prescale = {0: [(model.PRESCALE_BASE, 2)]}
+    twin = new_engine()
+    every_header(twin)
+    run(twin, 60, headers, prescale)
+    assert pulses(twin) == [(29, 0x1, 21), (31, 0x1, 23)]
+
+    engine = new_engine()
+    every_header(engine)
+    run(engine, 60, headers, {0: prescale[0], 21: [(model.FORCE_TRIGGER, 0x1)]})
+    assert pulses(engine) == pulses(twin)
+    assert engine.records == twin.records
+    assert engine.triggers[0].forced == 0x1 and engine.triggers[0].sequenced == 0x1
+
+
+def test_coincidence_on_another_output():
+    headers = {20, 21, 22, 23}
+    prescale = {0: [(model.PRESCALE_BASE, 2)]}
+    twin = new_engine()
+    every_header(twin)
+    run(twin, 60, headers, prescale)
+
+    engine = new_engine()
+    every_header(engine)
+    run(engine, 60, headers, {0: prescale[0], 21: [(model.FORCE_TRIGGER, 0x4)]})
+    assert pulses(engine) == [(29, 0x5, 21), (31, 0x1, 23)]
+    assert engine.records == [twin.records[0] | 0x4 << 60, twin.records[1]]
+    assert engine.records[0] & LOW_BITS == twin.records[0] & LOW_BITS != 0
+
+
+def test_forced_pulse_when_the_prescaler_swallows_the_level_pulse():
+    headers = set(range(20, 26))
+    prescale = {0: [(model.PRESCALE_BASE, 3)]}
+    twin = new_engine()
+    every_header(twin)
+    run(twin, 60, headers, prescale)
+    assert pulses(twin) == [(30, 0x1, 22), (33, 0x1, 25)]
+
+    # Same output in cycle 28, another output in cycle 29
+    engine = new_engine()
+    every_header(engine)
+    run(engine, 60, headers, {0: prescale[0], 20: [(model.FORCE_TRIGGER, 0x1)],
+                              21: [(model.FORCE_TRIGGER, 0x2)]})
+    assert pulses(engine) == [(28, 0x1, None), (29, 0x2, None), (30, 0x1, 22), (33, 0x1, 25)]
+    assert engine.records == [0x1 << 60, 0x2 << 60] + twin.records
+    assert prescaler_counts(engine) == prescaler_counts(twin)
+
+
+def test_forced_record_bit_for_bit():
+    # Conditions fire in the forced cycles, but the level pulse is not enabled
+    engine = new_engine()
+    engine.write_register(model.TIMEOUT_LIMIT_0, 1)
+    engine.write_register(cases.condition_register(1, model.CONTROL), 0x103)
+    every_header(engine, control=0x001)
+    present = {cycle: [(model.FORCE_TRIGGER, 0xA)] for cycle in (20, 21)}
+    present[512 + 0x33] = [(model.FORCE_TRIGGER, 0x5)]
+    present[700] = [(model.FORCE_TRIGGER, 0xFFFF_FFFF)]
+    run(engine, 5)
+    engine.step(True, cases.memory_read(HOST, 0x33, 0xF7C0_0000, 1), 50)
+    run(engine, 800, headers={20, 21, 700}, writes=present)
+    assert engine.read_register(model.TIMEOUT_COUNT) == 1
+    assert pulses(engine) == [(28, 0xA, None), (29, 0xA, None), (512 + 0x33 + 8, 0x5, None),
+                              (708, 0xF, None)]
+    assert engine.records == [0xA << 60, 0xA << 60, 0x5 << 60, 0xF << 60]
+    lines = model.expected_lines(engine)
+    assert lines[:2] == ["T 28 A -", "R A000000000000000"]
+
+
+# FIFO
+
+def test_forced_push_at_a_full_fifo():
+    engine = new_engine(pop_policy="manual")
+    every_header(engine)
+    run(engine, 300, headers=set(range(20, 276)))
+    assert engine.read_register(model.FIFO_LEVEL) == 256
+    assert engine.read_register(model.OVERFLOW_COUNT) == 0
+
+    # Forced alone, then with a sequenced pulse in the same cycle
+    force(engine, 0x2)
+    trigger = engine.step()
+    assert trigger.mask == 0x2 and trigger.record is None
+    assert engine.read_register(model.OVERFLOW_COUNT) == 1
+    force(engine, 0x4)
+    trigger = engine.step(True, message(), 0)
+    assert trigger.mask == 0x5 and trigger.record is None
+    assert engine.read_register(model.OVERFLOW_COUNT) == 2
+    assert engine.read_register(model.FIFO_LEVEL) == 256
+    assert len(engine.records) == 256
+
+    # Room for one after a pop
+    engine.pop()
+    force(engine, 0x8)
+    trigger = engine.step()
+    assert trigger.record == 0x8 << 60 and engine.fifo[-1] == 0x8 << 60
+    force(engine, 0x8)
+    assert engine.step().record is None
+    assert engine.read_register(model.OVERFLOW_COUNT) == 3
+    assert engine.read_register(model.STATUS) == 0b101
+
+
+def test_forced_records_fill_the_fifo():
+    engine = new_engine(pop_policy="manual")
+    writes = {cycle: [(model.FORCE_TRIGGER, 0x1)] for cycle in range(10, 10 + 260)}
+    run(engine, 300, writes=writes)
+    assert len(engine.triggers) == 260 and len(engine.records) == 256
+    assert engine.read_register(model.OVERFLOW_COUNT) == 4
+    assert engine.read_register(model.FIFO_LEVEL) == 256
+
+
+# Clear walk and core reset
+
+def test_write_during_the_clear_walk():
+    engine = new_engine(pop_policy="manual")
+    engine.reset()
+    assert engine.cycle == -model.WALK_CYCLES
+    assert engine.read_register(model.STATUS) == 0b010
+
+    # Configure in the walk, where headers are ignored
+    every_header(engine)
+    writes = {-400: [(model.FORCE_TRIGGER, 0x3)], -1: [(model.FORCE_TRIGGER, 0x8)]}
+    run(engine, 0, headers=set(range(-500, 0)), writes=writes)
+    assert engine.read_register(model.STATUS) == 0b001
+    assert pulses(engine) == [(-392, 0x3, None), (7, 0x8, None)]
+    assert engine.records == [0x3 << 60, 0x8 << 60]
+    assert engine.read_register(model.FIFO_LEVEL) == 2
+    assert engine.read_register(model.HEADER_COUNT) == 0
+
+    # Headers count again from cycle 0
+    run(engine, 20, headers={5})
+    assert pulses(engine)[-1] == (13, 0x1, 5)
+    assert engine.read_register(model.STATUS) & 1 == 1
+
+
+def test_status_ready_in_the_walk():
+    engine = new_engine()
+    engine.reset()
+    run(engine, -1)
+    assert engine.read_register(model.STATUS) & 1 == 0
+    engine.step()
+    assert engine.read_register(model.STATUS) & 1 == 1
+
+
+def test_write_around_a_core_reset():
+    engine = new_engine(pop_policy="manual")
+    every_header(engine)
+    # Pulses in cycles 98 to 103, the reset falls before the edge of cycle 100
+    writes = {91: [(model.FORCE_TRIGGER, 0x2)], 92: [(model.FORCE_TRIGGER, 0x4)],
+              95: [(model.FORCE_TRIGGER, 0x8)]}
+    run(engine, 100, headers={90, 93}, writes=writes)
+    assert [trigger.cycle for trigger in engine.triggers] == [98, 99, 100, 101, 103]
+    force(engine, 0x8)
+    engine.reset()
+    assert pulses(engine) == [(98, 0x1, 90), (99, 0x2, None)]
+    assert len(engine.records) == 2
+    assert engine.read_register(model.FIFO_LEVEL) == 0
+    assert engine.read_register(model.OVERFLOW_COUNT) == 0
+
+    # The pending write is gone, and the first write after the reset pulses
+    run(engine, -510, writes={-520: [(model.FORCE_TRIGGER, 0x1)]})
+    run(engine, -400)
+    assert pulses(engine)[2:] == [(-512, 0x1, None)]
+    assert engine.read_register(model.FIFO_LEVEL) == 1
+
+    # A second reset keeps what pulsed before it
+    run(engine, -300, writes={-310: [(model.FORCE_TRIGGER, 0x4)],
+                              -305: [(model.FORCE_TRIGGER, 0x8)]})
+    engine.reset()
+    assert pulses(engine) == [(98, 0x1, 90), (99, 0x2, None), (-512, 0x1, None),
+                              (-302, 0x4, None)]
+
+
+# Sequencer and prescaler settings
+
+@pytest.mark.parametrize("control", [0x000, 0x001, 0x031, 0xF30, 0x030])
+def test_forced_pulse_whatever_seq_control_holds(control):
+    engine = new_engine()
+    every_header(engine, control)
+    engine.write_register(cases.level_register(1, 4), 0x1)
+    engine.write_register(model.PRESCALE_BASE, 2)
+    writes = {20: [(model.FORCE_TRIGGER, 0xF)], 30: [(model.FORCE_TRIGGER, 0x3)]}
+    run(engine, 60, headers={20, 25, 30}, writes=writes)
+    assert pulses(engine) == [(28, 0xF, None), (38, 0x3, None)]
+    assert engine.records == [0xF << 60, 0x3 << 60]
+    assert prescaler_counts(engine) == [0, 0, 0, 0]
+
+
+def sequence_engine(force_writes, other, order):
+    """Two levels on outputs 0 and 1 with prescalers 2 and 3, under steady messages.
+
+    other is the PRESCALE_n or SEQ_CONTROL write and its cycle, order says whether the
+    FORCE_TRIGGER write of the same cycle comes before or after it.
+    """
+    engine = new_engine()
+    engine.write_register(cases.condition_register(0, model.CONTROL), 0x1)
+    engine.write_register(cases.condition_register(1, model.CONTROL), 0x1)
+    engine.write_register(cases.condition_register(1, model.OCCURRENCE), 2)
+    engine.write_register(cases.level_register(0, 0), 0x1)
+    engine.write_register(cases.level_register(0, 4), 0x2)
+    engine.write_register(cases.level_register(0, 8), 6)
+    engine.write_register(cases.level_register(1, 4), 0x2)
+    engine.write_register(model.PRESCALE_BASE, 2)
+    engine.write_register(model.PRESCALE_BASE + 4, 3)
+    engine.write_register(model.SEQ_CONTROL, 0x311)
+
+    writes = {}
+    for cycle, data in force_writes.items():
+        writes.setdefault(cycle, []).append((model.FORCE_TRIGGER, data))
+    cycle, address, data = other
+    if order == "before":
+        writes.setdefault(cycle, []).insert(0, (address, data))
+    else:
+        writes.setdefault(cycle, []).append((address, data))
+    run(engine, 200, headers=set(range(10, 150)), writes=writes)
+    return engine
+
+
+@pytest.mark.parametrize("order", ["before", "after"])
+@pytest.mark.parametrize("distance", [-9, -3, -1, 0, 1, 3, 9])
+@pytest.mark.parametrize("other", [
+    (model.PRESCALE_BASE, 2), (model.PRESCALE_BASE + 4, 1), (model.SEQ_CONTROL, 0x311),
+    (model.SEQ_CONTROL, 0x310),
+])
+def test_prescale_and_seq_control_written_near_a_forced_pulse(order, distance, other):
+    forced_at = 60
+    address, data = other
+    twin = sequence_engine({}, (forced_at + distance, address, data), order)
+    force_writes = {forced_at: 0x3, forced_at + 1: 0x1}
+    engine = sequence_engine(force_writes, (forced_at + distance, address, data), order)
+
+    assert sequenced_part(engine) == sequenced_part(twin)
+    assert len(sequenced_part(twin)) >= 5
+    assert prescaler_counts(engine) == prescaler_counts(twin)
+    assert engine.read_register(model.SEQ_STATUS) == twin.read_register(model.SEQ_STATUS)
+    forced = [(trigger.cycle, trigger.forced) for trigger in engine.triggers if trigger.forced]
+    assert forced == [(forced_at + 8, 0x3), (forced_at + 9, 0x1)]
+
+
+# Registers
+
+@pytest.mark.parametrize("num_conditions", [8, 12, 16])
+def test_identification_revision(num_conditions):
+    engine = model.TriggerEngine(num_conditions)
+    assert engine.read_register(model.IDENTIFICATION) == 0x5447_0002 | num_conditions << 8
+    assert engine.read_register(model.IDENTIFICATION) & 0xFF == 0x02
+
+
+def test_force_trigger_reads_zero():
+    engine = new_engine()
+    assert engine.read_register(model.FORCE_TRIGGER) == 0
+    for data in (0xF, 0xFFFF_FFFF, 0x5):
+        force(engine, data)
+        assert engine.read_register(model.FORCE_TRIGGER) == 0
+        engine.step()
+        assert engine.read_register(model.FORCE_TRIGGER) == 0
+
+    # A read has no side effect
+    count = len(engine.triggers)
+    engine.read_register(model.FORCE_TRIGGER)
+    run(engine, engine.cycle + 20)
+    assert len(engine.triggers) == count == 3
+
+
+# Random configurations and traffic
+
+def random_configuration(rng, num_conditions):
+    writes = [(model.HOST_REQUESTER_ID, HOST), (model.DEVICE_REQUESTER_ID, DEVICE)]
+    writes += [(model.TIMEOUT_LIMIT_0 + 4 * index, rng.choice((0, 1, 1, 2)))
+               for index in range(4)]
+    kinds = (0x0000_0000, 0xC000_4000, 0xC000_8000, 0xC000_0000)
+    for index in range(num_conditions):
+        if rng.random() < 0.25:
+            continue
+        if rng.random() < 0.2:
+            control = 0x3 | rng.randrange(1, 16) << 8
+        else:
+            control = 0x1
+        writes.append((cases.condition_register(index, model.CONTROL), control))
+        writes.append((cases.condition_register(index, model.TYPE_MATCH), rng.choice(kinds)))
+        writes.append((cases.condition_register(index, model.OCCURRENCE), rng.randrange(4)))
+        if rng.random() < 0.3:
+            writes.append((cases.condition_register(index, model.REQUESTER_VALUE),
+                           rng.choice((0, 0x1_0000))))
+            writes.append((cases.condition_register(index, model.REQUESTER_MASK), 0x1_0000))
+    conditions = (1 << num_conditions) - 1
+    for level in range(4):
+        mask_a = 0 if rng.random() < 0.3 else rng.getrandbits(16) & conditions
+        mask_b = 0 if rng.random() < 0.1 else rng.getrandbits(16) & conditions
+        writes.append((cases.level_register(level, 0), mask_a))
+        writes.append((cases.level_register(level, 4), mask_b))
+        writes.append((cases.level_register(level, 8), rng.choice((0, 1, 3, 20))))
+        writes.append((model.PRESCALE_BASE + 4 * level, rng.randrange(4)))
+    control = 1 | rng.randrange(4) << 4 | rng.randrange(16) << 8
+    writes.append((model.SEQ_CONTROL, control))
+    return writes
+
+
+def random_traffic(rng, cycles):
+    """Headers by cycle: reads that may never complete, their completions, writes and messages."""
+    headers = {}
+    outstanding = []
+    for cycle in range(cycles):
+        choice = rng.random()
+        if choice < 0.15:
+            requester = rng.choice((HOST, DEVICE))
+            tag = rng.randrange(256)
+            headers[cycle] = cases.memory_read(requester, tag, 0xF7C0_0000 + 4 * tag, 1)
+            if rng.random() < 0.8:
+                outstanding.append((requester, tag))
+        elif choice < 0.3 and outstanding:
+            requester, tag = outstanding.pop(rng.randrange(len(outstanding)))
+            completer = HOST if requester == DEVICE else DEVICE
+            headers[cycle] = cases.completion(completer, requester, tag, 4, tag << 2, 1)
+        elif choice < 0.4:
+            headers[cycle] = cases.memory_write(rng.choice((HOST, DEVICE)), 0x8000, 4)
+        elif choice < 0.5:
+            headers[cycle] = cases.message(rng.choice((HOST, DEVICE, 0x0101)), 0x20, 0)
+    return headers
+
+
+def random_writes(rng, cycles, num_conditions):
+    """Register writes during traffic: prescalers, SEQ_CONTROL and masks, as the same for both."""
+    writes = {}
+    for cycle in range(cycles):
+        if rng.random() < 0.01:
+            level = rng.randrange(4)
+            address, data = rng.choice((
+                (model.PRESCALE_BASE + 4 * level, rng.randrange(4)),
+                (model.SEQ_CONTROL, 1 | rng.randrange(4) << 4 | rng.randrange(16) << 8),
+                (cases.level_register(level, 4), rng.getrandbits(num_conditions)),
+            ))
+            writes[cycle] = [(address, data)]
+    return writes
+
+
+def play_random(seed, cycles=2500, with_force=True, pop_policy="manual"):
+    rng = random.Random(seed)
+    num_conditions = rng.randrange(8, 17)
+    configuration = random_configuration(rng, num_conditions)
+    headers = random_traffic(rng, cycles)
+    writes = random_writes(rng, cycles, num_conditions)
+    pops = {cycle for cycle in range(cycles) if rng.random() < 0.6}
+
+    # Put each forced write before or after the other write of its cycle
+    for cycle in range(cycles):
+        if rng.random() < 0.05:
+            write = (model.FORCE_TRIGGER, rng.getrandbits(32))
+            position = rng.choice((0, len(writes.get(cycle, ()))))
+            if with_force:
+                writes.setdefault(cycle, []).insert(position, write)
+
+    engine = model.TriggerEngine(num_conditions, pop_policy=pop_policy)
+    for address, data in configuration:
+        engine.write_register(address, data)
+    for cycle in range(cycles):
+        for address, data in writes.get(cycle, ()):
+            engine.write_register(address, data)
+        engine.step(cycle in headers, headers.get(cycle, 0), cycle * 3)
+        if cycle in pops:
+            engine.pop()
+    return engine
+
+
+SEEDS = range(1, 41)
+
+
+def test_random_sequenced_records_have_a_fired_vector():
+    sequenced = forced_alone = merged = 0
+    for seed in SEEDS:
+        engine = play_random(seed)
+        for trigger in engine.triggers:
+            if trigger.record is None:
+                continue
+            fired = trigger.record >> FIRED_SHIFT & 0xFFFF
+            assert trigger.record >> 60 == trigger.mask, seed
+            if trigger.sequenced:
+                assert fired != 0, (seed, trigger.cycle)
+                assert fired >> engine.num_conditions == 0, (seed, trigger.cycle)
+                sequenced += 1
+                merged += trigger.forced != 0
+            else:
+                assert trigger.record == trigger.forced << 60, (seed, trigger.cycle)
+                forced_alone += 1
+    print("random runs: %d sequenced records (%d with forced bits), %d forced alone"
+          % (sequenced, merged, forced_alone))
+    assert sequenced > 500 and forced_alone > 500 and merged > 10
+
+
+def test_random_forced_pulses_leave_the_sequence_alone():
+    forced = 0
+    for seed in SEEDS:
+        engine = play_random(seed, pop_policy="immediate")
+        twin = play_random(seed, with_force=False, pop_policy="immediate")
+        assert sequenced_part(engine) == sequenced_part(twin), seed
+        assert engine.read_register(model.SEQ_STATUS) == twin.read_register(model.SEQ_STATUS)
+        assert prescaler_counts(engine) == prescaler_counts(twin), seed
+        cycles = [trigger.cycle for trigger in engine.triggers]
+        assert cycles == sorted(set(cycles)), seed
+        assert all(trigger.mask == trigger.sequenced | trigger.forced
+                   for trigger in engine.triggers)
+        assert len(engine.records) == len(engine.triggers), seed
+        forced += sum(trigger.forced != 0 for trigger in engine.triggers)
+    print("random runs: %d cycles with forced pulses" % forced)
+    assert forced > 1000
diff -ruN a/model/test_trigger_model.py b/model/test_trigger_model.py
--- a/model/test_trigger_model.py
+++ b/model/test_trigger_model.py
@@ -704,7 +704,7 @@
 @pytest.mark.parametrize("num_conditions", [8, 12, 16])
 def test_identification_and_condition_blocks(num_conditions):
     engine = model.TriggerEngine(num_conditions)
-    assert engine.read_register(model.IDENTIFICATION) == 0x5447_0001 | num_conditions << 8
+    assert engine.read_register(model.IDENTIFICATION) == 0x5447_0002 | num_conditions << 8
     engine.write_register(cases.level_register(0, 0), 0xFFFF_FFFF)
     assert engine.read_register(cases.level_register(0, 0)) == (1 << num_conditions) - 1
     last = cases.condition_register(num_conditions - 1, model.OCCURRENCE)
@@ -736,7 +736,7 @@
         cases.condition_register(3, model.ADDRESS_HIGH_1): 0xFFFF,
         0x044: 0,
         0x11C: 0,
-        model.IDENTIFICATION: 0x5447_0C01,
+        model.IDENTIFICATION: 0x5447_0C02,
     }
     for address, mask in fields.items():
         engine.write_register(address, 0xFFFF_FFFF)
diff -ruN a/model/trigger_model.py b/model/trigger_model.py
--- a/model/trigger_model.py
+++ b/model/trigger_model.py
@@ -9,6 +9,7 @@
 COUNTER_MODULUS = 1 << 40
 COARSE_MASK = (1 << 31) - 1
 TRIGGER_LATENCY = 8
+WALK_CYCLES = 520
 SHADOW_LAG = 3
 FIFO_DEPTH = 256
 COMPLETION_COUNT_MAX = 127
@@ -46,6 +47,7 @@
 TIMEOUT_COUNT = 0x038
 OVERFLOW_COUNT = 0x03C
 FIFO_LEVEL = 0x040
+FORCE_TRIGGER = 0x044
 
 GLOBAL_COUNTERS = (
     HEADER_COUNT,
@@ -98,7 +100,7 @@
 }
 
 IDENTIFICATION_CODE = 0x5447
-REVISION = 0x01
+REVISION = 0x02
 
 
 # Header arithmetic
@@ -422,11 +424,15 @@
 
 
 class Trigger:
-    __slots__ = ("cycle", "mask", "source", "record")
+    """One cycle of trig_out pulses. source is None for forced pulses alone."""
 
-    def __init__(self, cycle, mask, source):
+    __slots__ = ("cycle", "mask", "sequenced", "forced", "source", "record")
+
+    def __init__(self, cycle, sequenced, forced, source):
         self.cycle = cycle
-        self.mask = mask
+        self.mask = sequenced | forced
+        self.sequenced = sequenced
+        self.forced = forced
         self.source = source
         self.record = None
 
@@ -438,6 +444,13 @@
     arithmetic near the counter wrap; the block itself always starts at 0.
     pop_policy "immediate" pops every record as soon as it is shown, "manual" leaves
     popping to pop().
+
+    step(c) makes the pulse of cycle c + 8 and pushes its record at once, so the output side
+    (trig_out, pushes, pops and the FIFO registers) runs 8 cycles ahead of the cycle count.
+    A FORCE_TRIGGER write given before step(c) is the write that the core domain performs
+    at the edge of cycle c + 8, and it joins the pulse that the events of cycle c cause.
+    reset() is a core reset that falls just before the edge of the current cycle. The cycle
+    count then restarts at -520, the first edge of the clear walk.
     """
 
     def __init__(self, num_conditions=12, start_count=0, pop_policy="immediate"):
@@ -450,14 +463,22 @@
         self.start_count = start_count % COUNTER_MODULUS
         self.pop_policy = pop_policy
         self.cycle = 0
+        self.records = []
+        self.triggers = []
+        self.first_since_reset = 0
+        self.header_events = []
+        self.timeout_events = []
+        self.keep_events = False
+        self._clear()
 
+    def _clear(self):
         self.host_requester_id = 0
         self.device_requester_id = 0
         self.timeout_limit = [0] * 4
         self.counters = {address: 0 for address in GLOBAL_COUNTERS}
 
-        self.conditions = [Condition() for _ in range(num_conditions)]
-        self.sequencer = Sequencer(num_conditions)
+        self.conditions = [Condition() for _ in range(self.num_conditions)]
+        self.sequencer = Sequencer(self.num_conditions)
         self.prescalers = [Prescaler() for _ in range(4)]
 
         self.table = [TableEntry() for _ in range(NUM_ENTRIES)]
@@ -466,11 +487,23 @@
         self.shadow_pending = collections.deque()
 
         self.fifo = collections.deque()
-        self.records = []
-        self.triggers = []
-        self.header_events = []
-        self.timeout_events = []
-        self.keep_events = False
+        self.forced = 0
+
+    def reset(self):
+        """Core reset before the edge of the current cycle, followed by the clear walk."""
+        # Drop the pulses of this cycle and later, with their records
+        recent = self.triggers[self.first_since_reset:]
+        kept = [trigger for trigger in recent if trigger.cycle < self.cycle]
+        self.triggers = self.triggers[:self.first_since_reset] + kept
+        self.records = [trigger.record for trigger in self.triggers if trigger.record is not None]
+        self.first_since_reset = len(self.triggers)
+
+        self._clear()
+        self.start_count = 0
+        self.cycle = -WALK_CYCLES
+
+    def ready(self):
+        return self.cycle >= 0
 
     # Registers
 
@@ -485,6 +518,8 @@
             self.timeout_limit[(address - TIMEOUT_LIMIT_0) >> 2] = data & COARSE_MASK
         elif address in self.counters:
             self.counters[address] = 0
+        elif address == FORCE_TRIGGER:
+            self.forced |= data & 0xF
         elif address == SEQ_CONTROL:
             self.sequencer.control = data & 0xF31
             self.sequencer.restart()
@@ -510,7 +545,7 @@
         if address == STATUS:
             empty = self.fifo_level() == 0
             full = self.fifo_level() == FIFO_DEPTH
-            return 1 | int(empty) << 1 | int(full) << 2
+            return int(self.ready()) | int(empty) << 1 | int(full) << 2
         if address == HOST_REQUESTER_ID:
             return self.host_requester_id
         if address == DEVICE_REQUESTER_ID:
@@ -726,8 +761,13 @@
 
     def step(self, valid=False, data=0, timestamp=0):
         """Run one cycle and return the trigger it causes in cycle + 8, or None."""
-        header_event = self._accept_header(data, timestamp & 0xFFFFFFFF) if valid else None
-        timeout_event = self._examine()
+        # Ignore headers and keep the scanner silent during the clear walk
+        header_event = None
+        timeout_event = None
+        if self.ready():
+            if valid:
+                header_event = self._accept_header(data, timestamp & 0xFFFFFFFF)
+            timeout_event = self._examine()
         if self.keep_events:
             if header_event:
                 self.header_events.append(header_event)
@@ -752,17 +792,28 @@
                 if condition.lane == 0:
                     header_lane_fired = True
 
-        trigger = None
+        sequenced = 0
         # The prescaler counts only the pulses of an enabled output
         level = self.sequencer.step(self.cycle, fired)
         if level is not None and self.sequencer.output_enabled(level):
             if self.prescalers[level].passes():
-                mask = 1 << level
-                trigger = Trigger(self.cycle + TRIGGER_LATENCY, mask, self.cycle)
-                self.triggers.append(trigger)
-                record = self._record(mask, fired, header_lane_fired, header_event, timeout_event)
-                if self._push(record):
-                    trigger.record = record
+                sequenced = 1 << level
+
+        # Add the forced bits, which bypass the sequencer and the prescalers
+        forced = self.forced
+        self.forced = 0
+        trigger = None
+        if sequenced or forced:
+            source = self.cycle if sequenced else None
+            trigger = Trigger(self.cycle + TRIGGER_LATENCY, sequenced, forced, source)
+            self.triggers.append(trigger)
+            if sequenced:
+                record = self._record(trigger.mask, fired, header_lane_fired, header_event,
+                                      timeout_event)
+            else:
+                record = forced << 60
+            if self._push(record):
+                trigger.record = record
 
         self.cycle += 1
         return trigger
@@ -827,7 +878,9 @@
 def expected_lines(engine):
     lines = []
     for trigger in engine.triggers:
-        lines.append("T %d %X %d" % (trigger.cycle, trigger.mask, trigger.source))
+        # Forced pulses alone have no source cycle
+        source = "-" if trigger.source is None else "%d" % trigger.source
+        lines.append("T %d %X %s" % (trigger.cycle, trigger.mask, source))
         if trigger.record is not None:
             lines.append("R %016X" % trigger.record)
     for address, value in engine.final_registers():
