diff -ruN -x __pycache__ a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -4,9 +4,9 @@
 from pathlib import Path
 
 from operand_store_model import (
-    LANES, WORD_MASK, REG_IDENTIFICATION, REG_SPLIT, REG_ERROR, REG_DESCRIPTOR, IDENTIFICATION,
-    Control, Descriptor, Memory, Pipeline, Request, address_stage, functional_response, run_phase,
-    swizzle_bits,
+    LANES, WORD_MASK, REG_IDENTIFICATION, REG_SPLIT, REG_ERROR, REG_ACCEPTED, REG_STALLED, REG_DESCRIPTOR,
+    IDENTIFICATION, COUNTER_MAX, Control, Descriptor, Memory, Pipeline, Request, address_stage,
+    functional_response, run_phase, swizzle_bits,
 )
 
 COMMAND = "python3 model/generate_cases.py"
@@ -43,6 +43,7 @@
         self.words = []
         self.requests = 0
         self.labels = 0
+        self.held_through_reset = False
 
     # control port
     def cfg_write(self, address, data, reload=False):
@@ -51,6 +52,8 @@
         self.control.write(address, data)
 
     def cfg_read(self, address, expected=None, mask=0xFFFF_FFFF):
+        if address in (REG_ACCEPTED, REG_STALLED):
+            assert mask != 0xFFFF_FFFF or address not in self.control.counters.unknown, (self.name, hex(address))
         if expected is None:
             expected = self.control.read(address)
         elif mask == 0xFFFF_FFFF and not self.control.error_unknown:
@@ -76,6 +79,7 @@
         self.words.append(OP_CORE_RESET << 56 | length_ps)
         self.control.reset()
         self.pipeline.reset()
+        self.held_through_reset = True
 
     # request traffic
     def phase(self, requests, kind=PHASE_TIMED, async_writes=()):
@@ -85,6 +89,11 @@
             if address >= REG_DESCRIPTOR:
                 assert address - REG_DESCRIPTOR not in used_warps
         reference = self._reference_responses(requests)
+
+        # the first request is presented during the reset and stalls once at its end
+        if self.held_through_reset:
+            self.held_through_reset = False
+            self.control.counters.add(REG_STALLED)
         timings, responses = run_phase(self.pipeline, requests)
         for expected, response in zip(reference, responses):
             assert expected.tag == response.tag
@@ -99,6 +108,10 @@
             self._request(request, responses[index], timing)
         for _, address, data in async_writes:
             self.control.write(address, data)
+
+            # the cycle of a descriptor write that lowers req_ready is not in the cycle model
+            if address >= REG_DESCRIPTOR:
+                self.control.counters.unknown.add(REG_STALLED)
         self.wait_idle()
         return timings, responses
 
@@ -289,6 +302,8 @@
     latencies = [t.sample - t.accept for t, r in zip(timings, requests) if not r.write]
     assert max(latencies) == 7 and min(latencies) == 7
     case.cfg_read(REG_ERROR, 0)
+    case.cfg_read(REG_ACCEPTED, case.requests)
+    case.cfg_read(REG_STALLED, 0)
     return case.write(directory)
 
 
@@ -330,7 +345,11 @@
     assert [t.accept for t in timings] == list(range(13))
     assert timings[-1].sample == 12 + 7 + 1
 
-    # back-to-back conflicts at each depth of the stall pattern
+    # back-to-back conflicts at each depth of the stall pattern, both counters started near saturation
+    case.cfg_read(REG_ACCEPTED)
+    case.cfg_read(REG_STALLED)
+    case.cfg_write(REG_ACCEPTED, COUNTER_MAX - 40)
+    case.cfg_write(REG_STALLED, COUNTER_MAX - 20)
     for k, count, bank_of in ((2, 16, lambda i: 1), (2, 16, lambda i: 4 * (i % 4)), (3, 12, lambda i: 9),
                               (4, 10, lambda i: (i * 7) % 16), (16, 6, lambda i: 12)):
         case.label()
@@ -340,6 +359,12 @@
             request = traffic.request(flat, traffic.conflict_lanes(flat, bank_of(index), k, low_rows), write)
             requests.append(request)
         timings, _ = case.phase(requests)
