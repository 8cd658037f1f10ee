# ------------------------------------------------------------------------------
# dcu_model.py : reference model of the DCU
# ------------------------------------------------------------------------------

import random
from collections import deque
from dataclasses import dataclass, field
from typing import Callable, List, Optional

# ------------------------------------------------------------------------------
# Sizes and codes
# ------------------------------------------------------------------------------

NUM_HOSTS           = 8
NUM_CHANNELS        = 4
HPA_W               = 52
HOST_TAG_W          = 16
OPCODE_W            = 4
BLOCK_W             = 13
DEV_ADDR_W          = 41
BLOCK_OFFSET_W      = 28
MAP_INDEX_W         = 11
MAP_ENTRIES         = 2048
MAP_WORDS           = 256
ENTRIES_PER_WORD    = 4
OT_DEPTH            = 64
XBAR_QUEUE_DEPTH    = 4
CREDITS_PER_CHANNEL = 4
CPL_FIFO_DEPTH      = 4
EVENT_QUEUE_DEPTH   = 16
ACK_FIFO_DEPTH      = 16
MAX_RELEASES        = 8
WINDOWS             = 4

STATUS_OK      = 0
STATUS_DECODE  = 1
STATUS_PROTECT = 2
STATUS_PARITY  = 3

RESP_OKAY   = 0
RESP_SLVERR = 2
RESP_DECERR = 3

EVENT_ADD     = 0
EVENT_RELEASE = 1

# ------------------------------------------------------------------------------
# Block map entries
# ------------------------------------------------------------------------------

ENTRY_VALID    = 1 << 13
ENTRY_WRITABLE = 1 << 14
ENTRY_PARITY   = 1 << 15


def parity(value: int) -> int:
    return bin(value).count("1") & 1


def encode_entry(block: int, valid: bool, writable: bool, invert_parity: bool = False) -> int:
    low = (block & 0x1FFF) | (ENTRY_VALID if valid else 0) | (ENTRY_WRITABLE if writable else 0)
    bit = parity(low) ^ int(invert_parity)
    return low | (bit << 15)


def entry_block(entry: int) -> int:
    return entry & 0x1FFF


def entry_valid(entry: int) -> bool:
    return bool(entry & ENTRY_VALID)


def entry_writable(entry: int) -> bool:
    return bool(entry & ENTRY_WRITABLE)


def entry_parity_ok(entry: int) -> bool:
    return parity(entry & 0xFFFF) == 0


def map_location(index: int):
    """SRAM select, word address and entry slot of a map index."""
    return (index >> 10) & 1, (index >> 2) & 0xFF, index & 3


# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

@dataclass
class Window:
    base: int = 0
    size: int = 0
    first: int = 0
    enable: bool = False

    def base_word(self) -> int:
        return self.base & 0xFFFFFF

    def ctrl_word(self) -> int:
        return (self.size & 0xFFF) | ((self.first & 0x7FF) << 16) | (int(self.enable) << 31)

    def write_base(self, data: int) -> None:
        self.base = data & 0xFFFFFF

    def write_ctrl(self, data: int) -> None:
        self.size = data & 0xFFF
        self.first = (data >> 16) & 0x7FF
        self.enable = bool((data >> 31) & 1)


def decode_window(windows: List[Window], hpa: int) -> Optional[int]:
    """Map index of the lowest-numbered enabled window that holds the address."""
    block = (hpa >> BLOCK_OFFSET_W) & 0xFFFFFF
    for window in windows:
        offset = block - window.base
        if window.enable and 0 <= offset < window.size:
            return (window.first + offset) % MAP_ENTRIES
    return None


# ------------------------------------------------------------------------------
# Access check and device address
# ------------------------------------------------------------------------------

def is_write_class(opcode: int) -> bool:
    return bool((opcode >> 3) & 1)


def access_status(hit: bool, entry: int, opcode: int) -> int:
    if not hit:
        return STATUS_DECODE
    if not entry_parity_ok(entry):
        return STATUS_PARITY
    if not entry_valid(entry):
        return STATUS_DECODE
    if is_write_class(opcode) and not entry_writable(entry):
        return STATUS_PROTECT
    return STATUS_OK


def device_address(block: int, hpa: int) -> int:
    return ((block & 0x1FFF) << BLOCK_OFFSET_W) | (hpa & ((1 << BLOCK_OFFSET_W) - 1))


