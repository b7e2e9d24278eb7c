#!/usr/bin/env python3
import argparse
import random
from pathlib import Path

from operand_store_model import (
    LANES, WORD_MASK, REG_IDENTIFICATION, REG_SPLIT, REG_ERROR, REG_ACCEPTED, REG_STALLED, REG_DESCRIPTOR,
    IDENTIFICATION, COUNTER_MAX, Control, Descriptor, Memory, Pipeline, Request, address_stage,
    functional_response, run_phase, swizzle_bits,
)

COMMAND = "python3 model/generate_cases.py"

OP_REQUEST = 0x01
OP_CFG_WRITE = 0x02
OP_CFG_READ = 0x03
OP_WAIT_IDLE = 0x04
OP_PHASE = 0x05
OP_CORE_RESET = 0x06
OP_END = 0x07
OP_MARK = 0x08
OP_LABEL = 0x09

PHASE_UNTIMED = 0
PHASE_TIMED = 1
PHASE_THROUGHPUT = 2
PHASE_LATENCY = 3

CFG_ASYNC = 1
CFG_RELOAD = 2

UNTIMED = 0xFFFFFF


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.control = Control()
        self.memory = Memory()
        self.reference = Memory()
        self.pipeline = Pipeline(self.control, self.memory)
        self.words = []
        self.requests = 0
        self.labels = 0
        self.held_through_reset = False

    # control port
    def cfg_write(self, address, data, reload=False):
        self.words.append(OP_CFG_WRITE << 56 | (CFG_RELOAD if reload else 0) << 48 | address << 40
                          | data & 0xFFFF_FFFF)
        self.control.write(address, data)

    def cfg_read(self, address, expected=None, mask=0xFFFF_FFFF):
        if address in (REG_ACCEPTED, REG_STALLED):
            assert mask != 0xFFFF_FFFF or address not in self.control.counters.unknown, (self.name, hex(address))
        if expected is None:
            expected = self.control.read(address)
        elif mask == 0xFFFF_FFFF and not self.control.error_unknown:
            assert expected == self.control.read(address), (self.name, hex(address), hex(expected))
        self.words.append(OP_CFG_READ << 56 | address << 40 | expected & 0xFFFF_FFFF)
        self.words.append(mask)

    def descriptor(self, warp, descriptor, reload=False):
        self.cfg_write(REG_DESCRIPTOR + warp, descriptor.word(), reload)

    def wait_idle(self):
        self.words.append(OP_WAIT_IDLE << 56)

    def label(self):
        self.labels += 1
        self.words.append(OP_LABEL << 56 | self.labels)

    def mark(self):
        self.words.append(OP_MARK << 56)

    def core_reset(self, length_ps=40_000):
        assert self.pipeline.idle()
        self.words.append(OP_CORE_RESET << 56 | length_ps)
        self.control.reset()
        self.pipeline.reset()
        self.held_through_reset = True

    # request traffic
    def phase(self, requests, kind=PHASE_TIMED, async_writes=()):
        """Play one phase through the model and write it; async_writes are (index, address, data)."""
        used_warps = {request.warp for request in requests}
        for _, address, _ in async_writes:
            if address >= REG_DESCRIPTOR:
                assert address - REG_DESCRIPTOR not in used_warps
        reference = self._reference_responses(requests)

        # the first request is presented during the reset and stalls once at its end
        if self.held_through_reset:
            self.held_through_reset = False
            self.control.counters.add(REG_STALLED)
        timings, responses = run_phase(self.pipeline, requests)
        for expected, response in zip(reference, responses):
            assert expected.tag == response.tag
            assert expected.data == response.data, (self.name, expected, response)
        self.words.append(OP_PHASE << 56 | kind << 48)
        pending = sorted(async_writes)
        for index, request in enumerate(requests):
            while pending and pending[0][0] == index:
                _, address, data = pending.pop(0)
                self.words.append(OP_CFG_WRITE << 56 | CFG_ASYNC << 48 | address << 40 | data)
            timing = timings[index] if kind != PHASE_UNTIMED else None
            self._request(request, responses[index], timing)
        for _, address, data in async_writes:
            self.control.write(address, data)

            # the cycle of a descriptor write that lowers req_ready is not in the cycle model
            if address >= REG_DESCRIPTOR:
                self.control.counters.unknown.add(REG_STALLED)
        self.wait_idle()
        return timings, responses

    def _reference_responses(self, requests):
        responses = []
        for request in requests:
            descriptor = self.control.descriptor(request.warp)
            loaded = request.warp in self.control.loaded
            targets, _ = address_stage(request, descriptor, loaded, self.control.split)
            responses.append(functional_response(request, targets, self.reference))
        return responses

    def _request(self, request, response, timing):
        self.requests += 1
        self.words.append(OP_REQUEST << 56 | int(request.write) << 52 | int(request.shared) << 48
                          | request.warp << 40 | request.tag << 32 | request.mask << 16 | request.gap)
        for group in range(4):
            word = 0
            for position in range(4):
                word |= request.addr[4 * group + position] << (16 * position)
            self.words.append(word)
        if request.write:
            self.words.extend(value & WORD_MASK for value in request.wdata)
        check = 0
        for lane in range(LANES):
            if response.data[lane] is not None:
                check |= 1 << lane
        accept = UNTIMED if timing is None else timing.accept
        sample = UNTIMED if timing is None else timing.sample
        self.words.append(check << 48 | accept << 24 | sample)
        if not request.write:
            self.words.extend(0 if value is None else value for value in response.data)

    def write(self, directory):
        self.words.append(OP_END << 56)
        path = Path(directory) / f"{self.name}.hex"
        lines = [f"// generated by {COMMAND}, do not edit"]
        lines.extend(f"{word:016x}" for word in self.words)
        path.write_text("\n".join(lines) + "\n")
        return path, len(self.words)