+    assert case.control.read(REG_ACCEPTED) == COUNTER_MAX
+    assert case.control.read(REG_STALLED) == COUNTER_MAX
+    case.cfg_read(REG_ACCEPTED, COUNTER_MAX)
+    case.cfg_read(REG_STALLED, COUNTER_MAX)
+    case.cfg_write(REG_ACCEPTED, 0)
+    case.cfg_write(REG_STALLED, 0)
 
     # mixed conflicts with gaps
     case.label()
@@ -375,6 +400,8 @@
                 lanes[lane] = (banks[0], row)
             requests.append(traffic.request(flat, lanes, index % 4 == 2))
         case.phase(requests)
+        case.cfg_read(REG_ACCEPTED)
+        case.cfg_read(REG_STALLED)
 
     # broadcast reads
     case.label()
@@ -450,10 +477,19 @@
         case.cfg_write(REG_SPLIT, value)
         case.cfg_read(REG_SPLIT)
     case.cfg_read(REG_ERROR, 0)
-    for address in (0x03, 0x04, 0x10, 0x55, 0x7F):
+    for address in (0x05, 0x10, 0x55, 0x7F):
         case.cfg_write(address, 0xA5A5_5A5A)
         case.cfg_read(address, 0)
     case.cfg_read(REG_SPLIT, 8)
+    for address in (REG_ACCEPTED, REG_STALLED):
+        case.cfg_read(address, 0)
+        for value in (0xA5A5_5A5A, 0x5A5A_A5A5, 0xFFFF_FFFF, 0x8000_0001, 0):
+            case.cfg_write(address, value)
+            case.cfg_read(address, value)
+    case.cfg_write(REG_ACCEPTED, 0xF000_0000)
+    case.cfg_read(REG_STALLED, 0)
+    case.cfg_read(REG_ACCEPTED, 0xF000_0000)
+    case.cfg_write(REG_ACCEPTED, 0)
 
     # unloaded warps are out of window
     case.label()
@@ -487,6 +523,8 @@
         requests.append(traffic.request(warp, lanes, index % 5 == 3, gap=rng.choice([0, 0, 2])))
     case.phase(requests)
     case.cfg_read(REG_ERROR, 0)
+    case.cfg_read(REG_ACCEPTED, case.requests)
+    case.cfg_read(REG_STALLED)
 
     # a descriptor write replaces the entry, upper data bits ignored
     case.label()
@@ -605,11 +643,18 @@
     async_writes = [(index, REG_DESCRIPTOR + 9, (other_old if index % 80 == 20 else other_new).word())
                     for index in (20, 90, 160, 230)]
     case.phase(requests, PHASE_UNTIMED, async_writes=async_writes)
+
+    # the stall cycles of the descriptor writes are checked against the ports by the testbench
+    case.cfg_read(REG_STALLED, 0, 0)
+    case.cfg_write(REG_STALLED, 0x0123_4567)
+    case.cfg_read(REG_STALLED, 0x0123_4567)
     other = Warp(case, 9, other_new, False)
     requests = [traffic.request(other, [rng.randrange(other.window_words()) for _ in range(LANES)], False)
                 for _ in range(6)]
     case.phase(requests)
     case.cfg_read(REG_ERROR, 0)
+    case.cfg_read(REG_ACCEPTED)
+    case.cfg_read(REG_STALLED, 0x0123_4567)
 
     # first request after a core reset finds every warp unloaded
     case.label()
@@ -621,6 +666,8 @@
     case.phase(requests)
     probe = requests[0]
     case.cfg_read(REG_SPLIT, 8)
