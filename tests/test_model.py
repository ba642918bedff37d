# Reference model tests

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from lmx_model import (  # noqa: E402
    CONTROL, INFO, MEMORY_COUNT, MEMORY_PARITY_ERRORS_BASE, OP_COLLECT, OP_NOOP,
    OP_READ, OP_WRITE, PORT_DELAY_BASE, REQUEST_BYTES, RESPONSE_LAG, RESULT_BYTES,
    RING_ACCEPTED, RING_BUSY, RING_CORE_RESET, RING_DONE, RING_INVALID, RING_NONE,
    RING_PENDING, RING_REFUSED, SCHEDULE_BASE, SLOT_COUNT, STAGE_COUNT,
    STAGE_PARITY_ERRORS_BASE, STATUS, STATUS_CHECKING, STATUS_CONFLICT,
    STATUS_DRAINED, STATUS_RUNNING, STATUS_WRITE_REFUSED, UNSCHEDULED_REQUESTS_BASE,
    Entry, Fabric, Ring, RingNode, Transfer, find_conflict, frame_header,
    header_fields, parity_bits, route_requests, route_results,
)
from lmx_schedule import random_schedule, schedule_slot  # noqa: E402


# Utilities

def program(fabric, table):
    for slot, entries in enumerate(table):
        for stage, entry in enumerate(entries):
            assert fabric.write_register(SCHEDULE_BASE + 16 * slot + stage, entry.word())


def idle(fabric, cycles):
    for _ in range(cycles):
        fabric.step()


def start(fabric, limit=60):
    """Start the fabric and return the cycles from the write to RUNNING."""
    write_cycle = fabric.cycle
    fabric.write_register(CONTROL, 1)
    for _ in range(limit):
        if fabric.read_register(STATUS) & STATUS_RUNNING:
            return fabric.cycle - write_cycle
        fabric.step()
    raise AssertionError("fabric did not start")


def all_requests(data=0x0123456789ABCDEF):
    return dict(st_req_valid=[True] * STAGE_COUNT,
                st_req_data=[data] * STAGE_COUNT,
                st_req_parity=[parity_bits(data, REQUEST_BYTES)] * STAGE_COUNT)


def conflicting_table(rule, slot):
    """A routable schedule with one slot that breaks the given rule."""
    table = random_schedule(7)
    table[slot] = [Entry() for _ in range(STAGE_COUNT)]
    if rule == 1:
        table[slot][0] = Entry(True, 9, 0)
        table[slot][5] = Entry(True, 9, 1)
    elif rule == 2:
        table[slot][0] = Entry(True, 0, 2)
        table[slot][3] = Entry(True, 30, 2)
    else:
        table[slot][0] = Entry(True, 12, 1)
        table[slot][8] = Entry(True, 15, 1)
    return table


# Start check

@pytest.mark.parametrize("rule", [1, 2, 3])
def test_start_check_refuses_conflict(rule):
    table = conflicting_table(rule, 9)
    table[12] = conflicting_table(1, 12)[12]
    assert find_conflict(table) == (9, rule)

    # Start on the bad table
    fabric = Fabric()
    program(fabric, table)
    idle(fabric, 5)
    fabric.write_register(CONTROL, 1)
    assert fabric.read_register(STATUS) & STATUS_CHECKING
    assert fabric.read_register(CONTROL) == 1
    stages_seen = 0
    for _ in range(60):
        outputs = fabric.step(**all_requests())
        stages_seen += sum(outputs.mem_req_valid)

    # Expect a refused start with the slot and rule recorded
    status = fabric.read_register(STATUS)
    print(f"rule {rule}: STATUS 0x{status:04x}")
    assert status & STATUS_CONFLICT
    assert not status & (STATUS_RUNNING | STATUS_CHECKING)
    assert status & STATUS_DRAINED
    assert (status >> 8) & 0xF == 9
    assert (status >> 12) & 0x3 == rule
    assert fabric.read_register(CONTROL) == 0
    assert stages_seen == 0
    assert fabric.read_register(UNSCHEDULED_REQUESTS_BASE) == 0

    # Clear CONFLICT and unlock the table
    fabric.write_register(STATUS, STATUS_CONFLICT)
    assert not fabric.read_register(STATUS) & STATUS_CONFLICT
    assert fabric.write_register(SCHEDULE_BASE, 0)