def channel_of(address: int) -> int:
    return (address >> 8) & 3


# ------------------------------------------------------------------------------
# Block map
# ------------------------------------------------------------------------------

class BlockMap:

    def __init__(self):
        self.words = [[0] * MAP_WORDS for _ in range(2)]

    def clear(self) -> None:
        for sram in self.words:
            for word in range(MAP_WORDS):
                sram[word] = 0

    def read_entry(self, index: int) -> int:
        sram, word, slot = map_location(index)
        return (self.words[sram][word] >> (16 * slot)) & 0xFFFF

    def update(self, index: int, entry: int) -> None:
        sram, word, slot = map_location(index)
        old = self.words[sram][word]
        mask = 0xFFFF << (16 * slot)
        self.words[sram][word] = (old & ~mask) | ((entry & 0xFFFF) << (16 * slot))


# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

@dataclass
class Lookup:
    status: int
    index: Optional[int]
    entry: int
    address: int = 0
    channel: int = 0
    access: Optional[int] = None

    @property
    def block(self) -> int:
        return entry_block(self.entry)


class Partition:

    def __init__(self, number: int):
        self.number = number
        self.map = BlockMap()
        self.reset()

    def reset(self) -> None:
        self.windows = [Window() for _ in range(WINDOWS)]
        self.map.clear()
        self.pending = {}
        self.next_access = 0
        self.map_ready = True
        self.map_empty = True
        self.mbist_done = False
        self.mbist_fail = False

    def lookup(self, hpa: int, opcode: int) -> Lookup:
        index = decode_window(self.windows, hpa)
        entry = self.map.read_entry(index) if index is not None else 0
        status = access_status(index is not None, entry, opcode)
        result = Lookup(status, index, entry)
        if status == STATUS_OK:
            result.address = device_address(entry_block(entry), hpa)
            result.channel = channel_of(result.address)
        return result

    def request(self, hpa: int, opcode: int) -> Lookup:
        result = self.lookup(hpa, opcode)
        if result.status == STATUS_OK:
            result.access = self.next_access
            self.pending[self.next_access] = result.block
            self.next_access += 1
        return result

    def complete(self, access: int) -> None:
        del self.pending[access]

    def busy(self, block: int) -> bool:
        return block in self.pending.values()

    def map_update(self, index: int, block: int, enable: bool, writable: bool,
                   bad_parity: bool = False) -> None:
        self.map.update(index, encode_entry(block, enable, writable, bad_parity))
        self.map_empty = False

    def cfg_write(self, window: int, field_select: int, data: int) -> None:
        if field_select == 0:
            self.windows[window].write_base(data)
        else:
            self.windows[window].write_ctrl(data)

    def cfg_read(self, window: int, field_select: int) -> int:
        if field_select == 0:
            return self.windows[window].base_word()
        return self.windows[window].ctrl_word()

    def run_mbist(self, faulty: bool = False) -> None:
        if self.pending:
            raise RuntimeError("memory BIST starts only with the table empty")
        self.mbist_fail = faulty
        self.map.clear()
        self.map_empty = True
        self.map_ready = True
        self.mbist_done = True


# ------------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------------

REG_ID           = 0x000
REG_STATUS       = 0x004
REG_IRQ_STATUS   = 0x008
REG_IRQ_ENABLE   = 0x00C
REG_EVENT_LO     = 0x010
REG_EVENT_HI     = 0x014
REG_ACK          = 0x018
REG_QUEUE_STATUS = 0x01C
REG_ERR_INJECT   = 0x020
REG_WINDOW_BASE  = 0x100
REG_WINDOW_END   = 0x200

ID_VALUE       = 0x44435501
TAP_IDCODE     = 0x1DC01001
EVENT_LO_MASK  = 0x030707FF
IRQ_MASK       = 0x7

IRQ_ACK_READY      = 1 << 0
IRQ_EVENT_OVERFLOW = 1 << 1
IRQ_BIST_DONE      = 1 << 2


def window_register(partition: int, window: int, field_select: int) -> int:
    return REG_WINDOW_BASE + 0x20 * partition + 8 * window + 4 * field_select


def event_lo(index: int, host: int, kind: int, writable: bool) -> int:
    return (index & 0x7FF) | ((host & 7) << 16) | ((kind & 1) << 24) | (int(writable) << 25)