+    case.cfg_read(REG_ACCEPTED, 2)
+    case.cfg_read(REG_STALLED, 1)
     case.cfg_read(REG_ERROR, 1 << 31 | storm.number << 8 | probe.tag)
     case.descriptor(storm.number, storm.descriptor)
     requests = [traffic.request(storm, [(bank, 2) for bank in range(16)], False),
@@ -690,6 +737,8 @@
         case.phase(requests)
         case.cfg_read(REG_ERROR)
         case.cfg_write(REG_ERROR, 0)
+        case.cfg_read(REG_ACCEPTED, case.requests)
+        case.cfg_read(REG_STALLED)
         if phase_index == 1:
             split = rng.choice([split - 1, split + 1])
             case.cfg_write(REG_SPLIT, split)
@@ -710,6 +759,8 @@
     case.phase(preload_rows(traffic, preload, range(64, 128))
                + preload_rows(traffic, preload_shared, range(224, 256)))
     case.cfg_read(REG_ERROR, 0)
+    case.cfg_read(REG_ACCEPTED, case.requests)
+    case.cfg_read(REG_STALLED)
     case.mark()
     requests = []
     for index in range(240):
diff -ruN -x __pycache__ a/model/operand_store_model.py b/model/operand_store_model.py
--- a/model/operand_store_model.py
+++ b/model/operand_store_model.py
@@ -13,13 +13,17 @@
 TAG_FIFO_DEPTH = 8
 WARPS = 128
 
-IDENTIFICATION = 0x5452_4601
+IDENTIFICATION = 0x5452_4602
 SPLIT_RESET = 8
 SPLIT_MAX = 16
+COUNTER_MAX = 0xFFFF_FFFF
+EVENT_LAG = 3
 
 REG_IDENTIFICATION = 0x00
 REG_SPLIT = 0x01
 REG_ERROR = 0x02
+REG_ACCEPTED = 0x03
+REG_STALLED = 0x04
 REG_DESCRIPTOR = 0x80
 
 
@@ -115,11 +119,54 @@
     return targets, error
 
 
+class RequestCounters:
+    """Accepted requests and stall cycles, each event EVENT_LAG edges behind its port edge."""
+
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.values = {REG_ACCEPTED: 0, REG_STALLED: 0}
+        self.stages = deque([(False, False)] * EVENT_LAG)
+        self.unknown = set()
+
+    def idle(self):
+        return not any(accepted or stalled for accepted, stalled in self.stages)
+
+    def read(self, address):
+        return self.values[address]
+
+    def edge(self, accepted, stalled, loads=None):
+        """One core edge with the events of this port edge; loads (address -> data) act at the same edge."""
+        arriving = self.stages.popleft()
+        self.stages.append((accepted, stalled))
+        for address, data in (loads or {}).items():
+            self.values[address] = data & COUNTER_MAX
+            self.unknown.discard(address)
+
+        # the event that arrives at the edge of a load counts after it
+        for address, event in zip((REG_ACCEPTED, REG_STALLED), arriving):
+            if event:
+                self.values[address] = min(self.values[address] + 1, COUNTER_MAX)
+
+    def add(self, address):
+        """An event that the cycle model does not see, such as a request held through a core reset."""
+        assert self.idle()
+        self.values[address] = min(self.values[address] + 1, COUNTER_MAX)
+
+    def load(self, address, data):
+        """A load at an edge that no event reaches, as when the request port is idle."""
+        assert self.idle()
+        self.values[address] = data & COUNTER_MAX
+        self.unknown.discard(address)
+
+
 class Control:
-    """Core-domain control state: split, descriptors, loaded flags and error status."""
+    """Core-domain control state: split, descriptors, loaded flags, error status and request counters."""
 
     def __init__(self):
         self.descriptors = {}
+        self.counters = RequestCounters()
         self.reset()
 
     def reset(self):
@@ -128,6 +175,7 @@
         self.loaded = set()
         self.error = None
         self.error_unknown = False
+        self.counters.reset()
 
     def descriptor(self, warp):
         return self.descriptors.get(warp, Descriptor())
@@ -138,6 +186,8 @@
         elif address == REG_ERROR:
             self.error = None
             self.error_unknown = False
+        elif address in (REG_ACCEPTED, REG_STALLED):
+            self.counters.load(address, data)
         elif address >= REG_DESCRIPTOR:
             warp = address - REG_DESCRIPTOR
             self.descriptors[warp] = Descriptor.from_word(data & 0xFFF_FFFF)
@@ -153,6 +203,8 @@
                 return 0
             warp, tag = self.error
             return 1 << 31 | warp << 8 | tag
+        if address in (REG_ACCEPTED, REG_STALLED):
+            return self.counters.read(address)
         return 0
 
     def record_error(self, warp, tag):
@@ -318,13 +370,15 @@
 
     def idle(self):
         return (self.input_stage is None and self.descriptor_stage is None and self.dispatch_stage is None
-                and not self.tags and all(partition.empty() for partition in self.partitions))
+                and not self.tags and all(partition.empty() for partition in self.partitions)
+                and self.control.counters.idle())
 
     def edge(self, presented):
         """One core_clk edge; returns (accepted, response loaded into the response register)."""
         self.edges += 1
         hold = self.hold()
         accepted = presented is not None and not hold