def test_lowest_rule_reported():
    entries = [Entry() for _ in range(STAGE_COUNT)]
    entries[0] = Entry(True, 4, 1)
    entries[1] = Entry(True, 4, 1)
    table = [list(entries)] + [[Entry() for _ in range(STAGE_COUNT)] for _ in range(SLOT_COUNT - 1)]
    assert find_conflict(table) == (0, 1)

    entries[1] = Entry(True, 5, 1)
    table[0] = entries
    assert find_conflict(table) == (0, 2)


def test_invalid_entries_are_not_checked():
    table = [[Entry(False, 3, 0) for _ in range(STAGE_COUNT)] for _ in range(SLOT_COUNT)]
    assert find_conflict(table) is None


# Switches

def test_routable_slots_deliver_everything():
    rng = random.Random(1)
    for middle_count in (4, 5, 6):
        for _ in range(200):
            memories = rng.sample(range(MEMORY_COUNT), STAGE_COUNT)
            assignment = [memory if rng.random() < 0.8 else None for memory in memories]
            entries = schedule_slot(assignment, middle_count, rng)

            requests = [Transfer(stage, 0) for stage in range(STAGE_COUNT)]
            delivered = route_requests(entries, requests, middle_count)
            for memory in range(MEMORY_COUNT):
                sender = [stage for stage, entry in enumerate(entries)
                          if entry.valid and entry.memory == memory]
                assert delivered[memory] == (requests[sender[0]] if sender else None)

            results = [Transfer(memory, 0) for memory in range(MEMORY_COUNT)]
            returned = route_results(entries, results, middle_count)
            for stage, entry in enumerate(entries):
                assert returned[stage] == (results[entry.memory] if entry.valid else None)
    print("600 random slots routed in both networks")


@pytest.mark.parametrize("rule", [2, 3])
def test_conflicting_slot_collides(rule):
    entries = conflicting_table(rule, 0)[0]
    requests = [Transfer(stage, 0) for stage in range(STAGE_COUNT)]
    delivered = route_requests(entries, requests)
    wrong = [entry.memory for stage, entry in enumerate(entries)
             if entry.valid and delivered[entry.memory] != requests[stage]]
    assert wrong, "a rule violation should misroute a request"

    results = [Transfer(memory, 0) for memory in range(MEMORY_COUNT)]
    returned = route_results(entries, results)
    wrong = [stage for stage, entry in enumerate(entries)
             if entry.valid and returned[stage] != results[entry.memory]]
    assert wrong, "a rule violation should misroute a result"


# Traffic

def result_payload(memory, request):
    return (memory << 96) | (0x5A << 64) | request