def event_hi(block: int, tag: int) -> int:
    return (block & 0x1FFF) | ((tag & 0xFF) << 16)


@dataclass
class Event:
    index: int
    host: int
    kind: int
    writable: bool
    block: int
    tag: int

    @classmethod
    def from_words(cls, low: int, high: int) -> "Event":
        return cls(low & 0x7FF, (low >> 16) & 7, (low >> 24) & 1, bool((low >> 25) & 1),
                   high & 0x1FFF, (high >> 16) & 0xFF)


@dataclass
class Acknowledgment:
    kind: int
    tag: int
    block: int

    def word(self) -> int:
        return (1 << 31) | (self.kind << 30) | (self.tag << 16) | self.block


def decode_ack(word: int):
    if not (word >> 31) & 1:
        return None
    return Acknowledgment((word >> 30) & 1, (word >> 16) & 0xFF, word & 0x1FFF)


# ------------------------------------------------------------------------------
# Top: register file, sequencer and scoreboard
# ------------------------------------------------------------------------------

class Dcu:
    """Transaction-level model: a lookup is atomic, and events run when asked."""

    def __init__(self):
        self.partitions = [Partition(p) for p in range(NUM_HOSTS)]
        self.irq_status = 0
        self.irq_enable = 0
        self.event_lo_word = 0
        self.err_inject = False
        self.core_reset()

    # Resets
    def core_reset(self) -> None:
        for partition in self.partitions:
            partition.reset()
        self.event_queue = deque()
        self.ack_fifo = deque()
        self.releases = deque()

    def axi_reset(self) -> None:
        self.irq_status = 0
        self.irq_enable = 0
        self.event_lo_word = 0
        self.err_inject = False

    @property
    def fm_irq(self) -> bool:
        return bool(self.irq_status & self.irq_enable)

    # Host side
    def request(self, host: int, hpa: int, opcode: int) -> Lookup:
        return self.partitions[host].request(hpa, opcode)

    def complete(self, host: int, access: int) -> None:
        self.partitions[host].complete(access)

    def mbist(self, host: int, faulty: bool = False) -> None:
        self.partitions[host].run_mbist(faulty)
        self.irq_status |= IRQ_BIST_DONE

    # Register access
    def axi_write(self, address: int, data: int) -> int:
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if address in (REG_ID, REG_STATUS, REG_ACK, REG_QUEUE_STATUS):
            return RESP_OKAY
        if address == REG_IRQ_STATUS:
            self.irq_status &= ~data & IRQ_MASK
            return RESP_OKAY
        if address == REG_IRQ_ENABLE:
            self.irq_enable = data & IRQ_MASK
            return RESP_OKAY
        if address == REG_EVENT_LO:
            self.event_lo_word = data & EVENT_LO_MASK
            return RESP_OKAY
        if address == REG_EVENT_HI:
            if len(self.event_queue) == EVENT_QUEUE_DEPTH:
                self.irq_status |= IRQ_EVENT_OVERFLOW
                return RESP_SLVERR
            self.event_queue.append(Event.from_words(self.event_lo_word, data))
            return RESP_OKAY
        if address == REG_ERR_INJECT:
            self.err_inject = bool(data & 1)
            return RESP_OKAY
        if REG_WINDOW_BASE <= address < REG_WINDOW_END:
            offset = address - REG_WINDOW_BASE
            self.partitions[offset >> 5].cfg_write((offset >> 3) & 3, (offset >> 2) & 1, data)
            return RESP_OKAY
        return RESP_DECERR

    def axi_read(self, address: int):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE, RESP_OKAY
        if address == REG_STATUS:
            return self.status_word(), RESP_OKAY
        if address == REG_IRQ_STATUS:
            return self.irq_status, RESP_OKAY
        if address == REG_IRQ_ENABLE:
            return self.irq_enable, RESP_OKAY
        if address == REG_EVENT_LO:
            return self.event_lo_word, RESP_OKAY
        if address == REG_EVENT_HI:
            return 0, RESP_OKAY
        if address == REG_ACK:
            if not self.ack_fifo:
                return 0, RESP_OKAY
            word = self.ack_fifo.popleft().word()
            self.run_events()
            return word, RESP_OKAY
        if address == REG_QUEUE_STATUS:
            return self.queue_status_word(), RESP_OKAY
        if address == REG_ERR_INJECT:
            return int(self.err_inject), RESP_OKAY
        if REG_WINDOW_BASE <= address < REG_WINDOW_END:
            offset = address - REG_WINDOW_BASE
            return self.partitions[offset >> 5].cfg_read((offset >> 3) & 3, (offset >> 2) & 1), RESP_OKAY
        return 0, RESP_DECERR

    def status_word(self) -> int:
        word = 0
        for p, partition in enumerate(self.partitions):
            word |= int(partition.map_ready) << p
            word |= int(partition.map_empty) << (8 + p)
            word |= int(partition.mbist_done) << (16 + p)
            word |= int(partition.mbist_fail) << (24 + p)
        return word

    def queue_status_word(self) -> int:
        return (len(self.event_queue) | (len(self.ack_fifo) << 8)
                | (len(self.releases) << 24))

    # Sequencer and scoreboard
    def push_ack(self, ack: Acknowledgment) -> None:
        self.ack_fifo.append(ack)
        self.irq_status |= IRQ_ACK_READY

    def ack_room(self) -> int:
        return ACK_FIFO_DEPTH - len(self.ack_fifo)

    def drain_releases(self) -> bool:
        moved = False
        for release in list(self.releases):
            busy = any(partition.busy(release.block) for partition in self.partitions)
            if not busy and self.ack_room() > 0:
                self.releases.remove(release)
                self.push_ack(Acknowledgment(EVENT_RELEASE, release.tag, release.block))
                moved = True
        return moved

    def sequence_one(self) -> bool:
        if not self.event_queue:
            return False
        if len(self.releases) == MAX_RELEASES or self.ack_room() == 0:
            return False
        event = self.event_queue[0]
        partition = self.partitions[event.host]
        if not partition.map_ready:
            return False
        self.event_queue.popleft()
        bad_parity = self.err_inject
        self.err_inject = False
        if event.kind == EVENT_ADD:
            partition.map_update(event.index, event.block, True, event.writable, bad_parity)
            self.push_ack(Acknowledgment(EVENT_ADD, event.tag, event.block))
        else:
            partition.map_update(event.index, 0, False, False, bad_parity)
            self.releases.append(event)
        return True

    def run_events(self) -> None:
        while self.drain_releases() or self.sequence_one():
            pass