class Warp:
    """A warp as the generator sees it: its descriptor, its space and the rows that it may reach."""

    def __init__(self, case, number, descriptor, shared):
        self.case = case
        self.number = number
        self.descriptor = descriptor
        self.shared = shared

    def rows(self):
        split = self.case.control.split
        d = self.descriptor
        if self.shared:
            first = 32 * split + 32 * d.sh_base
            return range(first, min(first + 32 * d.sh_size, 512))
        return range(d.reg_base, min(d.reg_base + d.reg_size, 32 * split))

    def base(self):
        split = self.case.control.split
        if self.shared:
            return 512 * split + 512 * self.descriptor.sh_base
        return 16 * self.descriptor.reg_base

    def offset(self, bank, row):
        column = bank ^ swizzle_bits(row, self.descriptor.swizzle)
        offset = 16 * row + column - self.base()
        assert 0 <= offset < 1 << 13
        return offset

    def window_words(self):
        d = self.descriptor
        return 512 * d.sh_size if self.shared else 16 * d.reg_size


def load(case, warp_number, descriptor, shared, reload=False):
    case.descriptor(warp_number, descriptor, reload)
    return Warp(case, warp_number, descriptor, shared)


def random_word(rng):
    return rng.getrandbits(64)


class Traffic:
    def __init__(self, case):
        self.case = case
        self.rng = case.random
        self.tag = 0

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def request(self, warp, lanes, write, mask=0xFFFF, gap=0, wdata=None):
        """lanes: per lane a (bank, row) target or an explicit offset (int)."""
        addr = []
        for target in lanes:
            if isinstance(target, tuple):
                addr.append(warp.offset(*target))
            else:
                addr.append(target)
        if wdata is None:
            wdata = [random_word(self.rng) for _ in range(LANES)] if write else [0] * LANES
        return Request(write, warp.shared, warp.number, self.next_tag(), mask, addr, wdata, gap)

    def conflict_free_lanes(self, warp, rows=None):
        rows = list(rows if rows is not None else warp.rows())
        banks = list(range(16))
        self.rng.shuffle(banks)
        return [(bank, self.rng.choice(rows)) for bank in banks]

    def conflict_lanes(self, warp, bank, count, rows=None, fill=True):
        """count lanes on distinct rows of one bank, the rest on the other banks without conflict."""
        rows = list(rows if rows is not None else warp.rows())
        chosen = self.rng.sample(rows, count)
        lanes = [(bank, row) for row in chosen]
        others = [other for other in range(16) if other != bank]
        self.rng.shuffle(others)
        while len(lanes) < LANES:
            if fill and others:
                lanes.append((others.pop(), self.rng.choice(rows)))
            else:
                lanes.append((bank, chosen[len(lanes) % count]))
        order = list(range(LANES))
        self.rng.shuffle(order)
        return [lanes[index] for index in order]


def preload_rows(traffic, warp, rows, gap=0):
    """Full-row writes through a mode-0 warp, so every storage word of those rows is known."""
    assert warp.descriptor.swizzle == 0
    requests = []
    for row in rows:
        lanes = [(bank, row) for bank in range(16)]
        requests.append(traffic.request(warp, lanes, True, gap=gap))
    return requests