def run_traffic(seed, middle_count, cycles=400):
    """Random traffic, checked against the request and result rules."""
    rng = random.Random(seed)
    table = random_schedule(seed, middle_count)
    fabric = Fabric(middle_count)
    program(fabric, table)

    # Delays that equalise the pool, and the matching lag
    total = rng.randint(3, 6)
    delays = [rng.randint(0, 2) for _ in range(MEMORY_COUNT)]
    latencies = [total - delay for delay in delays]
    lag = 7 + total
    for memory, delay in enumerate(delays):
        assert fabric.write_register(PORT_DELAY_BASE + memory, delay)
    assert fabric.write_register(RESPONSE_LAG, lag)

    start_cycle = rng.randrange(16)
    stop_cycle = start_cycle + 40 + cycles

    st_slot = {}
    accepting = {}
    expected_requests = {}
    expected_results = {}
    answers_due = {}
    request_answers = {}
    held_requests = [None] * MEMORY_COUNT
    held_results = [None] * STAGE_COUNT
    errors = dict(stage=[0] * STAGE_COUNT, memory=[0] * MEMORY_COUNT,
                  unscheduled=[0] * STAGE_COUNT)
    figures = dict(requests=0, results=0, answered=0)
    drained_cycle = None

    for _ in range(stop_cycle + lag + 30):
        cycle = fabric.cycle
        if cycle == start_cycle:
            fabric.write_register(CONTROL, 1)
        status = fabric.read_register(STATUS)
        if cycle == stop_cycle:
            fabric.write_register(CONTROL, 0)
        accepting[cycle] = bool(status & STATUS_RUNNING) or cycle == stop_cycle + 1
        if cycle > stop_cycle and status & STATUS_DRAINED and drained_cycle is None:
            drained_cycle = cycle

        # Drive random requests
        valid = [rng.random() < 0.7 for _ in range(STAGE_COUNT)]
        data = [rng.getrandbits(64) for _ in range(STAGE_COUNT)]
        parity = [parity_bits(value, REQUEST_BYTES) ^ (rng.random() < 0.03) for value in data]

        # Answer requests, and present stray results on idle memory ports
        due = answers_due.pop(cycle, {})
        results = [None] * MEMORY_COUNT
        for memory in range(MEMORY_COUNT):
            if memory in due:
                results[memory] = due[memory]
            elif rng.random() < 0.2:
                stray = (1 << 127) | rng.getrandbits(64)
                results[memory] = Transfer(stray, parity_bits(stray, RESULT_BYTES) ^ (rng.random() < 0.1))

        # Predict requests from the schedule
        slot = st_slot.get(cycle - 2)
        for stage in range(STAGE_COUNT):
            if not (valid[stage] and accepting[cycle]):
                continue
            entry = table[slot][stage]
            if not entry.valid:
                errors["unscheduled"][stage] += 1
                continue
            expected_requests.setdefault(cycle + 5, {})[entry.memory] = Transfer(data[stage], parity[stage])
            request_answers.setdefault(cycle + lag + 3, {})[stage] = result_payload(entry.memory, data[stage])
            errors["stage"][stage] += parity[stage] != parity_bits(data[stage], REQUEST_BYTES)

        # Predict results from the schedule, whether requested or not
        for memory, result in enumerate(results):
            if result is None:
                continue
            errors["memory"][memory] += result.parity != parity_bits(result.data, RESULT_BYTES)
            request_cycle = cycle + delays[memory] - lag + 2
            if not accepting.get(request_cycle):
                continue
            entries = table[st_slot[request_cycle - 2]]
            for stage, entry in enumerate(entries):
                if entry.valid and entry.memory == memory:
                    expected_results.setdefault(cycle + 5 + delays[memory], {})[stage] = result

        outputs = fabric.step(
            st_req_valid=valid, st_req_data=data, st_req_parity=parity,
            mem_rsp_valid=[result is not None for result in results],
            mem_rsp_data=[result.data if result else 0 for result in results],
            mem_rsp_parity=[result.parity if result else 0 for result in results])
        st_slot[cycle] = outputs.st_slot

        # Check memory ports and answer each request after L(j)
        wanted = expected_requests.pop(cycle, {})
        for memory in range(MEMORY_COUNT):
            if outputs.mem_req_valid[memory]:
                sent = Transfer(outputs.mem_req_data[memory], outputs.mem_req_parity[memory])
                assert wanted.get(memory) == sent, f"cycle {cycle} memory {memory}"
                held_requests[memory] = sent.data
                payload = result_payload(memory, sent.data)
                answers_due.setdefault(cycle + latencies[memory], {})[memory] = Transfer(
                    payload, parity_bits(payload, RESULT_BYTES))
                figures["requests"] += 1
            else:
                assert memory not in wanted, f"cycle {cycle} memory {memory} missing"
                assert outputs.mem_req_data[memory] == held_requests[memory]

        # Check stage ports
        wanted = expected_results.pop(cycle, {})
        answers = request_answers.pop(cycle, {})
        for stage in range(STAGE_COUNT):
            if outputs.st_rsp_valid[stage]:
                returned = Transfer(outputs.st_rsp_data[stage], outputs.st_rsp_parity[stage])
                assert wanted.get(stage) == returned, f"cycle {cycle} stage {stage}"
                held_results[stage] = returned.data
                figures["results"] += 1
            else:
                assert stage not in wanted, f"cycle {cycle} stage {stage} missing"
                assert outputs.st_rsp_data[stage] == held_results[stage]
            if stage in answers:
                assert outputs.st_rsp_valid[stage] and outputs.st_rsp_data[stage] == answers[stage]
                figures["answered"] += 1

    assert not any(expected_requests.values()) and not any(expected_results.values())
    assert drained_cycle == stop_cycle + 1 + lag + 8

    # Compare counters once the last increments have landed
    idle(fabric, 16)
    for stage in range(STAGE_COUNT):
        assert fabric.read_register(STAGE_PARITY_ERRORS_BASE + stage) == errors["stage"][stage]
        assert fabric.read_register(UNSCHEDULED_REQUESTS_BASE + stage) == errors["unscheduled"][stage]
    for memory in range(MEMORY_COUNT):
        assert fabric.read_register(MEMORY_PARITY_ERRORS_BASE + memory) == errors["memory"][memory]
    return figures, errors


