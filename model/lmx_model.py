# Fabric reference model

from dataclasses import dataclass, field
from itertools import combinations
from typing import NamedTuple, Optional

STAGE_COUNT = 16
MEMORY_COUNT = 32
SLOT_COUNT = 16
GROUP_SIZE = 4
STAGE_GROUP_COUNT = STAGE_COUNT // GROUP_SIZE
MEMORY_GROUP_COUNT = MEMORY_COUNT // GROUP_SIZE
MIDDLE_COUNT = 4

REQUEST_BYTES = 8
RESULT_BYTES = 16
COUNTER_MAX = 255

# Start and stop timing
CHECK_CYCLES = 17
START_DELAY_MIN = 20
START_DELAY_MAX = 48
DRAIN_MARGIN = 8

# Register addresses
CONTROL = 0x0000
STATUS = 0x0001
RESPONSE_LAG = 0x0002
INFO = 0x0003
PORT_DELAY_BASE = 0x0100
STAGE_PARITY_ERRORS_BASE = 0x0200
MEMORY_PARITY_ERRORS_BASE = 0x0220
UNSCHEDULED_REQUESTS_BASE = 0x0240
SCHEDULE_BASE = 0x1000

# STATUS bits
STATUS_RUNNING = 1 << 0
STATUS_CHECKING = 1 << 1
STATUS_DRAINED = 1 << 2
STATUS_CONFLICT = 1 << 3
STATUS_WRITE_REFUSED = 1 << 4
STATUS_RESET = STATUS_DRAINED
RESPONSE_LAG_RESET = 8
RESPONSE_LAG_MIN = 8

# Ring operations and answers
OP_NOOP = 0
OP_READ = 1
OP_WRITE = 2
OP_COLLECT = 3

RING_NONE = 0
RING_ACCEPTED = 1
RING_BUSY = 2
RING_PENDING = 3
RING_DONE = 4
RING_REFUSED = 5
RING_CORE_RESET = 6
RING_INVALID = 7

HEADER_ANSWERED = 1 << 11
HEADER_STATUS_MASK = 0x7 << 4


def middle_bits(middle_count):
    return 3 if middle_count > 4 else 2


# Parity

def parity_bits(data, byte_count):
    bits = 0
    for byte in range(byte_count):
        value = (data >> (8 * byte)) & 0xFF
        bits |= (bin(value).count("1") & 1) << byte
    return bits


def has_parity_error(data, parity, byte_count):
    return parity_bits(data, byte_count) != parity


class Transfer(NamedTuple):
    data: int
    parity: int


# Schedule entries

@dataclass(frozen=True)
class Entry:
    valid: bool = False
    memory: int = 0
    middle: int = 0

    def word(self):
        return (int(self.valid) << 15) | (self.memory << 8) | self.middle

    @classmethod
    def from_word(cls, word):
        return cls(bool((word >> 15) & 1), (word >> 8) & 0x1F, word & 0x7)


def empty_table():
    return [[Entry() for _ in range(STAGE_COUNT)] for _ in range(SLOT_COUNT)]


# Routing rules

def slot_conflict(entries):
    """Lowest routing rule that the slot breaks, or 0."""
    active = [(stage, entry) for stage, entry in enumerate(entries) if entry.valid]
    broken = set()
    for (stage_a, a), (stage_b, b) in combinations(active, 2):
        if a.memory == b.memory:
            broken.add(1)
        if stage_a // GROUP_SIZE == stage_b // GROUP_SIZE and a.middle == b.middle:
            broken.add(2)
        if a.middle == b.middle and a.memory // GROUP_SIZE == b.memory // GROUP_SIZE:
            broken.add(3)
    return min(broken, default=0)


def find_conflict(table):
    """(slot, rule) of the lowest failing slot, or None."""
    for slot, entries in enumerate(table):
        rule = slot_conflict(entries)
        if rule:
            return slot, rule
    return None


# Clos networks

@dataclass
class ClosSelects:
    """Binary selects of one network for one slot.

    ingress[switch][middle] picks an input of the ingress switch,
    middle[middle][egress] picks an ingress switch, egress[port] picks a
    middle switch, and enable[port] lets the output port carry valid.
    """
    ingress: list
    middle: list
    egress: list
    enable: list