def same_value_write(traffic, warp, lanes, mask=0xFFFF):
    """A write of the values already stored, so it may be lost to a reset without changing memory."""
    wdata = []
    for bank, row in lanes:
        value = traffic.case.reference.read(bank, row)
        assert value is not None
        wdata.append(value)
    return traffic.request(warp, lanes, True, mask=mask, wdata=wdata)


def build_workload(directory):
    case = Case("workload", 11)
    traffic = Traffic(case)
    case.label()
    case.cfg_write(REG_SPLIT, 8)
    preload_register = load(case, 0, Descriptor(reg_base=0, reg_size=256), False)
    preload_shared = load(case, 1, Descriptor(sh_base=0, sh_size=8), True)
    warps = [
        load(case, 2, Descriptor(reg_base=0, reg_size=128, swizzle=1), False),
        load(case, 3, Descriptor(reg_base=128, reg_size=128, swizzle=2), False),
        load(case, 4, Descriptor(sh_base=0, sh_size=4, swizzle=1), True),
        load(case, 5, Descriptor(sh_base=4, sh_size=4, swizzle=3), True),
        load(case, 66, Descriptor(reg_base=64, reg_size=192, swizzle=3), False),
        load(case, 97, Descriptor(sh_base=2, sh_size=6, swizzle=2), True),
        load(case, 127, Descriptor(reg_base=0, reg_size=256, swizzle=0), False),
    ]
    case.phase(preload_rows(traffic, preload_register, range(256))
               + preload_rows(traffic, preload_shared, range(256, 512)))

    case.label()
    requests = []
    for _ in range(1200):
        warp = traffic.rng.choice(warps)
        requests.append(traffic.request(warp, traffic.conflict_free_lanes(warp), traffic.rng.random() < 0.5))
    timings, _ = case.phase(requests, PHASE_THROUGHPUT)
    accepted = len(timings)
    cycles = timings[-1].accept - timings[0].accept + 1
    assert 100 * accepted // cycles == 100

    case.label()
    requests = []
    for _ in range(300):
        warp = traffic.rng.choice(warps)
        gap = traffic.rng.choice([0, 0, 0, 1, 2, 5])
        write = traffic.rng.random() < 0.2
        requests.append(traffic.request(warp, traffic.conflict_free_lanes(warp), write, gap=gap))
    timings, _ = case.phase(requests, PHASE_LATENCY)
    latencies = [t.sample - t.accept for t, r in zip(timings, requests) if not r.write]
    assert max(latencies) == 7 and min(latencies) == 7
    case.cfg_read(REG_ERROR, 0)
    case.cfg_read(REG_ACCEPTED, case.requests)
    case.cfg_read(REG_STALLED, 0)
    return case.write(directory)


