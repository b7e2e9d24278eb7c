import random
import unittest

from operand_store_model import (
    COUNTER_MAX, EVENT_LAG, IDENTIFICATION, LANES, REG_ACCEPTED, REG_DESCRIPTOR, REG_ERROR, REG_IDENTIFICATION,
    REG_SPLIT, REG_STALLED, Control, Descriptor, Memory, Pipeline, Request, RequestCounters, physical_address,
    run_phase, storage_location,
)


def flat_pipeline(queue_depth=2):
    control = Control()
    control.write(REG_SPLIT, 16)
    control.write(REG_DESCRIPTOR, Descriptor(reg_base=0, reg_size=511).word())
    return Pipeline(control, Memory(), queue_depth)


def request(lanes, write=False, tag=0, gap=0, mask=0xFFFF, data=None):
    addr = [16 * row + bank for bank, row in lanes]
    wdata = data if data is not None else [random.getrandbits(64) for _ in range(LANES)]
    return Request(write, False, 0, tag, mask, addr, wdata, gap)


def spread(row=0):
    return [(bank, row) for bank in range(LANES)]


def conflict(bank, rows):
    lanes = [(bank, row) for row in range(rows)]
    lanes += [(other, 0) for other in range(LANES) if other != bank][:LANES - rows]
    return lanes


class AddressMap(unittest.TestCase):
    def test_register_carry_is_out_of_region(self):
        descriptor = Descriptor(reg_base=500, reg_size=20)
        for split in (8, 16):
            self.assertIsNone(physical_address(False, 16 * 15 + 3, descriptor, True, split))

    def test_shared_sum_past_top_is_out_of_region(self):
        self.assertIsNone(physical_address(True, 16 * 8, Descriptor(sh_base=15, sh_size=2), True, 8))
        top = Descriptor(sh_base=7, sh_size=2)
        self.assertEqual(physical_address(True, 511, top, True, 8), 8191)
        self.assertIsNone(physical_address(True, 512, top, True, 8))

    def test_window_and_loaded(self):
        descriptor = Descriptor(reg_base=4, reg_size=2)
        self.assertEqual(physical_address(False, 31, descriptor, True, 8), 64 + 31)
        self.assertIsNone(physical_address(False, 32, descriptor, True, 8))
        self.assertIsNone(physical_address(False, 0, descriptor, False, 8))
        self.assertIsNone(physical_address(False, 0, descriptor, True, 0))

    def test_mode_one_spreads_a_tile(self):
        for row_offset in range(16):
            banks = {storage_location(16 * (32 + row_offset) + column, 1)[0] for column in range(16)}
            self.assertEqual(len(banks), 16)
        for column in range(16):
            banks = {storage_location(16 * (32 + row_offset) + column, 1)[0] for row_offset in range(16)}
            self.assertEqual(len(banks), 16)


class Registers(unittest.TestCase):
    def test_map(self):
        control = Control()
        self.assertEqual(control.read(REG_IDENTIFICATION), IDENTIFICATION)
        self.assertEqual(control.read(REG_SPLIT), 8)
        for value, stored in ((17, 16), (31, 16), (0xFFFF_FFE3, 3), (0, 0)):
            control.write(REG_SPLIT, value)
            self.assertEqual(control.read(REG_SPLIT), stored)
        control.write(0x90, 0xFFFF_FFFF)
        self.assertEqual(control.read(0x90), 0)
        self.assertIn(0x10, control.loaded)
        self.assertEqual(control.descriptor(0x10).word(), 0xFFF_FFFF)

    def test_error_first_sticky(self):
        control = Control()
        control.record_error(3, 7)
        control.record_error(4, 9)
        self.assertEqual(control.read(REG_ERROR), 1 << 31 | 3 << 8 | 7)
        control.write(REG_ERROR, 0)
        self.assertEqual(control.read(REG_ERROR), 0)


class Timing(unittest.TestCase):
    def test_conflict_free_latency_and_rate(self):
        for depth in (1, 2):
            pipeline = flat_pipeline(depth)
            requests = [request(spread(index % 64), index % 2 == 0, index & 0xFF) for index in range(200)]
            timings, _ = run_phase(pipeline, requests)
            self.assertEqual([t.accept for t in timings], list(range(200)))
            self.assertEqual({t.sample - t.accept for t in timings}, {7})

    def test_rows_in_one_bank_cost_a_cycle_each(self):
        for rows in range(1, 17):
            pipeline = flat_pipeline()
            timings, _ = run_phase(pipeline, [request(conflict(5, rows))])
            self.assertEqual(timings[0].sample - timings[0].accept, 7 + rows - 1)

    def test_one_replay_absorbed_at_depth_two(self):
        requests = [request(conflict(2, 2))] + [request(spread()) for _ in range(10)]
        timings, _ = run_phase(flat_pipeline(2), requests)
        self.assertEqual([t.accept for t in timings], list(range(11)))
        timings, _ = run_phase(flat_pipeline(1), [request(conflict(2, 3))] + [request(spread())
                                                                             for _ in range(10)])
        self.assertNotEqual([t.accept for t in timings], list(range(11)))

    def test_order_and_tags(self):
        rng = random.Random(5)
        requests = []
        for index in range(300):
            lanes = [(rng.randrange(16), rng.randrange(8)) for _ in range(LANES)]
            requests.append(request(lanes, rng.random() < 0.4, index & 0xFF, rng.choice([0, 0, 1, 3])))
        _, responses = run_phase(flat_pipeline(), requests)
        self.assertEqual([r.tag for r in responses], [index & 0xFF for index in range(300)])