def decode_selects(routes, input_count, output_count, middle_count):
    """Selects for a list of (input port, output port, middle switch) routes.

    Unused outputs select 0. A second route on an output that is already
    taken overwrites the first, which is how a conflicting table misroutes.
    """
    ingress = [[0] * middle_count for _ in range(input_count // GROUP_SIZE)]
    middle = [[0] * (output_count // GROUP_SIZE) for _ in range(middle_count)]
    egress = [0] * output_count
    enable = [False] * output_count
    for source, target, switch in routes:
        ingress[source // GROUP_SIZE][switch] = source % GROUP_SIZE
        middle[switch][target // GROUP_SIZE] = source // GROUP_SIZE
        egress[target] = switch
        enable[target] = True
    return ClosSelects(ingress, middle, egress, enable)


def request_routes(entries):
    return [(stage, entry.memory, entry.middle)
            for stage, entry in enumerate(entries) if entry.valid]


def response_routes(entries):
    return [(entry.memory, stage, entry.middle)
            for stage, entry in enumerate(entries) if entry.valid]


def ingress_stage(inputs, selects):
    return [[inputs[GROUP_SIZE * switch + pick] for pick in outputs]
            for switch, outputs in enumerate(selects)]


def middle_stage(ingress_outputs, selects):
    return [[ingress_outputs[pick][switch] for pick in outputs]
            for switch, outputs in enumerate(selects)]


def egress_stage(middle_outputs, selects, enable):
    return [middle_outputs[selects[port]][port // GROUP_SIZE] if enable[port] else None
            for port in range(len(selects))]


def route(inputs, selects):
    """Pass one slot's inputs through the three switch stages at once."""
    first = ingress_stage(inputs, selects.ingress)
    second = middle_stage(first, selects.middle)
    return egress_stage(second, selects.egress, selects.enable)


def route_requests(entries, requests, middle_count=MIDDLE_COUNT):
    selects = decode_selects(request_routes(entries), STAGE_COUNT, MEMORY_COUNT, middle_count)
    return route(requests, selects)


def route_results(entries, results, middle_count=MIDDLE_COUNT):
    selects = decode_selects(response_routes(entries), MEMORY_COUNT, STAGE_COUNT, middle_count)
    return route(results, selects)


# Fabric

@dataclass
class PortOutputs:
    st_slot: int
    mem_req_valid: list
    mem_req_data: list
    mem_req_parity: list
    st_rsp_valid: list
    st_rsp_data: list
    st_rsp_parity: list


class Fabric:
    """Cycle model of one fabric at its stage and memory ports.

    Call step() once for each clk cycle with the inputs that the ports sample
    in that cycle. It returns the registered outputs of the same cycle, so a
    request passed in cycle t comes back on a memory port from the call for
    cycle t+5. Register accesses execute in the current cycle, before the
    next step(). in_reset marks a cycle that ends on a clk edge at which the
    core is in reset: from the second edge after rst_n falls to the third
    edge after it rises.

    Data outputs are None until the first transfer on the port. start_delay
    and counter_lag pick one timing out of the allowed ranges. The first
    slot-0 request is accepted at least start_delay cycles after the start
    write (20 to 33, so that it falls within 48 cycles), and a counter shows
    a transfer counter_lag cycles after it was sampled (at most 16).
    """

    def __init__(self, middle_count=MIDDLE_COUNT, start_delay=START_DELAY_MIN, counter_lag=4):
        if not 4 <= middle_count <= 6:
            raise ValueError("MIDDLE_COUNT must be 4 to 6")
        if not START_DELAY_MIN <= start_delay <= START_DELAY_MAX - (SLOT_COUNT - 1):
            raise ValueError("start delay outside the specification's window")
        self.middle_count = middle_count
        self.middle_mask = (1 << middle_bits(middle_count)) - 1
        self.start_delay = start_delay
        self.counter_lag = counter_lag

        self.table = empty_table()
        self.cycle = 0
        self.slot_base = 0
        self.in_reset = False
        self.reset_count = 0

        # Port data holds through a core reset
        self.mem_req_held = [None] * MEMORY_COUNT
        self.st_rsp_held = [None] * STAGE_COUNT

        self._reset_state()

    def _reset_state(self):
        self.state = "stopped"
        self.drained = True
        self.conflict = False
        self.write_refused = False
        self.conflict_slot = 0
        self.conflict_rule = 0
        self.response_lag = RESPONSE_LAG_RESET
        self.port_delay = [0] * MEMORY_COUNT
        self.stage_parity_errors = [0] * STAGE_COUNT
        self.memory_parity_errors = [0] * MEMORY_COUNT
        self.unscheduled_requests = [0] * STAGE_COUNT
        self.table = [[Entry(False, entry.memory, entry.middle) for entry in entries]
                      for entries in self.table]
        self._selects = {}

        self.check_end = None
        self.check_result = None
        self.first_accept = None
        self.last_accept = None
        self.drained_at = None
        self.accept_history = {}
        self.pending_counts = {}
        self.cleared_counters = set()

        self.request_rank1 = [None] * STAGE_COUNT
        self.request_rank2 = [[None] * self.middle_count for _ in range(STAGE_GROUP_COUNT)]
        self.request_rank3 = [[None] * MEMORY_GROUP_COUNT for _ in range(self.middle_count)]
        self.request_rank4 = [None] * MEMORY_COUNT
        self.request_rank5 = [None] * MEMORY_COUNT
        self.response_rank1 = [None] * MEMORY_COUNT
        self.response_delay1 = [None] * MEMORY_COUNT
        self.response_delay2 = [None] * MEMORY_COUNT
        self.response_rank2 = [[None] * self.middle_count for _ in range(MEMORY_GROUP_COUNT)]
        self.response_rank3 = [[None] * STAGE_GROUP_COUNT for _ in range(self.middle_count)]
        self.response_rank4 = [None] * STAGE_COUNT
        self.response_rank5 = [None] * STAGE_COUNT

    # Slots and acceptance

    @property
    def st_slot(self):
        return 0 if self.in_reset else (self.cycle - self.slot_base) % SLOT_COUNT

    def slot_of_sample(self, cycle):
        """Slot of a request that the stage ports sample in this cycle."""
        return (cycle - 2 - self.slot_base) % SLOT_COUNT

    def accepted_in(self, cycle):
        return self.accept_history.get(cycle, False)

    def _accepting(self, cycle):
        if self.state == "running":
            return True
        return self.last_accept is not None and cycle <= self.last_accept

    def _selects_for(self, slot, direction):
        key = (slot, direction)
        if key not in self._selects:
            entries = self.table[slot]
            if direction == "request":
                routes, inputs, outputs = request_routes(entries), STAGE_COUNT, MEMORY_COUNT
            else:
                routes, inputs, outputs = response_routes(entries), MEMORY_COUNT, STAGE_COUNT
            self._selects[key] = decode_selects(routes, inputs, outputs, self.middle_count)
        return self._selects[key]

    # Counters

    def _count(self, bank, index):
        update = self.cycle + self.counter_lag - 1
        self.pending_counts.setdefault(update, []).append((bank, index))

    def _apply_counts(self):
        for bank, index in self.pending_counts.pop(self.cycle, []):
            if (bank, index) in self.cleared_counters:
                continue
            counters = getattr(self, bank)
            counters[index] = min(counters[index] + 1, COUNTER_MAX)
        self.cleared_counters = set()

    # Cycle

    def step(self, st_req_valid=None, st_req_data=None, st_req_parity=None,
             mem_rsp_valid=None, mem_rsp_data=None, mem_rsp_parity=None, in_reset=False):
        st_req_valid = st_req_valid or [False] * STAGE_COUNT
        st_req_data = st_req_data or [0] * STAGE_COUNT
        st_req_parity = st_req_parity or [0] * STAGE_COUNT
        mem_rsp_valid = mem_rsp_valid or [False] * MEMORY_COUNT
        mem_rsp_data = mem_rsp_data or [0] * MEMORY_COUNT
        mem_rsp_parity = mem_rsp_parity or [0] * MEMORY_COUNT

        # Hold everything cleared in reset
        if in_reset:
            if not self.in_reset:
                self.reset_count += 1
            self.in_reset = True
            self._reset_state()
            outputs = self._outputs()
            self.cycle += 1
            return outputs
        if self.in_reset:
            self.in_reset = False
            self.slot_base = self.cycle

        outputs = self._outputs()
        cycle = self.cycle
        accepting = self._accepting(cycle)
        self.accept_history[cycle] = accepting
        self.accept_history.pop(cycle - 64, None)

        # Sample requests at rank 1
        entries = self.table[self.slot_of_sample(cycle)]
        request_rank1 = [None] * STAGE_COUNT
        for stage in range(STAGE_COUNT):
            if not (accepting and st_req_valid[stage]):
                continue
            if not entries[stage].valid:
                self._count("unscheduled_requests", stage)
                continue
            request_rank1[stage] = Transfer(st_req_data[stage], st_req_parity[stage])
            if has_parity_error(st_req_data[stage], st_req_parity[stage], REQUEST_BYTES):
                self._count("stage_parity_errors", stage)

        # Switch requests with the selects of their own slot
        selects = self._selects_for(self.slot_of_sample(cycle - 1), "request")
        request_rank2 = ingress_stage(self.request_rank1, selects.ingress)
        selects = self._selects_for(self.slot_of_sample(cycle - 2), "request")
        request_rank3 = middle_stage(self.request_rank2, selects.middle)
        selects = self._selects_for(self.slot_of_sample(cycle - 3), "request")
        request_rank4 = egress_stage(self.request_rank3, selects.egress, selects.enable)

        # Sample results at rank 1
        response_rank1 = [None] * MEMORY_COUNT
        for memory in range(MEMORY_COUNT):
            if not mem_rsp_valid[memory]:
                continue
            response_rank1[memory] = Transfer(mem_rsp_data[memory], mem_rsp_parity[memory])
            if has_parity_error(mem_rsp_data[memory], mem_rsp_parity[memory], RESULT_BYTES):
                self._count("memory_parity_errors", memory)

        # Pick each memory's delay tap
        taps = [(self.response_rank1[memory], self.response_delay1[memory],
                 self.response_delay2[memory])[self.port_delay[memory]]
                for memory in range(MEMORY_COUNT)]

        # Switch results with the selects of the slot that sent the requests
        lag = self.response_lag
        selects = self._selects_for(self.slot_of_sample(cycle - lag + 1), "response")
        response_rank2 = ingress_stage(taps, selects.ingress)
        selects = self._selects_for(self.slot_of_sample(cycle - lag), "response")
        response_rank3 = middle_stage(self.response_rank2, selects.middle)
        request_cycle = cycle - lag - 1
        selects = self._selects_for(self.slot_of_sample(request_cycle), "response")
        enable = [selects.enable[stage] and self.accepted_in(request_cycle)
                  for stage in range(STAGE_COUNT)]
        response_rank4 = egress_stage(self.response_rank3, selects.egress, enable)

        self.request_rank1 = request_rank1
        self.request_rank2 = request_rank2
        self.request_rank3 = request_rank3
        self.request_rank5 = self.request_rank4
        self.request_rank4 = request_rank4
        self.response_delay2 = self.response_delay1
        self.response_delay1 = self.response_rank1
        self.response_rank1 = response_rank1
        self.response_rank2 = response_rank2
        self.response_rank3 = response_rank3
        self.response_rank5 = self.response_rank4
        self.response_rank4 = response_rank4

        self._apply_counts()
        self.cycle += 1
        self._advance_control()
        return outputs

    def _outputs(self):
        """Port values in this cycle. An idle port shows the last transfer
        that left it, never one that a reset cut off."""
        for transfers, held in ((self.request_rank5, self.mem_req_held),
                                (self.response_rank5, self.st_rsp_held)):
            for port, transfer in enumerate(transfers):
                if transfer is not None:
                    held[port] = transfer
        requests, results = self.mem_req_held, self.st_rsp_held
        return PortOutputs(
            self.st_slot,
            [transfer is not None for transfer in self.request_rank5],
            [transfer.data if transfer else None for transfer in requests],
            [transfer.parity if transfer else None for transfer in requests],
            [transfer is not None for transfer in self.response_rank5],
            [transfer.data if transfer else None for transfer in results],
            [transfer.parity if transfer else None for transfer in results])

    def _advance_control(self):
        cycle = self.cycle
        if self.state == "checking" and cycle >= self.check_end and self.check_result:
            self.state = "stopped"
            self.conflict = True
            self.conflict_slot, self.conflict_rule = self.check_result
        if self.state == "checking" and self.first_accept is not None and cycle >= self.first_accept:
            self.state = "running"
        if not self.drained and cycle >= self.drained_at:
            self.drained = True

    # Start and stop

    @property
    def locked(self):
        return self.state != "stopped" or not self.drained

    def _start(self):
        self.state = "checking"
        self.last_accept = None
        self.check_end = self.cycle + CHECK_CYCLES
        self.check_result = find_conflict(self.table)
        self.first_accept = None
        if self.check_result is None:
            cycle = max(self.cycle + self.start_delay, self.check_end)
            while self.slot_of_sample(cycle) != 0:
                cycle += 1
            self.first_accept = cycle

    def _stop(self):
        # A stop executed in the cycle before the first slot-0 request of a
        # start still lets that request in, since its enable is already out
        starting = self.state == "checking" and self.first_accept == self.cycle + 1
        if self.state == "running" or starting:
            self.last_accept = self.cycle + 1
            self.drained = False
            self.drained_at = self.last_accept + self.response_lag + DRAIN_MARGIN
        self.state = "stopped"
        self.first_accept = None

    # Registers

    def read_register(self, address):
        if address == CONTROL:
            return int(self.state != "stopped")
        if address == STATUS:
            return self.status_word()
        if address == RESPONSE_LAG:
            return self.response_lag
        if address == INFO:
            return self.middle_count
        index = address - PORT_DELAY_BASE
        if 0 <= index < MEMORY_COUNT:
            return self.port_delay[index]
        bank = self._counter_bank(address)
        if bank:
            counters, index = bank
            return getattr(self, counters)[index]
        index = address - SCHEDULE_BASE
        if 0 <= index < SLOT_COUNT * STAGE_COUNT:
            return self.table[index // STAGE_COUNT][index % STAGE_COUNT].word()
        return 0

    def status_word(self):
        return (int(self.state == "running")
                | int(self.state == "checking") << 1
                | int(self.drained) << 2
                | int(self.conflict) << 3
                | int(self.write_refused) << 4
                | self.conflict_slot << 8
                | self.conflict_rule << 12)

    @staticmethod
    def _counter_bank(address):
        for base, count, name in ((STAGE_PARITY_ERRORS_BASE, STAGE_COUNT, "stage_parity_errors"),
                                  (MEMORY_PARITY_ERRORS_BASE, MEMORY_COUNT, "memory_parity_errors"),
                                  (UNSCHEDULED_REQUESTS_BASE, STAGE_COUNT, "unscheduled_requests")):
            if base <= address < base + count:
                return name, address - base
        return None

    def write_register(self, address, data):
        """Execute a write. Returns False when it is refused."""
        accepted = self._write(address, data & 0xFFFF)
        if not accepted:
            self.write_refused = True
        return accepted

    def _write(self, address, data):
        if address == CONTROL:
            if data & 1 and self.state == "stopped":
                if not self.drained:
                    return False
                self._start()
            elif not data & 1:
                self._stop()
            return True

        if address == STATUS:
            if data & STATUS_CONFLICT:
                self.conflict = False
            if data & STATUS_WRITE_REFUSED:
                self.write_refused = False
            return True

        if address == RESPONSE_LAG:
            if self.locked or (data & 0x1F) < RESPONSE_LAG_MIN:
                return False
            self.response_lag = data & 0x1F
            return True

        index = address - PORT_DELAY_BASE
        if 0 <= index < MEMORY_COUNT:
            if self.locked or (data & 3) == 3:
                return False
            self.port_delay[index] = data & 3
            return True

        # Clear a counter and cancel its increment in this cycle
        bank = self._counter_bank(address)
        if bank:
            counters, index = bank
            getattr(self, counters)[index] = 0
            self.cleared_counters.add(bank)
            return True

        index = address - SCHEDULE_BASE
        if 0 <= index < SLOT_COUNT * STAGE_COUNT:
            entry = Entry.from_word(data)
            if self.locked or (entry.valid and entry.middle >= self.middle_count):
                return False
            slot, stage = divmod(index, STAGE_COUNT)
            self.table[slot][stage] = Entry(entry.valid, entry.memory, entry.middle & self.middle_mask)
            self._selects = {}
            return True

        # INFO and unmapped addresses
        return False

    def execute(self, op, address, data):
        """Execute a ring access in the core. Returns (ring status, read data)."""
        if op == OP_READ:
            return RING_DONE, self.read_register(address)
        accepted = self.write_register(address, data)
        return (RING_DONE if accepted else RING_REFUSED), None


# Ring node

def frame_header(hop, op, answered=False, status=RING_NONE, reserved=0):
    return ((hop & 0xF) << 12) | (int(answered) << 11) | ((op & 0x7) << 8) \
        | (reserved & 0x8F) | ((status & 0x7) << 4)


class HeaderFields(NamedTuple):
    hop: int
    answered: bool
    op: int
    status: int


def header_fields(word):
    return HeaderFields(word >> 12, bool(word & HEADER_ANSWERED), (word >> 8) & 0x7,
                        (word >> 4) & 0x7)


@dataclass
class Access:
    op: int
    address: int
    data: int
    start: int
    reset_count: int
    status: Optional[int] = None
    read_data: Optional[int] = None


class RingNode:
    """Ring node of one fabric, one ring_clk word a step.

    The core side is modelled at transaction level. An access completes
    crossing_cycles ring cycles after it starts, by calling core.execute(),
    unless the core is reset in between. core needs in_reset, reset_count
    and execute(). An access that is in progress at a ring reset is taken to
    be in the core already, so it executes and the node answers BUSY until
    the acknowledge has fallen, another crossing_cycles later.
    """

    def __init__(self, core, crossing_cycles=4):
        self.core = core
        self.crossing_cycles = crossing_cycles
        self.ring_cycle = 0
        self.out_data = 0
        self.out_frame = False
        self._clear()

    def _clear(self):
        self.access = None
        self.orphan = None
        self.busy_until = -1
        self.next_word = None
        self.opening = None
        self.reply = None
        self.closing = False
        self.frame_address = 0

    def step(self, data=0, frame=False, in_reset=False):
        """One ring cycle. Returns the node's ring output in this cycle."""
        self._advance_core()
        if in_reset:
            orphan = self.orphan
            if self.access and self.access.status is None:
                orphan = self.access
            busy_until = self.busy_until
            self._clear()
            self.orphan = orphan
            self.busy_until = busy_until
            self.out_data, self.out_frame = 0, False
            self.ring_cycle += 1
            return 0, False

        output = (self.out_data, self.out_frame)
        self.out_data, self.out_frame = self._word(data & 0xFFFF, frame)
        self.ring_cycle += 1
        return output

    def _advance_core(self):
        for access in (self.access, self.orphan):
            if access is None or access.status is not None:
                continue
            if self.core.in_reset or self.core.reset_count != access.reset_count:
                access.status = RING_CORE_RESET
            elif self.ring_cycle >= access.start + self.crossing_cycles:
                access.status, access.read_data = self.core.execute(
                    access.op, access.address, access.data)
                if access is self.orphan:
                    self.busy_until = self.ring_cycle + self.crossing_cycles
        if self.orphan and self.orphan.status is not None:
            self.orphan = None

    def _word(self, data, frame):
        # Start a frame, cutting short any frame in progress
        if frame:
            self.opening = None
            self.reply = None
            self.closing = False
            self.next_word = 1
            return self._header(data), True

        if self.next_word == 1:
            self.frame_address = data
            self.next_word = 2
            return data, False

        if self.next_word == 2:
            self.next_word = None
            if self.opening is not None:
                self.access = Access(self.opening, self.frame_address, data, self.ring_cycle,
                                     self.core.reset_count)
                self.opening = None
            if self.reply is not None:
                data, self.reply = self.reply, None
            if self.closing:
                self.access = None
                self.closing = False
            return data, False

        return data, False

    def _header(self, word):
        fields = header_fields(word)
        if fields.answered:
            return word
        if fields.hop > 0:
            return word - (1 << 12)
        status = self._answer(fields.op)
        return (word & ~HEADER_STATUS_MASK) | HEADER_ANSWERED | (status << 4)

    def _answer(self, op):
        if op == OP_NOOP:
            return RING_DONE

        if op in (OP_READ, OP_WRITE):
            if self.core.in_reset:
                return RING_CORE_RESET
            if self.access is not None or self.orphan is not None or self.ring_cycle < self.busy_until:
                return RING_BUSY
            self.opening = op
            return RING_ACCEPTED

        if op == OP_COLLECT:
            if self.access is None:
                return RING_INVALID
            if self.access.status is None:
                return RING_PENDING
            status = self.access.status
            if self.access.op == OP_READ and status == RING_DONE:
                self.reply = self.access.read_data
            self.closing = True
            return status

        return RING_INVALID


class Ring:
    """A chain of nodes closed through the host, for tests."""

    def __init__(self, nodes):
        self.nodes = nodes

    def step(self, data=0, frame=False, in_reset=()):
        for number, node in enumerate(self.nodes):
            data, frame = node.step(data, frame, number in in_reset)
        return data, frame

    def exchange(self, header, address=0, data=0, idle_limit=64):
        """Send one frame and return its three words as they come back."""
        returned = []
        words = [(header, True), (address, False), (data, False)]
        for cycle in range(idle_limit):
            word, frame = words[cycle] if cycle < len(words) else (0, False)
            out_word, out_frame = self.step(word, frame)
            if out_frame or returned:
                returned.append(out_word)
            if len(returned) == 3:
                return returned
        raise RuntimeError("frame did not come back")

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()