# ------------------------------------------------------------------------------
# Cycle model of the request path
# ------------------------------------------------------------------------------

@dataclass
class Request:
    host: int
    channel: int
    ok: bool = True
    accept_edge: int = 0
    issue_edge: int = -1
    channel_edge: int = -1
    tag: int = -1


@dataclass
class Traffic:
    """Request stream of one host: channel and check result of request n."""
    make: Callable[[int, random.Random], tuple]
    limit: Optional[int] = None
    start: int = 0
    sent: int = 0


def sequential_lines(n: int, rng: random.Random):
    # 64-byte lines, so four in a row share a channel (HPA bits 9:8)
    return (n >> 2) & 3, True


def stride_1k(n: int, rng: random.Random):
    return 0, True


def random_lines(n: int, rng: random.Random):
    return rng.randrange(NUM_CHANNELS), True


def one_error_per_hundred(n: int, rng: random.Random):
    return (n >> 2) & 3, n % 100 != 99


@dataclass
class PartitionState:
    skid: deque = field(default_factory=deque)
    ready: bool = True
    p1: Optional[Request] = None
    read: Optional[Request] = None
    p3: deque = field(default_factory=deque)
    p4: Optional[Request] = None
    table: list = field(default_factory=list)
    done: list = field(default_factory=list)
    picker: int = 0
    out: deque = field(default_factory=deque)
    credits: list = field(default_factory=list)
    credit_pulse: list = field(default_factory=list)
    spine: list = field(default_factory=list)
    xbar_cpl: Optional[int] = None
    cpl_arbiter: int = 0