def build_conflicts(directory):
    case = Case("conflicts", 12)
    traffic = Traffic(case)
    rng = traffic.rng
    case.label()
    case.cfg_write(REG_SPLIT, 16)
    flat = load(case, 0, Descriptor(reg_base=0, reg_size=511), False)
    tile = load(case, 1, Descriptor(reg_base=0, reg_size=511, swizzle=1), False)
    high = load(case, 65, Descriptor(reg_base=256, reg_size=255, swizzle=2), False)
    case.phase(preload_rows(traffic, flat, range(0, 64)) + preload_rows(traffic, flat, range(256, 320)))
    low_rows = range(0, 64)
    high_rows = range(256, 320)

    # k rows in one bank, one request at a time
    case.label()
    for k in range(1, 17):
        for warp, bank in ((flat, k % 16), (tile, (5 * k) % 16), (high, (11 * k + 3) % 16)):
            rows = low_rows if warp is not high else high_rows
            write = k % 3 == 0 and warp is tile
            request = traffic.request(warp, traffic.conflict_lanes(warp, bank, k, rows), write)
            timings, _ = case.phase([request])
            assert timings[0].sample - timings[0].accept == 7 + k - 1

    # k rows with the other lanes on the same bank's rows
    case.label()
    for k in (2, 5, 16):
        request = traffic.request(flat, traffic.conflict_lanes(flat, 6, k, low_rows, fill=False), False)
        timings, _ = case.phase([request])
        assert timings[0].sample - timings[0].accept == 7 + k - 1

    # a single extra row is absorbed by the queue
    case.label()
    requests = [traffic.request(flat, traffic.conflict_lanes(flat, 2, 2, low_rows), False)]
    requests += [traffic.request(flat, traffic.conflict_free_lanes(flat, low_rows), False) for _ in range(12)]
    timings, _ = case.phase(requests)
    assert [t.accept for t in timings] == list(range(13))
    assert timings[-1].sample == 12 + 7 + 1

    # back-to-back conflicts at each depth of the stall pattern, both counters started near saturation
    case.cfg_read(REG_ACCEPTED)
    case.cfg_read(REG_STALLED)
    case.cfg_write(REG_ACCEPTED, COUNTER_MAX - 40)
    case.cfg_write(REG_STALLED, COUNTER_MAX - 20)
    for k, count, bank_of in ((2, 16, lambda i: 1), (2, 16, lambda i: 4 * (i % 4)), (3, 12, lambda i: 9),
                              (4, 10, lambda i: (i * 7) % 16), (16, 6, lambda i: 12)):
        case.label()
        requests = []
        for index in range(count):
            write = index % 4 == 1
            request = traffic.request(flat, traffic.conflict_lanes(flat, bank_of(index), k, low_rows), write)
            requests.append(request)
        timings, _ = case.phase(requests)
    assert case.control.read(REG_ACCEPTED) == COUNTER_MAX
    assert case.control.read(REG_STALLED) == COUNTER_MAX
    case.cfg_read(REG_ACCEPTED, COUNTER_MAX)
    case.cfg_read(REG_STALLED, COUNTER_MAX)
    case.cfg_write(REG_ACCEPTED, 0)
    case.cfg_write(REG_STALLED, 0)

    # mixed conflicts with gaps
    case.label()
    requests = []
    for index in range(60):
        warp = rng.choice([flat, tile, high])
        rows = high_rows if warp is high else low_rows
        k = rng.choice([1, 1, 1, 2, 2, 3, 5, 8])
        request = traffic.request(warp, traffic.conflict_lanes(warp, rng.randrange(16), k, rows),
                                  rng.random() < 0.35, gap=rng.choice([0, 0, 0, 1, 3]))
        requests.append(request)
    case.phase(requests)

    # storms in one partition only, the others see empty or conflict-free requests
    for partition in (0, 3):
        case.label()
        banks = [4 * partition + local for local in range(4)]
        requests = []
        for index in range(24):
            lanes = [(banks[lane % 4], rng.choice(list(low_rows))) for lane in range(LANES)]
            mask = 0xFFFF
            request = traffic.request(flat, lanes, index % 3 == 0, mask=mask)
            requests.append(request)
        case.phase(requests)

        case.label()
        requests = []
        for index in range(24):
            lanes = traffic.conflict_free_lanes(flat, low_rows)
            storm_lanes = [lane for lane in range(LANES) if lanes[lane][0] >> 2 == partition]
            rows = rng.sample(list(low_rows), len(storm_lanes))
            for lane, row in zip(storm_lanes, rows):
                lanes[lane] = (banks[0], row)
            requests.append(traffic.request(flat, lanes, index % 4 == 2))
        case.phase(requests)
        case.cfg_read(REG_ACCEPTED)
        case.cfg_read(REG_STALLED)

    # broadcast reads
    case.label()
    requests = []
    word = (3, 17)
    requests.append(traffic.request(flat, [word] * LANES, False))
    groups = [(rng.randrange(16), rng.choice(list(low_rows))) for _ in range(4)]
    requests.append(traffic.request(flat, [groups[lane % 4] for lane in range(LANES)], False))
    lanes = [(0, 5)] * 4 + [(0, 9)] * 4 + [(0, 5)] * 4 + [(0, 30)] * 4
    requests.append(traffic.request(flat, lanes, False))
    requests.append(traffic.request(tile, [word] * LANES, False, mask=0xA5A5))
    timings, _ = case.phase(requests)
    assert timings[2].sample - timings[1].sample >= 1

    # highest lane wins
    case.label()
    target = (7, 40)
    requests = [traffic.request(flat, [target] * LANES, True)]
    requests.append(traffic.request(flat, [target] * LANES, False))
    requests.append(traffic.request(flat, [target] * LANES, True, mask=0x7FFF))
    requests.append(traffic.request(flat, [target] * LANES, False))
    lanes = [(lane % 4, 41 + lane % 3) for lane in range(LANES)]
    requests.append(traffic.request(flat, lanes, True, mask=0x0FF7))
    requests.append(traffic.request(flat, lanes, False))
    lanes = [(9, 42)] * 8 + [(bank, 43) for bank in range(8)]
    beyond = flat.window_words() + 3
    lanes[7] = beyond
    requests.append(traffic.request(flat, lanes, True))
    requests.append(traffic.request(flat, [(9, 42)] * LANES, False))
    case.phase(requests)
    case.cfg_read(REG_ERROR)
    case.cfg_write(REG_ERROR, 0)

    # write, overwrite with fewer ones, read back
    case.label()
    row = 50
    lanes = [(bank, row) for bank in range(16)]
    ones = [WORD_MASK] * LANES
    fewer = [(0x0F0F_0F0F_0F0F_0F0F >> lane) | (1 << (63 - lane)) for lane in range(LANES)]
    requests = [traffic.request(flat, lanes, True, wdata=ones),
                traffic.request(flat, lanes, False),
                traffic.request(flat, lanes, True, wdata=fewer),
                traffic.request(flat, lanes, False),
                traffic.request(flat, lanes, True, wdata=[0] * LANES),
                traffic.request(flat, lanes, False)]
    case.phase(requests)
    requests = [traffic.request(high, [(bank, 300) for bank in range(16)], True, wdata=ones, gap=2),
                traffic.request(high, [(bank, 300) for bank in range(16)], True, wdata=fewer, gap=4),
                traffic.request(high, [(bank, 300) for bank in range(16)], False, gap=6)]
    case.phase(requests)

    # empty requests
    case.label()
    requests = [traffic.request(flat, traffic.conflict_free_lanes(flat, low_rows), index % 2 == 0,
                                mask=0 if index % 3 == 0 else 0xFFFF) for index in range(12)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 0)
    return case.write(directory)


