from collections import deque
from dataclasses import dataclass, field

LANES = 16
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
OFFSET_BITS = 13
WORDS = 1 << OFFSET_BITS
ROWS = 512
PARTITIONS = 4
BANKS_PER_PARTITION = 4
QUEUE_DEPTH = 2
TAG_FIFO_DEPTH = 8
WARPS = 128

IDENTIFICATION = 0x5452_4602
SPLIT_RESET = 8
SPLIT_MAX = 16
COUNTER_MAX = 0xFFFF_FFFF
EVENT_LAG = 3

REG_IDENTIFICATION = 0x00
REG_SPLIT = 0x01
REG_ERROR = 0x02
REG_ACCEPTED = 0x03
REG_STALLED = 0x04
REG_DESCRIPTOR = 0x80


@dataclass(frozen=True)
class Descriptor:
    reg_base: int = 0
    reg_size: int = 0
    sh_base: int = 0
    sh_size: int = 0
    swizzle: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x1FF, (word >> 9) & 0x1FF, (word >> 18) & 0xF, (word >> 22) & 0xF, (word >> 26) & 0x3)

    def word(self):
        return (self.reg_base | self.reg_size << 9 | self.sh_base << 18 | self.sh_size << 22
                | self.swizzle << 26)


@dataclass
class Request:
    write: bool
    shared: bool
    warp: int
    tag: int
    mask: int
    addr: list
    wdata: list = field(default_factory=lambda: [0] * LANES)
    gap: int = 0


@dataclass
class Response:
    tag: int
    data: list          # per lane an int, or None where the word was never written


def physical_address(shared, offset, descriptor, loaded, split):
    """Word address of one lane, or None for an error lane."""
    if not loaded:
        return None
    if shared:
        if offset >= 512 * descriptor.sh_size:
            return None
        phys = 512 * split + 512 * descriptor.sh_base + offset
        if phys >= WORDS:
            return None
    else:
        if offset >= 16 * descriptor.reg_size:
            return None
        phys = 16 * descriptor.reg_base + offset
        if phys >= 512 * split:
            return None
    return phys


def swizzle_bits(row, mode):
    if mode == 0:
        return 0
    return (row >> (mode - 1)) & 0xF


def storage_location(phys, mode):
    """(bank, row) of a physical word under a swizzle mode."""
    row = phys >> 4
    bank = (phys & 0xF) ^ swizzle_bits(row, mode)
    return bank, row


@dataclass
class LaneTarget:
    served: bool
    bank: int = 0
    row: int = 0


def address_stage(request, descriptor, loaded, split):
    """Per-lane targets and the error flag of one request."""
    targets = []
    error = False
    for lane in range(LANES):
        if not (request.mask >> lane) & 1:
            targets.append(LaneTarget(False))
            continue
        phys = physical_address(request.shared, request.addr[lane], descriptor, loaded, split)
        if phys is None:
            error = True
            targets.append(LaneTarget(False))
            continue
        bank, row = storage_location(phys, descriptor.swizzle)
        targets.append(LaneTarget(True, bank, row))
    return targets, error