class ThroughputModel:
    """One edge per step; every decision reads the state left by the previous edge."""

    def __init__(self, traffic, device_latency=40, ot_depth=OT_DEPTH,
                 queue_depth=XBAR_QUEUE_DEPTH, credits=None, spine_registers=0,
                 host_cpl_ready=None, channel_ready=None, device_ready=None, seed=1):
        self.traffic = traffic
        self.device_latency = device_latency
        self.ot_depth = ot_depth
        self.queue_depth = queue_depth
        self.host_cpl_ready = host_cpl_ready or (lambda host, edge: True)
        self.channel_ready = channel_ready or (lambda channel, edge: True)
        self.device_ready = device_ready or (lambda channel, edge: True)
        self.rng = random.Random(seed)
        self.parts = []
        for _ in range(NUM_HOSTS):
            state = PartitionState()
            state.table = [None] * ot_depth
            state.done = [False] * ot_depth
            state.credits = [credits or queue_depth] * NUM_CHANNELS
            state.credit_pulse = [False] * NUM_CHANNELS
            state.spine = [None] * (spine_registers + 1)
            self.parts.append(state)
        self.queues = [[deque() for _ in range(NUM_CHANNELS)] for _ in range(NUM_HOSTS)]
        self.out_stage = [deque() for _ in range(NUM_CHANNELS)]
        self.arbiter = [0] * NUM_CHANNELS
        self.cpl_fifo = [[deque() for _ in range(NUM_HOSTS)] for _ in range(NUM_CHANNELS)]
        self.cpl_ready = [True] * NUM_CHANNELS
        self.device = [deque() for _ in range(NUM_CHANNELS)]
        self.edge = 0
        self.channel_log = []
        self.accept_log = []
        self.release_log = []
        self.completion_log = []
        self.max_queue = 0

    # Host offer
    def offer(self, host: int) -> bool:
        stream = self.traffic[host]
        if stream is None or self.edge < stream.start:
            return False
        return stream.limit is None or stream.sent < stream.limit

    def step(self) -> None:
        e = self.edge
        d = self.device_latency

        # Channel request handshakes
        out_occupancy = [len(stage) for stage in self.out_stage]
        for m in range(NUM_CHANNELS):
            if self.out_stage[m] and self.channel_ready(m, e):
                request = self.out_stage[m].popleft()
                request.channel_edge = e
                self.channel_log.append((e, request))
                self.device[m].append((e + d, request))

        # Completion arbiters, then channel completion handshakes
        cpl_new = [None] * NUM_HOSTS
        for p, state in enumerate(self.parts):
            for k in range(NUM_CHANNELS):
                m = (state.cpl_arbiter + k) % NUM_CHANNELS
                if self.cpl_fifo[m][p]:
                    cpl_new[p] = self.cpl_fifo[m][p].popleft()
                    state.cpl_arbiter = (m + 1) % NUM_CHANNELS
                    break
        for m in range(NUM_CHANNELS):
            due = self.device[m] and self.device[m][0][0] <= e and self.device_ready(m, e)
            if due and self.cpl_ready[m]:
                _, request = self.device[m].popleft()
                fifo = self.cpl_fifo[m][request.host]
                fifo.append(request.tag)
                self.completion_log.append((e, request))
                if len(fifo) > CPL_FIFO_DEPTH:
                    raise OverflowError(f"completion FIFO {m}/{request.host} overflow at edge {e}")
        self.cpl_ready = [all(len(fifo) < CPL_FIFO_DEPTH for fifo in self.cpl_fifo[m])
                          for m in range(NUM_CHANNELS)]

        # Crossbar arbiters, from the queues left by the previous edge
        pulses = [[False] * NUM_CHANNELS for _ in range(NUM_HOSTS)]
        for m in range(NUM_CHANNELS):
            if out_occupancy[m] > 1:
                continue
            for k in range(NUM_HOSTS):
                p = (self.arbiter[m] + k) % NUM_HOSTS
                if self.queues[p][m]:
                    self.out_stage[m].append(self.queues[p][m].popleft())
                    pulses[p][m] = True
                    self.arbiter[m] = (p + 1) % NUM_HOSTS
                    break

        for p, state in enumerate(self.parts):
            self.step_partition(p, state, e, pulses[p], cpl_new[p])

        self.edge += 1

    def step_partition(self, p, state, e, pulses, cpl_new) -> None:
        # Host completion buffer and picker
        out_occupancy = len(state.out)
        if state.out and self.host_cpl_ready(p, e):
            state.out.popleft()
        freed = None
        if out_occupancy <= 1:
            for k in range(self.ot_depth):
                index = (state.picker + k) % self.ot_depth
                if state.done[index]:
                    freed = index
                    break
        if freed is not None:
            state.out.append(state.table[freed])
            self.release_log.append((e, state.table[freed]))
            state.table[freed] = None
            state.done[freed] = False
            state.picker = (freed + 1) % self.ot_depth

        # Device completion marks its entry done
        if state.xbar_cpl is not None:
            state.done[state.xbar_cpl] = True
        state.xbar_cpl = cpl_new

        # P5 issue; an entry freed at this edge can be taken at this edge
        issued = False
        request = state.p4
        if request is not None:
            free = next((i for i in range(self.ot_depth) if state.table[i] is None), None)
            has_credit = not request.ok or state.credits[request.channel] > 0
            if free is not None and has_credit:
                issued = True
                request.issue_edge = e
                request.tag = free
                state.table[free] = request
                if request.ok:
                    state.credits[request.channel] -= 1
                else:
                    state.done[free] = True

        # Credits and spine registers towards the queues
        for m in range(NUM_CHANNELS):
            if state.credit_pulse[m]:
                state.credits[m] += 1
        state.credit_pulse = pulses
        arriving = state.spine[-1]
        state.spine = [request if issued and request.ok else None] + state.spine[:-1]
        if arriving is not None:
            queue = self.queues[p][arriving.channel]
            queue.append(arriving)
            self.max_queue = max(self.max_queue, len(queue))
            if len(queue) > self.queue_depth:
                raise OverflowError(f"queue {p}/{arriving.channel} overflow at edge {e}")

        # P4 takes the P3 head
        p3_occupancy = len(state.p3)
        pop_p3 = (state.p4 is None or issued) and p3_occupancy > 0
        if pop_p3:
            state.p4 = state.p3.popleft()
        elif issued:
            state.p4 = None

        # Map read issue, with room guaranteed in the P3 buffer
        read_in_flight = state.read is not None
        issue_read = (state.p1 is not None
                      and p3_occupancy + int(read_in_flight) - int(pop_p3) <= 1)
        if read_in_flight:
            state.p3.append(state.read)
            if len(state.p3) > 2:
                raise OverflowError(f"P3 buffer {p} overflow at edge {e}")
        state.read = state.p1 if issue_read else None

        # P1 takes the skid head
        if (state.p1 is None or issue_read) and state.skid:
            state.p1 = state.skid.popleft()
        elif issue_read:
            state.p1 = None

        # Host request handshake
        if state.ready and self.offer(p):
            stream = self.traffic[p]
            channel, ok = stream.make(stream.sent, self.rng)
            stream.sent += 1
            accepted = Request(p, channel, ok, accept_edge=e)
            state.skid.append(accepted)
            self.accept_log.append((e, accepted))
        state.ready = len(state.skid) < 2

    def run(self, edges: int) -> None:
        for _ in range(edges):
            self.step()

    # Figures
    def channel_rate(self, start: int, length: int = 1000) -> int:
        return sum(1 for edge, _ in self.channel_log if start <= edge < start + length)

    def accept_rate(self, start: int, length: int = 1000, host: Optional[int] = None) -> int:
        return sum(1 for edge, request in self.accept_log
                   if start <= edge < start + length and (host is None or request.host == host))

    def latencies(self) -> List[int]:
        return [request.channel_edge - request.accept_edge for _, request in self.channel_log]


def single_host(device_latency, traffic=sequential_lines, ot_depth=OT_DEPTH, edges=1400,
                window=300, **options):
    streams = [Traffic(traffic)] + [None] * (NUM_HOSTS - 1)
    model = ThroughputModel(streams, device_latency=device_latency, ot_depth=ot_depth, **options)
    model.run(edges)
    return model, model.accept_rate(window)


def streaming_lines(host: int):
    """Sequential lines, each host starting on a different channel."""
    def make(n: int, rng: random.Random):
        return ((n + 4 * host) >> 2) & 3, True
    return make


def all_hosts(device_latency=40, traffic=streaming_lines, edges=1400, window=300, **options):
    streams = [Traffic(traffic(host)) for host in range(NUM_HOSTS)]
    model = ThroughputModel(streams, device_latency=device_latency, **options)
    model.run(edges)
    return model, model.channel_rate(window)


def round_trip_cycles(device_latency: int) -> int:
    """Allocation edge to release edge of one access."""
    model = ThroughputModel([Traffic(sequential_lines, limit=1)] + [None] * (NUM_HOSTS - 1),
                            device_latency=device_latency)
    model.run(device_latency + 30)
    request = model.release_log[0][1]
    return model.release_log[0][0] - request.issue_edge