def build_control(directory):
    case = Case("control", 13)
    traffic = Traffic(case)
    rng = traffic.rng

    # register map
    case.label()
    case.cfg_read(REG_IDENTIFICATION, IDENTIFICATION)
    case.cfg_write(REG_IDENTIFICATION, 0xFFFF_FFFF)
    case.cfg_read(REG_IDENTIFICATION, IDENTIFICATION)
    case.cfg_read(REG_SPLIT, 8)
    for value in (0, 1, 15, 16, 17, 23, 31, 0xFFFF_FFE3, 0x0000_0105, 8):
        case.cfg_write(REG_SPLIT, value)
        case.cfg_read(REG_SPLIT)
    case.cfg_read(REG_ERROR, 0)
    for address in (0x05, 0x10, 0x55, 0x7F):
        case.cfg_write(address, 0xA5A5_5A5A)
        case.cfg_read(address, 0)
    case.cfg_read(REG_SPLIT, 8)
    for address in (REG_ACCEPTED, REG_STALLED):
        case.cfg_read(address, 0)
        for value in (0xA5A5_5A5A, 0x5A5A_A5A5, 0xFFFF_FFFF, 0x8000_0001, 0):
            case.cfg_write(address, value)
            case.cfg_read(address, value)
    case.cfg_write(REG_ACCEPTED, 0xF000_0000)
    case.cfg_read(REG_STALLED, 0)
    case.cfg_read(REG_ACCEPTED, 0xF000_0000)
    case.cfg_write(REG_ACCEPTED, 0)

    # unloaded warps are out of window
    case.label()
    never = Warp(case, 40, Descriptor(reg_base=0, reg_size=256), False)
    requests = [traffic.request(never, [(bank, 3) for bank in range(16)], False)]
    case.phase(requests)
    first = requests[0]
    case.cfg_read(REG_ERROR, 1 << 31 | first.warp << 8 | first.tag)

    # descriptor loads in both SRAMs
    case.label()
    preload = load(case, 0, Descriptor(reg_base=0, reg_size=256), False)
    preload_shared = load(case, 127, Descriptor(sh_base=0, sh_size=8), True)
    case.phase(preload_rows(traffic, preload, range(0, 256, 2))
               + preload_rows(traffic, preload_shared, range(256, 512, 3)))
    for address in (REG_DESCRIPTOR, REG_DESCRIPTOR + 0x45, 0xFF):
        case.cfg_read(address, 0)
    case.cfg_read(REG_ERROR)
    case.cfg_write(REG_ERROR, 0x1234)
    case.cfg_read(REG_ERROR, 0)
    warps = [
        load(case, 7, Descriptor(reg_base=10, reg_size=20, swizzle=1), False),
        load(case, 63, Descriptor(reg_base=200, reg_size=40, swizzle=2), False),
        load(case, 64, Descriptor(sh_base=1, sh_size=2, swizzle=3), True),
        load(case, 100, Descriptor(sh_base=7, sh_size=1, swizzle=0), True),
    ]
    requests = []
    for index in range(40):
        warp = warps[index % 4]
        lanes = [rng.randrange(warp.window_words()) for _ in range(LANES)]
        requests.append(traffic.request(warp, lanes, index % 5 == 3, gap=rng.choice([0, 0, 2])))
    case.phase(requests)
    case.cfg_read(REG_ERROR, 0)
    case.cfg_read(REG_ACCEPTED, case.requests)
    case.cfg_read(REG_STALLED)

    # a descriptor write replaces the entry, upper data bits ignored
    case.label()
    case.cfg_write(REG_DESCRIPTOR + 7, 0xF000_0000 | Descriptor(reg_base=100, reg_size=2, swizzle=3).word())
    warps[0] = Warp(case, 7, Descriptor(reg_base=100, reg_size=2, swizzle=3), False)
    lanes = [rng.randrange(40) for _ in range(LANES)]
    case.phase([traffic.request(warps[0], lanes, False)])
    case.cfg_read(REG_ERROR)

    # error status: first error sticks until a clear
    case.label()
    case.cfg_write(REG_ERROR, 0)
    good = warps[1]
    bad_lanes = [good.window_words() + lane for lane in range(LANES)]
    requests = [traffic.request(good, traffic.conflict_free_lanes(good), False),
                traffic.request(good, bad_lanes, False, mask=0x0100),
                traffic.request(good, bad_lanes, True, mask=0x8000),
                traffic.request(warps[2], bad_lanes, False, mask=0x0001)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | good.number << 8 | requests[1].tag)
    case.cfg_write(REG_ERROR, 0)
    case.cfg_read(REG_ERROR, 0)
    case.phase([traffic.request(good, bad_lanes, False, mask=0)])
    case.cfg_read(REG_ERROR, 0)
    requests = [traffic.request(warps[2], [warps[2].window_words() + lane for lane in range(LANES)], True)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | warps[2].number << 8 | requests[0].tag)

    # a clear that meets a stream of errors keeps an error
    case.label()
    requests = [traffic.request(good, bad_lanes, False, mask=1 << (index % 16)) for index in range(300)]
    case.phase(requests, PHASE_UNTIMED, async_writes=[(40, REG_ERROR, 0)])
    case.control.error_unknown = True
    case.cfg_read(REG_ERROR, 1 << 31, 1 << 31)
    case.cfg_write(REG_ERROR, 0)
    case.cfg_read(REG_ERROR, 0)

    # windows and regions keep their carries
    case.label()
    case.cfg_write(REG_SPLIT, 8)
    edge = load(case, 20, Descriptor(reg_base=500, reg_size=20), False)
    lanes = [16 * 15 + lane for lane in range(LANES)]
    requests = [traffic.request(edge, lanes, True), traffic.request(edge, lanes, False)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | edge.number << 8 | requests[0].tag)
    case.cfg_write(REG_ERROR, 0)
    case.cfg_write(REG_SPLIT, 16)
    edge = Warp(case, 20, edge.descriptor, False)
    requests = [traffic.request(edge, lanes, True), traffic.request(edge, lanes, False),
                traffic.request(preload, [(bank, 3) for bank in range(16)], False),
                traffic.request(edge, [16 * 10 + lane for lane in range(LANES)], True, mask=0x00FF),
                traffic.request(edge, [16 * 10 + lane for lane in range(LANES)], False)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | edge.number << 8 | requests[0].tag)
    case.cfg_write(REG_ERROR, 0)
    case.cfg_write(REG_SPLIT, 8)
    window = load(case, 21, Descriptor(sh_base=15, sh_size=2), True)
    lanes = [512 * 0 + 16 * 8 + lane for lane in range(8)] + [512 + 16 * 8 + lane for lane in range(8)]
    requests = [traffic.request(window, lanes, True), traffic.request(window, lanes, False),
                traffic.request(preload, [(bank, 232) for bank in range(16)], False)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | window.number << 8 | requests[0].tag)
    case.cfg_write(REG_ERROR, 0)
    top = load(case, 22, Descriptor(sh_base=7, sh_size=2, swizzle=1), True)
    lanes = [511 - lane for lane in range(8)] + [512 + lane for lane in range(8)]
    requests = [traffic.request(top, lanes, True), traffic.request(top, lanes, False)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | top.number << 8 | requests[0].tag)
    case.cfg_write(REG_ERROR, 0)

    # split at its ends
    case.label()
    case.cfg_write(REG_SPLIT, 0)
    requests = [traffic.request(preload, [(bank, 0) for bank in range(16)], False)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | preload.number << 8 | requests[0].tag)
    case.cfg_write(REG_ERROR, 0)
    shared_all = load(case, 23, Descriptor(sh_base=0, sh_size=15, swizzle=2), True)
    requests = [traffic.request(shared_all, traffic.conflict_free_lanes(shared_all), False) for _ in range(8)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 0)
    case.cfg_write(REG_SPLIT, 16)
    shared_none = Warp(case, 23, shared_all.descriptor, True)
    requests = [traffic.request(shared_none, [lane for lane in range(LANES)], False)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | 23 << 8 | requests[0].tag)
    case.cfg_write(REG_ERROR, 0)
    case.cfg_write(REG_SPLIT, 8)

    # descriptor writes to another warp of the same SRAM during partition stalls
    case.label()
    storm = load(case, 5, Descriptor(reg_base=0, reg_size=256, swizzle=0), False)
    storm_other = load(case, 6, Descriptor(reg_base=64, reg_size=192, swizzle=1), False)
    other_old = Descriptor(reg_base=128, reg_size=64, swizzle=1)
    other_new = Descriptor(reg_base=32, reg_size=32, swizzle=2)
    load(case, 9, other_old, False)
    requests = []
    for index in range(48):
        warp = rng.choice([storm, storm_other])
        rows = rng.sample(range(warp.descriptor.reg_base, 256, 2), LANES)
        lanes = [(0, row) for row in rows]
        if index % 6 == 5:
            requests.append(same_value_write(traffic, warp, lanes))
        else:
            requests.append(traffic.request(warp, lanes, False))
    async_writes = [(index, REG_DESCRIPTOR + 9, (other_old if index % 16 == 2 else other_new).word())
                    for index in (2, 8, 14, 20, 26, 32, 38)]
    case.phase(requests, PHASE_UNTIMED, async_writes=async_writes)

    # descriptor writes while the port accepts a request every cycle
    requests = []
    for index in range(300):
        warp = rng.choice([storm, storm_other])
        rows = list(range(warp.descriptor.reg_base, 256, 2))
        requests.append(traffic.request(warp, traffic.conflict_free_lanes(warp, rows), index % 3 == 0))
    async_writes = [(index, REG_DESCRIPTOR + 9, (other_old if index % 80 == 20 else other_new).word())
                    for index in (20, 90, 160, 230)]
    case.phase(requests, PHASE_UNTIMED, async_writes=async_writes)

    # the stall cycles of the descriptor writes are checked against the ports by the testbench
    case.cfg_read(REG_STALLED, 0, 0)
    case.cfg_write(REG_STALLED, 0x0123_4567)
    case.cfg_read(REG_STALLED, 0x0123_4567)
    other = Warp(case, 9, other_new, False)
    requests = [traffic.request(other, [rng.randrange(other.window_words()) for _ in range(LANES)], False)
                for _ in range(6)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 0)
    case.cfg_read(REG_ACCEPTED)
    case.cfg_read(REG_STALLED, 0x0123_4567)

    # first request after a core reset finds every warp unloaded
    case.label()
    case.cfg_write(REG_SPLIT, 3)
    case.cfg_write(REG_ERROR, 0)
    case.core_reset()
    requests = [traffic.request(storm, [(bank, 2) for bank in range(16)], False),
                traffic.request(storm, [(bank, 4) for bank in range(16)], True)]
    case.phase(requests)
    probe = requests[0]
    case.cfg_read(REG_SPLIT, 8)
    case.cfg_read(REG_ACCEPTED, 2)
    case.cfg_read(REG_STALLED, 1)
    case.cfg_read(REG_ERROR, 1 << 31 | storm.number << 8 | probe.tag)
    case.descriptor(storm.number, storm.descriptor)
    requests = [traffic.request(storm, [(bank, 2) for bank in range(16)], False),
                traffic.request(storm, [(bank, 4) for bank in range(16)], False)]
    case.phase(requests)
    case.cfg_read(REG_ERROR, 1 << 31 | storm.number << 8 | probe.tag)
    case.cfg_write(REG_ERROR, 0)
    case.cfg_read(REG_ERROR, 0)

    # requests for the testbench's clear and error race: one clean read and two error reads
    case.mark()
    outside = [storm.window_words() + lane for lane in range(LANES)]
    requests = [traffic.request(storm, traffic.conflict_free_lanes(storm, range(0, 256, 2)), False),
                traffic.request(storm, outside, False, mask=0x0010),
                traffic.request(storm, outside, False, mask=0x0800)]
    case.phase(requests, PHASE_UNTIMED)
    return case.write(directory)