@pytest.mark.parametrize("middle_count", [4, 5, 6])
@pytest.mark.parametrize("seed", [0, 1, 2, 3])
def test_random_traffic(seed, middle_count):
    figures, errors = run_traffic(seed, middle_count)
    print(f"seed {seed}, MIDDLE_COUNT {middle_count}: {figures['requests']} requests, "
          f"{figures['results']} results, {figures['answered']} answers matched, "
          f"{sum(errors['stage'])} stage and {sum(errors['memory'])} memory parity errors, "
          f"{sum(errors['unscheduled'])} unscheduled")
    assert figures["requests"] > 1000 and figures["answered"] == figures["requests"]


def test_slot_and_latency():
    fabric = Fabric()
    table = [[Entry() for _ in range(STAGE_COUNT)] for _ in range(SLOT_COUNT)]
    table[6][3] = Entry(True, 21, 2)
    program(fabric, table)
    fabric.write_register(PORT_DELAY_BASE + 21, 2)
    fabric.write_register(RESPONSE_LAG, 7 + 1 + 2)
    start(fabric)

    # Register st_slot, then launch from a register in the next cycle
    slot_register = None
    launch = False
    sent_cycle = None
    for _ in range(40):
        valid = [stage == 3 and launch for stage in range(STAGE_COUNT)]
        if launch:
            sent_cycle = fabric.cycle
        outputs = fabric.step(st_req_valid=valid, st_req_data=[0xAB] * STAGE_COUNT,
                              st_req_parity=[parity_bits(0xAB, REQUEST_BYTES)] * STAGE_COUNT)
        if outputs.mem_req_valid[21]:
            break
        launch = slot_register == 6 and sent_cycle is None
        slot_register = outputs.st_slot
    assert fabric.cycle - 1 == sent_cycle + 5
    assert outputs.mem_req_data[21] == 0xAB

    # Answer one cycle later and look for the result
    answer_cycle = fabric.cycle
    fabric.step(mem_rsp_valid=[memory == 21 for memory in range(MEMORY_COUNT)],
                mem_rsp_data=[0x77] * MEMORY_COUNT,
                mem_rsp_parity=[parity_bits(0x77, RESULT_BYTES)] * MEMORY_COUNT)
    for _ in range(12):
        outputs = fabric.step()
        if outputs.st_rsp_valid[3]:
            break
    assert fabric.cycle - 1 == answer_cycle + 5 + 2 == sent_cycle + 10 + 3
    assert outputs.st_rsp_data[3] == 0x77


# Start and stop

def test_start_timing():
    for offset in range(SLOT_COUNT):
        fabric = Fabric()
        program(fabric, random_schedule(3))
        idle(fabric, offset)
        write_cycle = fabric.cycle
        fabric.write_register(CONTROL, 1)

        # Find the first accepted request
        while True:
            outputs = fabric.step(**all_requests())
            if any(outputs.mem_req_valid):
                break
        first = fabric.cycle - 1 - 5
        assert 20 <= first - write_cycle <= 48
        assert fabric.slot_of_sample(first) == 0
        assert fabric.read_register(STATUS) & STATUS_RUNNING