+        self.control.counters.edge(accepted, presented is not None and hold)
 
         # merge
         response = None
diff -ruN -x __pycache__ a/model/test_operand_store_model.py b/model/test_operand_store_model.py
--- a/model/test_operand_store_model.py
+++ b/model/test_operand_store_model.py
@@ -2,8 +2,9 @@
 import unittest
 
 from operand_store_model import (
-    IDENTIFICATION, LANES, REG_DESCRIPTOR, REG_ERROR, REG_IDENTIFICATION, REG_SPLIT,
-    Control, Descriptor, Memory, Pipeline, Request, physical_address, run_phase, storage_location,
+    COUNTER_MAX, EVENT_LAG, IDENTIFICATION, LANES, REG_ACCEPTED, REG_DESCRIPTOR, REG_ERROR, REG_IDENTIFICATION,
+    REG_SPLIT, REG_STALLED, Control, Descriptor, Memory, Pipeline, Request, RequestCounters, physical_address,
+    run_phase, storage_location,
 )
 
 
@@ -140,5 +141,62 @@
         self.assertEqual(pipeline.control.error, (0, 0))
 
 
+
+class Counters(unittest.TestCase):
+    def test_identification_and_map(self):
+        control = Control()
+        self.assertEqual(IDENTIFICATION & 0xFF, 0x02)
+        for address in (REG_ACCEPTED, REG_STALLED):
+            self.assertEqual(control.read(address), 0)
+            control.write(address, 0xFFFF_FFF0)
+            self.assertEqual(control.read(address), 0xFFFF_FFF0)
+        for address in (0x05, 0x7F):
+            control.write(address, 0xFFFF_FFFF)
+            self.assertEqual(control.read(address), 0)
+        control.reset()
+        self.assertEqual(control.read(REG_ACCEPTED), 0)
+        self.assertEqual(control.read(REG_STALLED), 0)
+
+    def test_lag_and_saturation(self):
+        counters = RequestCounters()
+        counters.load(REG_ACCEPTED, COUNTER_MAX - 1)
+        for _ in range(EVENT_LAG):
+            counters.edge(True, False)
+        self.assertEqual(counters.read(REG_ACCEPTED), COUNTER_MAX - 1)
+        counters.edge(False, True)
+        self.assertEqual(counters.read(REG_ACCEPTED), COUNTER_MAX)
+        for _ in range(EVENT_LAG + 1):
+            counters.edge(False, False)
+        self.assertEqual(counters.read(REG_ACCEPTED), COUNTER_MAX)
+        self.assertEqual(counters.read(REG_STALLED), 1)
+
+    def test_event_at_the_load_edge_counts_after_it(self):
+        for value, after in ((5, 6), (COUNTER_MAX, COUNTER_MAX)):
+            counters = RequestCounters()
+            counters.edge(True, True)
+            counters.edge(False, False)
+            counters.edge(False, False)
+            counters.edge(False, False, loads={REG_ACCEPTED: value, REG_STALLED: 0})
+            self.assertEqual(counters.read(REG_ACCEPTED), after)
+            self.assertEqual(counters.read(REG_STALLED), 1)
+
+    def test_event_before_the_load_edge_is_overwritten(self):
+        counters = RequestCounters()
+        counters.edge(True, False)
+        for _ in range(EVENT_LAG):
+            counters.edge(False, False)
+        counters.edge(False, False, loads={REG_ACCEPTED: 9})
+        self.assertEqual(counters.read(REG_ACCEPTED), 9)
+
+    def test_stalls_of_conflicts(self):
+        pipeline = flat_pipeline(1)
+        requests = [request(conflict(3, 4)) for _ in range(8)]
+        timings, _ = run_phase(pipeline, requests)
+        presented = timings[-1].accept + 1
+        self.assertEqual(pipeline.control.read(REG_ACCEPTED), 8)
+        self.assertEqual(pipeline.control.read(REG_STALLED), presented - 8)
+        self.assertGreater(pipeline.control.read(REG_STALLED), 0)
+
+
 if __name__ == "__main__":
     unittest.main()