def build_random(directory, seed):
    case = Case(f"random_{seed}", 100 + seed)
    traffic = Traffic(case)
    rng = traffic.rng
    case.label()
    split = rng.choice([4, 8, 12])
    case.cfg_write(REG_SPLIT, split)
    region_rows = list(range(32 * split - 24, 32 * split + 40))
    preload = load(case, 0, Descriptor(reg_base=32 * split - 24, reg_size=24), False)
    preload_shared = load(case, 64, Descriptor(sh_base=0, sh_size=1), True)
    case.phase(preload_rows(traffic, preload, range(32 * split - 24, 32 * split))
               + preload_rows(traffic, preload_shared, range(32 * split, 32 * split + 32)))

    def random_warps():
        warps = []
        numbers = rng.sample(range(1, 128), 6)
        for number in numbers:
            mode = rng.randrange(4)
            if rng.random() < 0.5:
                base = rng.randrange(32 * split - 24, 32 * split - 2)
                size = rng.randrange(2, 40)
                warps.append(load(case, number, Descriptor(reg_base=base, reg_size=size, swizzle=mode), False))
            else:
                warps.append(load(case, number, Descriptor(sh_base=0, sh_size=rng.choice([1, 1, 2]),
                                                           swizzle=mode), True))
        return warps

    for phase_index in range(4):
        case.label()
        warps = random_warps()
        requests = []
        for _ in range(170):
            warp = rng.choice(warps)
            rows = [row for row in warp.rows() if row in region_rows] or list(warp.rows())
            style = rng.random()
            if style < 0.35:
                lanes = traffic.conflict_free_lanes(warp, rows)
            elif style < 0.75:
                lanes = [(rng.randrange(16), rng.choice(rows)) for _ in range(LANES)]
            elif style < 0.9:
                words = [(rng.randrange(16), rng.choice(rows)) for _ in range(rng.randrange(1, 4))]
                lanes = [rng.choice(words) for _ in range(LANES)]
            else:
                lanes = [rng.randrange(warp.window_words() + 64) for _ in range(LANES)]
            mask = 0xFFFF if rng.random() < 0.7 else rng.getrandbits(16)
            gap = rng.choice([0] * 6 + [1, 2, 4, 9])
            requests.append(traffic.request(warp, lanes, rng.random() < 0.4, mask=mask, gap=gap))
        case.phase(requests)
        case.cfg_read(REG_ERROR)
        case.cfg_write(REG_ERROR, 0)
        case.cfg_read(REG_ACCEPTED, case.requests)
        case.cfg_read(REG_STALLED)
        if phase_index == 1:
            split = rng.choice([split - 1, split + 1])
            case.cfg_write(REG_SPLIT, split)
            region_rows = list(range(32 * split - 24, 32 * split + 40))
    return case.write(directory)