def test_stop_during_check():
    fabric = Fabric()
    program(fabric, random_schedule(2))
    fabric.write_register(CONTROL, 1)
    idle(fabric, 5)
    fabric.write_register(CONTROL, 0)
    status = fabric.read_register(STATUS)
    assert status & STATUS_DRAINED and not status & (STATUS_CHECKING | STATUS_RUNNING)
    for _ in range(60):
        assert not any(fabric.step(**all_requests()).mem_req_valid)
    assert fabric.write_register(RESPONSE_LAG, 12)


def test_locks_and_drain():
    fabric = Fabric()
    program(fabric, random_schedule(1))
    fabric.write_register(RESPONSE_LAG, 20)
    fabric.write_register(CONTROL, 1)

    # Refuse locked writes while checking and running
    for address, data in ((SCHEDULE_BASE + 5, 0x8000), (PORT_DELAY_BASE + 3, 1), (RESPONSE_LAG, 9)):
        before = fabric.read_register(address)
        assert not fabric.write_register(address, data)
        assert fabric.read_register(address) == before
    assert fabric.read_register(STATUS) & STATUS_WRITE_REFUSED
    fabric.write_register(STATUS, STATUS_WRITE_REFUSED)
    assert not fabric.read_register(STATUS) & STATUS_WRITE_REFUSED

    # Ignore a second start while checking or running
    assert fabric.write_register(CONTROL, 1)
    start(fabric)
    assert fabric.write_register(CONTROL, 1)
    assert fabric.read_register(STATUS) & STATUS_RUNNING

    # Stop and wait for DRAINED
    fabric.step()
    stop_cycle = fabric.cycle
    fabric.write_register(CONTROL, 0)
    assert not fabric.read_register(STATUS) & STATUS_DRAINED
    assert not fabric.write_register(CONTROL, 1)
    assert not fabric.write_register(PORT_DELAY_BASE, 1)
    while not fabric.read_register(STATUS) & STATUS_DRAINED:
        assert not fabric.write_register(SCHEDULE_BASE, 0)
        fabric.step()
    assert fabric.cycle == stop_cycle + 1 + 20 + 8
    assert fabric.write_register(PORT_DELAY_BASE, 1)
    assert fabric.write_register(CONTROL, 1)


def test_unscheduled_only_while_running():
    fabric = Fabric()
    table = random_schedule(4)
    program(fabric, table)
    idle(fabric, 3)
    for _ in range(40):
        fabric.step(**all_requests())
    assert all(fabric.read_register(UNSCHEDULED_REQUESTS_BASE + stage) == 0
               for stage in range(STAGE_COUNT))

    start(fabric)
    for _ in range(SLOT_COUNT):
        fabric.step(**all_requests())
    idle(fabric, 8)
    for stage in range(STAGE_COUNT):
        idle_slots = sum(not table[slot][stage].valid for slot in range(SLOT_COUNT))
        assert fabric.read_register(UNSCHEDULED_REQUESTS_BASE + stage) == idle_slots


# Counters

def test_counters_saturate_and_clear():
    fabric = Fabric()
    bad = dict(mem_rsp_valid=[True] + [False] * (MEMORY_COUNT - 1),
               mem_rsp_data=[0x1] * MEMORY_COUNT, mem_rsp_parity=[0] * MEMORY_COUNT)
    for _ in range(300):
        fabric.step(**bad)
    idle(fabric, 4)
    assert fabric.read_register(MEMORY_PARITY_ERRORS_BASE) == 255

    # Clear by writing any value
    assert fabric.write_register(MEMORY_PARITY_ERRORS_BASE, 0x1234)
    assert fabric.read_register(MEMORY_PARITY_ERRORS_BASE) == 0

    # A write in the cycle of an increment wins
    fabric.step(**bad)
    idle(fabric, fabric.counter_lag - 2)
    fabric.write_register(MEMORY_PARITY_ERRORS_BASE, 0)
    idle(fabric, 4)
    assert fabric.read_register(MEMORY_PARITY_ERRORS_BASE) == 0

    # A write one cycle earlier does not stop it
    fabric.step(**bad)
    idle(fabric, fabric.counter_lag - 3)
    fabric.write_register(MEMORY_PARITY_ERRORS_BASE, 0)
    idle(fabric, 4)
    assert fabric.read_register(MEMORY_PARITY_ERRORS_BASE) == 1