class RequestCounters:
    """Accepted requests and stall cycles, each event EVENT_LAG edges behind its port edge."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = {REG_ACCEPTED: 0, REG_STALLED: 0}
        self.stages = deque([(False, False)] * EVENT_LAG)
        self.unknown = set()

    def idle(self):
        return not any(accepted or stalled for accepted, stalled in self.stages)

    def read(self, address):
        return self.values[address]

    def edge(self, accepted, stalled, loads=None):
        """One core edge with the events of this port edge; loads (address -> data) act at the same edge."""
        arriving = self.stages.popleft()
        self.stages.append((accepted, stalled))
        for address, data in (loads or {}).items():
            self.values[address] = data & COUNTER_MAX
            self.unknown.discard(address)

        # the event that arrives at the edge of a load counts after it
        for address, event in zip((REG_ACCEPTED, REG_STALLED), arriving):
            if event:
                self.values[address] = min(self.values[address] + 1, COUNTER_MAX)

    def add(self, address):
        """An event that the cycle model does not see, such as a request held through a core reset."""
        assert self.idle()
        self.values[address] = min(self.values[address] + 1, COUNTER_MAX)

    def load(self, address, data):
        """A load at an edge that no event reaches, as when the request port is idle."""
        assert self.idle()
        self.values[address] = data & COUNTER_MAX
        self.unknown.discard(address)


class Control:
    """Core-domain control state: split, descriptors, loaded flags, error status and request counters."""

    def __init__(self):
        self.descriptors = {}
        self.counters = RequestCounters()
        self.reset()

    def reset(self):
        # descriptor contents survive a core reset, only the loaded flags clear
        self.split = SPLIT_RESET
        self.loaded = set()
        self.error = None
        self.error_unknown = False
        self.counters.reset()

    def descriptor(self, warp):
        return self.descriptors.get(warp, Descriptor())

    def write(self, address, data):
        if address == REG_SPLIT:
            self.split = min(data & 0x1F, SPLIT_MAX)
        elif address == REG_ERROR:
            self.error = None
            self.error_unknown = False
        elif address in (REG_ACCEPTED, REG_STALLED):
            self.counters.load(address, data)
        elif address >= REG_DESCRIPTOR:
            warp = address - REG_DESCRIPTOR
            self.descriptors[warp] = Descriptor.from_word(data & 0xFFF_FFFF)
            self.loaded.add(warp)

    def read(self, address):
        if address == REG_IDENTIFICATION:
            return IDENTIFICATION
        if address == REG_SPLIT:
            return self.split
        if address == REG_ERROR:
            if self.error is None:
                return 0
            warp, tag = self.error
            return 1 << 31 | warp << 8 | tag
        if address in (REG_ACCEPTED, REG_STALLED):
            return self.counters.read(address)
        return 0

    def record_error(self, warp, tag):
        if self.error is None:
            self.error = (warp, tag)


class Memory:
    """Storage words keyed by (bank, row); a missing key is a word never written."""

    def __init__(self):
        self.words = {}

    def read(self, bank, row):
        return self.words.get((bank, row))

    def write(self, bank, row, value):
        self.words[(bank, row)] = value


def functional_response(request, targets, memory):
    """In-order semantics of one request, applied to memory."""
    if request.write:
        for lane in range(LANES):
            if targets[lane].served:
                memory.write(targets[lane].bank, targets[lane].row, request.wdata[lane])
        return Response(request.tag, [0] * LANES)
    data = []
    for lane in range(LANES):
        if targets[lane].served:
            data.append(memory.read(targets[lane].bank, targets[lane].row))
        else:
            data.append(0)
    return Response(request.tag, data)


class ServiceEntry:
    def __init__(self, write, lanes):
        self.write = write
        self.lanes = lanes              # lane -> (local bank, row, wdata)
        self.pending = set(lanes)
        self.reserved = False
        self.entry = None


class FifoEntry:
    def __init__(self):
        self.complete = False
        self.data = [0] * LANES
        self.valid = [False] * LANES


class Partition:
    def __init__(self, index, queue_depth=QUEUE_DEPTH):
        self.index = index
        self.queue_depth = queue_depth
        self.fifo_depth = queue_depth + 2
        self.service = None
        self.queue = deque()
        self.fifo = deque()
        self.stall = False
        self.deferred = None
        self.busy_cycles = 0

    def rsp_valid(self):
        return bool(self.fifo) and self.fifo[0].complete

    def head(self):
        entry = self.fifo[0]
        return [entry.data[lane] if entry.valid[lane] else 0 for lane in range(LANES)]

    def empty(self):
        return self.service is None and not self.queue and not self.fifo and self.deferred is None

    def edge(self, incoming, pop, memory):
        service = self.service
        issue = service is not None and (service.reserved or len(self.fifo) < self.fifo_depth)
        done = False
        new_entry = None
        deferred = None
        if issue:
            self.busy_cycles += 1
            if not service.reserved:
                service.reserved = True
                new_entry = FifoEntry()
                service.entry = new_entry
            granted_data = {}
            for bank in range(BANKS_PER_PARTITION):
                candidates = sorted(lane for lane in service.pending if service.lanes[lane][0] == bank)
                if not candidates:
                    continue
                row = service.lanes[candidates[0]][1]
                granted = [lane for lane in candidates if service.lanes[lane][1] == row]
                global_bank = BANKS_PER_PARTITION * self.index + bank
                if service.write:
                    memory.write(global_bank, row, service.lanes[granted[-1]][2])
                else:
                    value = memory.read(global_bank, row)
                    for lane in granted:
                        granted_data[lane] = value
                service.pending -= set(granted)
            done = not service.pending
            deferred = (service.entry, granted_data, done)

        # fifo writes of the previous edge's grants
        if self.deferred is not None:
            entry, granted_data, complete = self.deferred
            for lane, value in granted_data.items():
                entry.data[lane] = value
                entry.valid[lane] = True
            if complete:
                entry.complete = True
        self.deferred = deferred

        if pop:
            assert self.fifo and self.fifo[0].complete
            self.fifo.popleft()
        if new_entry is not None:
            self.fifo.append(new_entry)
        assert len(self.fifo) <= self.fifo_depth

        service_free = service is None or done
        queue_was_empty = not self.queue
        if service_free:
            if self.queue:
                self.service = self.queue.popleft()
            elif incoming is not None:
                self.service = incoming
            else:
                self.service = None
        if incoming is not None and not (service_free and queue_was_empty):
            self.queue.append(incoming)
        assert len(self.queue) <= self.queue_depth
        self.stall = len(self.queue) == self.queue_depth


class Pipeline:
    """Cycle-exact model of the request path from the input register to the response register."""

    def __init__(self, control, memory, queue_depth=QUEUE_DEPTH):
        self.control = control
        self.memory = memory
        self.partitions = [Partition(index, queue_depth) for index in range(PARTITIONS)]
        self.input_stage = None
        self.descriptor_stage = None
        self.dispatch_stage = None
        self.tags = deque()
        self.edges = 0

    def reset(self):
        queue_depth = self.partitions[0].queue_depth
        self.partitions = [Partition(index, queue_depth) for index in range(PARTITIONS)]
        self.input_stage = None
        self.descriptor_stage = None
        self.dispatch_stage = None
        self.tags = deque()

    def hold(self):
        return any(partition.stall for partition in self.partitions)

    def req_ready(self):
        return not self.hold()

    def idle(self):
        return (self.input_stage is None and self.descriptor_stage is None and self.dispatch_stage is None
                and not self.tags and all(partition.empty() for partition in self.partitions)
                and self.control.counters.idle())

    def edge(self, presented):
        """One core_clk edge; returns (accepted, response loaded into the response register)."""
        self.edges += 1
        hold = self.hold()
        accepted = presented is not None and not hold
        self.control.counters.edge(accepted, presented is not None and hold)

        # merge
        response = None
        pop = all(partition.rsp_valid() for partition in self.partitions)
        if pop:
            heads = [partition.head() for partition in self.partitions]
            data = []
            for lane in range(LANES):
                values = [head[lane] for head in heads]
                if None in values:
                    data.append(None)
                else:
                    data.append(values[0] | values[1] | values[2] | values[3])
            response = Response(self.tags.popleft(), data)

        # dispatch
        dispatched = None if hold else self.dispatch_stage
        if dispatched is not None:
            self.tags.append(dispatched["tag"])
            assert len(self.tags) <= TAG_FIFO_DEPTH
        for partition in self.partitions:
            incoming = None
            if dispatched is not None:
                incoming = ServiceEntry(dispatched["write"], dispatched["lanes"][partition.index])
            partition.edge(incoming, pop, self.memory)

        # address, descriptor and input stages
        if not hold:
            self.dispatch_stage = None
            if self.descriptor_stage is not None:
                self.dispatch_stage = self._address(self.descriptor_stage)
            self.descriptor_stage = None
            if self.input_stage is not None:
                warp = self.input_stage.warp
                self.descriptor_stage = (self.input_stage, self.control.descriptor(warp),
                                         warp in self.control.loaded, self.control.split)
            self.input_stage = presented if accepted else None
        return accepted, response

    def _address(self, stage):
        request, descriptor, loaded, split = stage
        targets, error = address_stage(request, descriptor, loaded, split)
        if error:
            self.control.record_error(request.warp, request.tag)
        lanes = [dict() for _ in range(PARTITIONS)]
        for lane, target in enumerate(targets):
            if target.served:
                lanes[target.bank >> 2][lane] = (target.bank & 3, target.row, request.wdata[lane])
        return {"tag": request.tag, "write": request.write, "lanes": lanes}


@dataclass
class Timing:
    accept: int
    sample: int


def run_phase(pipeline, requests, limit=1_000_000):
    """Play requests with their gaps from an idle pipeline.

    Edges are counted from the first acceptance (edge 0).  A request is presented from the edge
    prev_accept + 1 + gap on and held until accepted.  A response loaded at edge n is sampled at n + 1.
    """
    assert pipeline.idle()
    timings = []
    responses = []
    edge = 0
    index = 0
    earliest = 0
    while index < len(requests) or len(responses) < len(requests):
        presented = requests[index] if index < len(requests) and edge >= earliest else None
        accepted, response = pipeline.edge(presented)
        if presented is not None and edge == 0:
            assert accepted
        if accepted:
            timings.append(Timing(edge, None))
            index += 1
            if index < len(requests):
                earliest = edge + 1 + requests[index].gap
        if response is not None:
            position = len(responses)
            timings[position].sample = edge + 1
            responses.append(response)
        edge += 1
        assert edge < limit
    while not pipeline.idle():
        pipeline.edge(None)
    return timings, responses