class Semantics(unittest.TestCase):
    def test_highest_lane_wins_and_broadcast(self):
        data = list(range(100, 116))
        requests = [request([(3, 9)] * LANES, True, data=data, mask=0x7FFF),
                    request([(3, 9)] * LANES)]
        _, responses = run_phase(flat_pipeline(), requests)
        self.assertEqual(responses[0].data, [0] * LANES)
        self.assertEqual(responses[1].data, [114] * LANES)

    def test_overwrite_with_fewer_ones(self):
        requests = [request(spread(4), True, data=[2 ** 64 - 1] * LANES),
                    request(spread(4), True, data=[0x0F] * LANES),
                    request(spread(4))]
        _, responses = run_phase(flat_pipeline(), requests)
        self.assertEqual(responses[2].data, [0x0F] * LANES)

    def test_masked_and_error_lanes_read_zero(self):
        pipeline = flat_pipeline()
        run_phase(pipeline, [request(spread(1), True, data=[7] * LANES)])
        lanes = spread(1)
        read = request(lanes, mask=0x00FF)
        read.addr[3] = 16 * 511
        _, responses = run_phase(pipeline, [read])
        self.assertEqual(responses[0].data, [7, 7, 7, 0, 7, 7, 7, 7] + [0] * 8)
        self.assertEqual(pipeline.control.error, (0, 0))



class Counters(unittest.TestCase):
    def test_identification_and_map(self):
        control = Control()
        self.assertEqual(IDENTIFICATION & 0xFF, 0x02)
        for address in (REG_ACCEPTED, REG_STALLED):
            self.assertEqual(control.read(address), 0)
            control.write(address, 0xFFFF_FFF0)
            self.assertEqual(control.read(address), 0xFFFF_FFF0)
        for address in (0x05, 0x7F):
            control.write(address, 0xFFFF_FFFF)
            self.assertEqual(control.read(address), 0)
        control.reset()
        self.assertEqual(control.read(REG_ACCEPTED), 0)
        self.assertEqual(control.read(REG_STALLED), 0)

    def test_lag_and_saturation(self):
        counters = RequestCounters()
        counters.load(REG_ACCEPTED, COUNTER_MAX - 1)
        for _ in range(EVENT_LAG):
            counters.edge(True, False)
        self.assertEqual(counters.read(REG_ACCEPTED), COUNTER_MAX - 1)
        counters.edge(False, True)
        self.assertEqual(counters.read(REG_ACCEPTED), COUNTER_MAX)
        for _ in range(EVENT_LAG + 1):
            counters.edge(False, False)
        self.assertEqual(counters.read(REG_ACCEPTED), COUNTER_MAX)
        self.assertEqual(counters.read(REG_STALLED), 1)

    def test_event_at_the_load_edge_counts_after_it(self):
        for value, after in ((5, 6), (COUNTER_MAX, COUNTER_MAX)):
            counters = RequestCounters()
            counters.edge(True, True)
            counters.edge(False, False)
            counters.edge(False, False)
            counters.edge(False, False, loads={REG_ACCEPTED: value, REG_STALLED: 0})
            self.assertEqual(counters.read(REG_ACCEPTED), after)
            self.assertEqual(counters.read(REG_STALLED), 1)

    def test_event_before_the_load_edge_is_overwritten(self):
        counters = RequestCounters()
        counters.edge(True, False)
        for _ in range(EVENT_LAG):
            counters.edge(False, False)
        counters.edge(False, False, loads={REG_ACCEPTED: 9})
        self.assertEqual(counters.read(REG_ACCEPTED), 9)

    def test_stalls_of_conflicts(self):
        pipeline = flat_pipeline(1)
        requests = [request(conflict(3, 4)) for _ in range(8)]
        timings, _ = run_phase(pipeline, requests)
        presented = timings[-1].accept + 1
        self.assertEqual(pipeline.control.read(REG_ACCEPTED), 8)
        self.assertEqual(pipeline.control.read(REG_STALLED), presented - 8)
        self.assertGreater(pipeline.control.read(REG_STALLED), 0)


if __name__ == "__main__":
    unittest.main()