# Registers

def test_register_reset_values():
    for middle_count in (4, 6):
        fabric = Fabric(middle_count)
        assert fabric.read_register(CONTROL) == 0
        assert fabric.read_register(STATUS) == 0x0004
        assert fabric.read_register(RESPONSE_LAG) == 8
        assert fabric.read_register(INFO) == middle_count
        assert fabric.read_register(PORT_DELAY_BASE + 31) == 0
        assert fabric.read_register(SCHEDULE_BASE + 255) == 0


def test_register_refusals():
    fabric = Fabric()
    refused = [
        (0x0004, 1, "unmapped"),
        (0x0120, 1, "beyond PORT_DELAY"),
        (0x0250, 1, "beyond the counters"),
        (0x1100, 0x8000, "beyond SCHEDULE"),
        (INFO, 5, "read-only INFO"),
        (PORT_DELAY_BASE + 7, 3, "delay 3"),
        (SCHEDULE_BASE + 17, 0x8000 | (4 << 8) | 4, "MIDDLE 4 at MIDDLE_COUNT 4"),
        (SCHEDULE_BASE + 17, 0x8000 | 7, "MIDDLE 7 at MIDDLE_COUNT 4"),
    ]
    assert fabric.write_register(SCHEDULE_BASE + 17, 0x8000 | (9 << 8) | 3)
    for address, data, name in refused:
        fabric.write_register(STATUS, STATUS_WRITE_REFUSED)
        assert not fabric.write_register(address, data), name
        assert fabric.read_register(STATUS) & STATUS_WRITE_REFUSED, name
        print(f"refused: {name}")
    assert fabric.read_register(SCHEDULE_BASE + 17) == 0x8000 | (9 << 8) | 3
    assert fabric.read_register(PORT_DELAY_BASE + 7) == 0
    assert fabric.read_register(INFO) == 4
    assert fabric.read_register(0x0004) == 0


def test_register_fields():
    fabric = Fabric()

    # Drop unused bits
    assert fabric.write_register(PORT_DELAY_BASE + 2, 0xFFFE)
    assert fabric.read_register(PORT_DELAY_BASE + 2) == 2
    assert fabric.write_register(RESPONSE_LAG, 0xFFFF)
    assert fabric.read_register(RESPONSE_LAG) == 31
    assert fabric.write_register(SCHEDULE_BASE + 3, 0xFFFF & ~0x8000)
    assert fabric.read_register(SCHEDULE_BASE + 3) == (31 << 8) | 3

    # Keep an idle entry's MIDDLE in the stored bits
    wide = Fabric(middle_count=6)
    assert fabric.write_register(SCHEDULE_BASE + 4, (2 << 8) | 5)
    assert wide.write_register(SCHEDULE_BASE + 4, (2 << 8) | 5)
    assert fabric.read_register(SCHEDULE_BASE + 4) == (2 << 8) | 1
    assert wide.read_register(SCHEDULE_BASE + 4) == (2 << 8) | 5
    assert wide.write_register(SCHEDULE_BASE + 5, 0x8000 | 5)
    assert not wide.write_register(SCHEDULE_BASE + 5, 0x8000 | 6)

    # Ignore a W1C write of 0 and other STATUS bits
    fabric.write_register(0x0004, 0)
    assert fabric.write_register(STATUS, 0xFFE7)
    assert fabric.read_register(STATUS) == STATUS_DRAINED | STATUS_WRITE_REFUSED