def build_resets(directory):
    case = Case("resets", 14)
    traffic = Traffic(case)
    rng = traffic.rng
    case.label()
    case.cfg_write(REG_SPLIT, 6, reload=True)
    preload = load(case, 2, Descriptor(reg_base=0, reg_size=192, swizzle=0), False, reload=True)
    tile = load(case, 70, Descriptor(reg_base=64, reg_size=64, swizzle=1), False, reload=True)
    shared = load(case, 33, Descriptor(sh_base=1, sh_size=1, swizzle=2), True, reload=True)
    preload_shared = load(case, 34, Descriptor(sh_base=1, sh_size=1, swizzle=0), True, reload=True)
    case.phase(preload_rows(traffic, preload, range(64, 128))
               + preload_rows(traffic, preload_shared, range(224, 256)))
    case.cfg_read(REG_ERROR, 0)
    case.cfg_read(REG_ACCEPTED, case.requests)
    case.cfg_read(REG_STALLED)
    case.mark()
    requests = []
    for index in range(240):
        warp = rng.choice([preload, tile, shared, preload_shared])
        rows = [row for row in warp.rows() if 64 <= row < 128 or 224 <= row < 256]
        if rng.random() < 0.5:
            lanes = traffic.conflict_free_lanes(warp, rows)
        else:
            lanes = [(rng.randrange(16), rng.choice(rows)) for _ in range(LANES)]
        gap = rng.choice([0, 0, 0, 1, 3])
        if rng.random() < 0.3:
            request = same_value_write(traffic, warp, lanes)
        else:
            request = traffic.request(warp, lanes, False)
        request.gap = gap
        requests.append(request)
    case.phase(requests, PHASE_UNTIMED)
    return case.write(directory)


def main():
    parser = argparse.ArgumentParser(description="write the testbench's case files from the reference model")
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    results = [build_workload(out), build_conflicts(out), build_control(out), build_resets(out)]
    results += [build_random(out, seed) for seed in (1, 2, 3)]
    for path, words in results:
        print(f"{path}: {words} words")


if __name__ == "__main__":
    main()