def test_core_reset():
    fabric = Fabric()
    table = random_schedule(5)
    program(fabric, table)
    fabric.write_register(PORT_DELAY_BASE + 1, 2)
    fabric.write_register(RESPONSE_LAG, 12)
    start(fabric)
    for _ in range(10):
        outputs = fabric.step(**all_requests(0x1111))
    held = list(outputs.mem_req_data)
    assert any(outputs.mem_req_valid)

    # Reset in mid-traffic
    for _ in range(3):
        outputs = fabric.step(in_reset=True, **all_requests(0x2222))
        assert not any(outputs.mem_req_valid) and not any(outputs.st_rsp_valid)
        assert outputs.mem_req_data == held

    assert fabric.read_register(STATUS) == 0x0004
    assert fabric.read_register(RESPONSE_LAG) == 8
    assert fabric.read_register(PORT_DELAY_BASE + 1) == 0
    for slot in range(SLOT_COUNT):
        for stage in range(STAGE_COUNT):
            entry = table[slot][stage]
            assert fabric.read_register(SCHEDULE_BASE + 16 * slot + stage) == Entry(
                False, entry.memory, entry.middle).word()

    # Restart the slot count and accept nothing
    slots = []
    for _ in range(40):
        outputs = fabric.step(**all_requests(0x3333))
        slots.append(outputs.st_slot)
        assert not any(outputs.mem_req_valid)
    assert slots[:17] == list(range(16)) + [0]
    assert fabric.read_register(UNSCHEDULED_REQUESTS_BASE) == 0


# Ring

def make_ring(count=1, crossing_cycles=4):
    fabrics = [Fabric() for _ in range(count)]
    for number, fabric in enumerate(fabrics):
        fabric.write_register(RESPONSE_LAG, 10 + number)
    return fabrics, Ring([RingNode(fabric, crossing_cycles) for fabric in fabrics])


def collect(ring, hop=0, limit=10):
    for _ in range(limit):
        header, address, data = ring.exchange(frame_header(hop, OP_COLLECT), 0, 0xDEAD)
        status = header_fields(header).status
        if status != RING_PENDING:
            return status, data
        ring.idle(2)
    raise AssertionError("access never completed")


def test_ring_passes_words():
    fabrics, ring = make_ring()
    node = ring.nodes[0]
    outputs = [node.step(word, False) for word in (0x1234, 0xFFFF, 0)]
    assert outputs[1:] == [(0x1234, False), (0xFFFF, False)]

    # Pass an answered frame unchanged
    header = frame_header(0, OP_WRITE, answered=True, status=RING_DONE, reserved=0x85)
    assert ring.exchange(header, RESPONSE_LAG, 20) == [header, RESPONSE_LAG, 20]
    ring.idle(10)
    assert fabrics[0].read_register(RESPONSE_LAG) == 10


def test_ring_hop_addressing():
    fabrics, ring = make_ring(4)

    # Read node 1 and expect HOP 0, ANSWERED, ACCEPTED
    header, _, _ = ring.exchange(frame_header(1, OP_READ, reserved=0x8F), RESPONSE_LAG, 0)
    fields = header_fields(header)
    assert (fields.hop, fields.answered, fields.status) == (0, True, RING_ACCEPTED)
    assert header & 0x8F == 0x8F
    ring.idle(6)
    assert collect(ring, hop=1) == (RING_DONE, 11)

    # Only node 1 holds an access
    for number in (0, 2, 3):
        assert collect(ring, hop=number)[0] == RING_INVALID

    # A frame past the last node comes back unanswered
    header, _, _ = ring.exchange(frame_header(6, OP_WRITE), RESPONSE_LAG, 1)
    fields = header_fields(header)
    assert (fields.hop, fields.answered, fields.status) == (2, False, RING_NONE)

    # Write node 2 alone
    assert header_fields(ring.exchange(frame_header(2, OP_WRITE), RESPONSE_LAG, 25)[0]).status == RING_ACCEPTED
    ring.idle(6)
    assert collect(ring, hop=2)[0] == RING_DONE
    assert [fabric.read_register(RESPONSE_LAG) for fabric in fabrics] == [10, 11, 25, 13]


def test_ring_split_access():
    fabrics, ring = make_ring()
    fabrics[0].write_register(PORT_DELAY_BASE, 1)
    fabrics[0].write_register(PORT_DELAY_BASE + 1, 2)

    # Open a read and collect it early
    assert header_fields(ring.exchange(frame_header(0, OP_READ), PORT_DELAY_BASE, 0)[0]).status == RING_ACCEPTED
    header, _, data = ring.exchange(frame_header(0, OP_COLLECT), 0, 0xBEEF)
    assert header_fields(header).status == RING_PENDING and data == 0xBEEF

    # A second read is busy and the first continues
    assert header_fields(ring.exchange(frame_header(0, OP_READ), PORT_DELAY_BASE + 1, 0)[0]).status == RING_BUSY
    assert collect(ring) == (RING_DONE, 1)
    assert collect(ring)[0] == RING_INVALID

    # Read two registers back to back
    for address, value in ((PORT_DELAY_BASE + 1, 2), (PORT_DELAY_BASE, 1)):
        assert header_fields(ring.exchange(frame_header(0, OP_READ), address, 0)[0]).status == RING_ACCEPTED
        assert collect(ring) == (RING_DONE, value)

    # Write, then read back
    assert header_fields(ring.exchange(frame_header(0, OP_WRITE), RESPONSE_LAG, 17)[0]).status == RING_ACCEPTED
    assert collect(ring) == (RING_DONE, 0xDEAD)
    ring.exchange(frame_header(0, OP_READ), RESPONSE_LAG, 0)
    assert collect(ring) == (RING_DONE, 17)

    # Refused write
    ring.exchange(frame_header(0, OP_WRITE), INFO, 5)
    assert collect(ring) == (RING_REFUSED, 0xDEAD)
    assert fabrics[0].read_register(STATUS) & STATUS_WRITE_REFUSED

    # No-op and reserved operations
    assert header_fields(ring.exchange(frame_header(0, OP_NOOP))[0]).status == RING_DONE
    for op in (4, 5, 6, 7):
        assert header_fields(ring.exchange(frame_header(0, op))[0]).status == RING_INVALID


def test_ring_cut_frame():
    fabrics, ring = make_ring()
    node = ring.nodes[0]
    node.step(frame_header(0, OP_WRITE), True)
    node.step(RESPONSE_LAG, False)
    node.step(frame_header(0, OP_NOOP), True)
    ring.idle(8)
    assert collect(ring)[0] == RING_INVALID
    assert fabrics[0].read_register(RESPONSE_LAG) == 10


def test_ring_core_reset():
    fabrics, ring = make_ring()
    fabric = fabrics[0]

    # Refuse to open while the core is in reset
    fabric.step(in_reset=True)
    assert header_fields(ring.exchange(frame_header(0, OP_READ), INFO, 0)[0]).status == RING_CORE_RESET
    assert header_fields(ring.exchange(frame_header(0, OP_NOOP))[0]).status == RING_DONE
    fabric.step()

    # Cut an open write with a core reset
    ring.exchange(frame_header(0, OP_WRITE), RESPONSE_LAG, 30)
    fabric.step(in_reset=True)
    fabric.step()
    assert collect(ring)[0] == RING_CORE_RESET
    assert fabric.read_register(RESPONSE_LAG) == 8

    # Access in the first cycle after the reset
    assert header_fields(ring.exchange(frame_header(0, OP_WRITE), RESPONSE_LAG, 30)[0]).status == RING_ACCEPTED
    assert collect(ring)[0] == RING_DONE
    assert fabric.read_register(RESPONSE_LAG) == 30


def test_ring_reset():
    fabrics, ring = make_ring(crossing_cycles=6)
    node = ring.nodes[0]

    # Reset the ring while a write crosses
    ring.exchange(frame_header(0, OP_WRITE), RESPONSE_LAG, 21)
    assert node.step(0x5555, True, in_reset=True) == (0, False)
    assert node.step(0x5555, False, in_reset=True) == (0, False)

    # The write completes and the node stays busy until its acknowledge falls
    answers = []
    for _ in range(6):
        answers.append(header_fields(ring.exchange(frame_header(0, OP_READ), INFO, 0)[0]).status)
        if answers[-1] == RING_ACCEPTED:
            break
    assert answers[0] == RING_BUSY and answers[-1] == RING_ACCEPTED
    assert fabrics[0].read_register(RESPONSE_LAG) == 21
    assert collect(ring) == (RING_DONE, 4)

    # A completed access is forgotten by a ring reset
    ring.exchange(frame_header(0, OP_READ), INFO, 0)
    ring.idle(8)
    node.step(0, False, in_reset=True)
    assert collect(ring)[0] == RING_INVALID
