=========================
Operand store interface
=========================

The operand store has a request port and a valid-only response port on ``core_clk``, a control port on
``cfg_clk``, the pass-through bus on ``core_clk``, and clock, reset and scan ports. Every port is sampled and driven
at the rising edge of its clock. Cycle counts below are rising edges of ``core_clk``, and E0 to E7 are the pipeline
edges of *Tapaculo-RF design plan*, section Pipeline.

Two revisions are specified. Revision 1.1 adds two request counters to the control registers and raises the
revision number in the identification register (see Identification). Everything else is the same in release 1.0
and revision 1.1, and the rows and sections that apply to one revision alone say so.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 16 7 9 11 57

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.2 GHz (833 ps); the layout also serves 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - control clock, 125 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - request present
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - store can accept a request
   * - ``req_write``
     - in
     - 1
     - ``core_clk``
     - 1 for a write, 0 for a read
   * - ``req_shared``
     - in
     - 1
     - ``core_clk``
     - 1 for shared space, 0 for registers
   * - ``req_warp``
     - in
     - 7
     - ``core_clk``
     - warp, 0 to 127
   * - ``req_tag``
     - in
     - 8
     - ``core_clk``
     - tag, returned with the response
   * - ``req_mask``
     - in
     - 16
     - ``core_clk``
     - lane mask, bit l for lane l
   * - ``req_addr``
     - in
     - 16 x 13
     - ``core_clk``
     - word offset of lane l in ``req_addr[13l+12:13l]``
   * - ``req_wdata``
     - in
     - 16 x 64
     - ``core_clk``
     - write data of lane l in ``req_wdata[64l+63:64l]``
   * - ``rsp_valid``
     - out
     - 1
     - ``core_clk``
     - response present, one cycle for each response
   * - ``rsp_tag``
     - out
     - 8
     - ``core_clk``
     - tag of the response
   * - ``rsp_rdata``
     - out
     - 16 x 64
     - ``core_clk``
     - read data of lane l in ``rsp_rdata[64l+63:64l]``
   * - ``pt_in_valid``, ``pt_in_tag``, ``pt_in_data``
     - in
     - 1, 8, 256
     - ``core_clk``
     - tensor engine result bus, south edge
   * - ``pt_out_valid``, ``pt_out_tag``, ``pt_out_data``
     - out
     - 1, 8, 256
     - ``core_clk``
     - the same bus two cycles later, north edge
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - control request level
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - control acknowledge level, registered
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, registered
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - both
     - scan chain outputs, driven low in the RTL and stitched in the layout

Requests and responses
======================

A request is accepted at a rising edge of ``core_clk`` at which ``req_valid`` and ``req_ready`` are both high. The
store samples the request fields only at that edge, so ``req_valid`` and the fields may change in any other cycle.
``req_ready`` does not depend on ``req_valid``. It is low while a partition's queue is full, for one cycle for each
descriptor write, and during core reset (see Resets).

Every accepted request, read or write, gets exactly one response, in acceptance order, carrying its tag. Tags are
returned as given and need not be unique. A response is a cycle in which ``rsp_valid`` is high, and responses can
follow in consecutive cycles. The port has no ready. A write response carries zero data. A read response carries
the addressed word on every served lane and zero on every other lane. ``rsp_tag`` and ``rsp_rdata`` hold the last
response while ``rsp_valid`` is low and are undefined before the first response. ``rsp_valid`` is 0 after core reset.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - latency (sample edge - acceptance edge)
   * - read or write without bank conflict, all queues empty
     - 7 cycles (response register loaded at E6, sampled at E7)
   * - limit without bank conflict
     - at most 10 cycles
   * - a partition's busiest bank has k distinct rows for the request
     - that partition needs k - 1 more cycles, which delay this response and may delay later ones

The exact cycle of every response follows from the rules in *Tapaculo-RF design plan*, sections Pipeline and Bank
partition, which the reference model carries out. A request waits for the extra rows of the requests ahead of it.

Without bank conflicts the store accepts one request per cycle. Each further row in a bank costs that partition
one cycle. At ``QUEUE_DEPTH`` = 2 a single such cycle does not lower ``req_ready``.

Addressing
==========

For lane l, o is the lane's 13-bit word offset and s is ``SPLIT``. The descriptor fields are those of the request's
warp (see Control registers). Register sizes and bases are in rows of 16 words, and shared sizes and bases in steps
of 4 KB (512 words).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - register access (``req_shared`` = 0)
     - shared access (``req_shared`` = 1)
   * - window check
     - o < 16 x ``reg_size``
     - o < 512 x ``sh_size``
   * - physical address
     - phys = 16 x ``reg_base`` + o
     - phys = 512 x s + 512 x ``sh_base`` + o
   * - region check
     - phys < 512 x s
     - phys < 8,192

The physical address keeps its carries and is compared in full. A sum past 8,191 is out of region and is never
wrapped.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - lane
     - outcome
   * - ``req_mask[l]`` = 0 (masked off)
     - not accessed, reads zero, write data ignored, never an error
   * - ``req_mask[l]`` = 1, warp loaded, both checks pass
     - served
   * - ``req_mask[l]`` = 1 otherwise (error lane)
     - not accessed, reads zero, nothing written, error recorded (see Error status)

A warp is unloaded after core reset until its descriptor is written, so every masked-in lane of a request to an
unloaded warp is an error lane. ``SPLIT`` = 0 leaves no register region and ``SPLIT`` = 16 no shared region, and a
size of 0 leaves an empty window. A request with error lanes is answered like any other.

The swizzle gives the bank from the physical address. With row = ``phys[12:4]``, bank = ``phys[3:0]`` XOR x.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - swizzle mode
     - x
   * - 0
     - 0
   * - 1
     - ``row[3:0]``
   * - 2
     - ``row[4:1]``
   * - 3
     - ``row[5:2]``

A stored word is identified by its row and swizzled bank. Within one request, two lanes reach the same word only
with the same physical address. Warps with different swizzle modes can reach the same word at different physical
addresses, and the rules of Requests that meet apply to them as well.

Two cases show the carries.

#. ``SPLIT`` = 8, register base 500 and size 20, a lane offset in row 15 (o = 240 + c, c = 0 to 15). The window
   check passes (o < 320). The sum is 8,000 + 240 + c = 8,240 + c, row 515, which is out of the register region
   (8,240 is not below 4,096) and past the last row. The lane is an error lane and row 3 (515 - 512) is never
   accessed.
#. ``SPLIT`` = 8, shared window base 15 and size 2, a lane offset in row 40 (o = 640 + c). The window check passes
   (o < 1,024). The sum is 4,096 + 7,680 + 640 + c = 12,416 + c, row 776, which passes 8,191 and is out of region.
   The lane is an error lane and row 264 (776 - 512) is never accessed.

Control port
============

The control port is a four-phase handshake on ``cfg_clk``.

#. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and keeps all four stable
   while ``cfg_req`` is high.
#. The store performs the access in the core domain and raises ``cfg_ack``. For a read, ``cfg_rdata`` holds the read
   data while ``cfg_ack`` is high.
#. The host lowers ``cfg_req``.
#. The store lowers ``cfg_ack`` once the crossing to the core is idle again.
#. The fields may change only while ``cfg_req`` and ``cfg_ack`` are both 0, and the next access starts only then.

The access crosses to ``core_clk`` and back through two-stage synchronizers. At the rated clocks and without a
reset, ``cfg_ack`` rises at the 3rd ``cfg_clk`` edge after the edge that first samples ``cfg_req`` high, and falls at
the 3rd after the edge that first samples it low. Each is one edge later when the acknowledge's first synchronizer
stage goes metastable. An access held through a reset is acknowledged within 9 ``cfg_clk`` periods after the later
reset port rises. ``cfg_ack`` and ``cfg_rdata`` are registered. ``cfg_rdata`` holds the data of the last read, a
write leaves it unchanged, and cfg reset sets it to 0. Every access is acknowledged, including writes that are
ignored. A descriptor write takes the descriptor SRAM for one core cycle, in which ``req_ready`` is low. It is
performed also while the store holds a request: its cycle of ``req_ready`` low then falls inside the hold, and the
held request keeps the descriptor it read at its E1.

Control registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 12 40

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - identification
     - read
     - constant
     - see Identification
   * - 0x01
     - ``SPLIT``
     - read, write
     - 8
     - bits 4:0, other bits read 0. A write stores ``cfg_wdata[4:0]``, or 16 for values 17 to 31.
   * - 0x02
     - error status
     - read, write clears
     - 0
     - bit 31 valid, bits 14:8 warp, bits 7:0 tag, other bits 0. A write of any data clears it.
   * - 0x03
     - accepted requests (revision 1.1)
     - read, write loads
     - 0
     - see Request counters
   * - 0x04
     - stall cycles (revision 1.1)
     - read, write loads
     - 0
     - see Request counters
   * - 0x05 to 0x7F (release 1.0: 0x03 to 0x7F)
     - none
     -
     -
     - read 0, writes ignored
   * - 0x80 to 0xFF
     - descriptor of warp ``cfg_addr`` - 0x80
     - write
     - unloaded
     - a write stores ``cfg_wdata[27:0]`` and marks the warp loaded, a read returns 0

``SPLIT``, the error status, the loaded flags and the request counters are reset by core reset. Descriptor contents
are not reset.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 8:0
     - ``reg_base``
     - register base, in rows
   * - 17:9
     - ``reg_size``
     - register window size, in rows
   * - 21:18
     - ``sh_base``
     - shared window base within the shared region, in 4 KB steps
   * - 25:22
     - ``sh_size``
     - shared window size, in 4 KB steps
   * - 27:26
     - mode
     - swizzle mode, 0 to 3
   * - 31:28
     -
     - ignored

Identification
--------------

Register 0x00 is constant, and writes to it are ignored. Its upper 24 bits read 0x545246 in every release. The low
byte is the revision number, which is raised by every release that changes what is seen at the ports or registers,
and by no other. A metal ECO that changes the function therefore raises it, and that release's own testbench patch
expects the new value.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - release
     - change seen at the ports or registers
     - register 0x00
   * - 1.0
     -
     - 0x5452_4601
   * - 1.1
     - request counters
     - 0x5452_4602
   * - 1.2, 1.3, 1.4
     - none
     - 0x5452_4602

Each bit of the low byte comes from a bit cell of its own, ``u_control_core.u_revision.g_bit[N].u_bit`` for bit N.
A bit cell is a tie-high cell (``u_high``) and a tie-low cell (``u_low``) side by side, of which one drives the
bit into the read multiplexer while the output of the other is left open. Synthesis and layout must keep both cells
of every pair. A metal ECO changes a bit by moving the bit's net from one cell of its pair to the other, which
changes metal and via layers only.

Error status
------------

The error status records the warp and tag of the first request, in acceptance order, with at least one error lane
since the last clear or core reset. Later errors leave it unchanged. It is recorded at the request's address stage
(the edge at which the dispatch register takes the request, E2 when the store is not holding). A write to 0x02
clears it, and an error at the same core edge as the clear is recorded and kept, also when the status was valid.

Seen from the ports, an error of a request answered before ``cfg_req`` rose for the clearing write is cleared.
After the clear, the first request accepted after ``cfg_ack`` rose with an error lane is recorded, unless a request
still in flight during the clear was recorded first.

Request counters
----------------

Revision 1.1 counts two events at the request port. An accepted request is a rising edge of ``core_clk`` at which
``req_valid`` and ``req_ready`` are both high, and a stall cycle is a rising edge at which ``req_valid`` is high and
``req_ready`` is low. Register 0x03 counts accepted requests and register 0x04 stall cycles, whatever holds
``req_ready`` low: a full partition queue after bank conflicts, the cycle of a descriptor write, or the end of a
core reset (see below). Release 1.0 has neither register.

Both counters are 32 bits wide and saturate, so a counter at 0xFFFF_FFFF stays there and never wraps. A read
returns all 32 bits. A write loads the counter with all 32 bits of ``cfg_wdata``, so a write of 0 clears it. For
this the control port carries ``cfg_wdata[31:28]`` to the core as well, and a descriptor write still ignores these
bits.

An event is added to its counter N = 3 edges after the port edge at which it happens, so an event at port edge e
reaches the counter at edge e + 3. A read or a load acts at the core edge p at which the core performs the control
access. Edge p lies after ``cfg_req`` rises and before ``cfg_ack`` rises. The number of edges from ``cfg_req`` to p
depends on the phase of the two clocks, and in silicon on whether a synchronizer stage goes metastable, but not on
the address or the direction of the access. For a descriptor write, p is the edge at which ``req_ready`` is sampled
low for it.

* A read returns the count as it stands before edge p. It holds every event up to port edge p - 4 and none from
  port edge p - 3 on.
* A load sets the counter to ``cfg_wdata`` at edge p. An event that reaches the counter at that edge (port edge
  p - 3) is counted after the load, so the counter becomes ``cfg_wdata`` + 1, or stays at 0xFFFF_FFFF when that
  value was loaded. Events of later port edges are added to the loaded value.

Seen from the ports, this gives a window like that of the error status.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event
     - read
     - load
   * - at a port edge followed by at least N more ``core_clk`` edges before ``cfg_req`` rises
     - in the value read
     - overwritten
   * - at a port edge after ``cfg_ack`` rose
     - not in the value read
     - counted after the load
   * - any other
     - either
     - either

When ``req_valid`` has been low at the last N + 1 = 4 edges of ``core_clk`` before ``cfg_req`` rises and stays low
until ``cfg_ack`` rises, no event falls in the window. A read then returns the exact count and a load leaves exactly
``cfg_wdata``.

Core reset sets both counters to 0 at the edge at which the synchronized reset acts (the 3rd after ``core_rst_n``
falls, see Core reset timing) and drops every event still on its way to them. No event is counted while the
synchronized reset is active, up to the 2nd edge after ``core_rst_n`` rises. At the next edge ``req_ready`` is
still low, because the run flag is set at that edge, so a request held through the reset counts exactly one stall
cycle and is accepted and counted at the edge after. A cfg reset alone changes neither counter nor the events on
their way, and counting goes on through it. A control access in the first cycle after either reset behaves as in
release 1.0.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - lanes of one write on the same word
     - the data of the highest such lane is stored
   * - lanes of one read on the same word
     - every such lane receives the word, in the same response
   * - read accepted after a write to the same word
     - the read returns the write's data
   * - write accepted after a read of the same word
     - the read returns the data from before the write
   * - two writes to the same word
     - the data of the later accepted write remains
   * - lanes that conflict in a bank (same bank, different rows)
     - served in later cycles, responses still in acceptance order
   * - descriptor, loaded flag or ``SPLIT`` changed while requests are in flight
     - see below
   * - error status cleared while requests with error lanes are in flight
     - see Error status
   * - descriptor write while requests arrive
     - ``req_ready`` is low for one core cycle, no request is lost or reordered
   * - control access during a reset of either domain
     - see Resets
   * - request counter read or loaded while requests arrive (revision 1.1)
     - see Request counters

A request reads its descriptor, its warp's loaded flag and ``SPLIT`` once, at its E1. E1 is the first rising edge
after acceptance at which ``req_ready`` is sampled high, which is E0 + 1 unless the store is holding. Later control
writes do not change a request past its E1.

* A request whose E1 comes after ``cfg_ack`` rose for a control write uses the new value. This includes every
  request accepted after ``cfg_ack`` rose.
* A request whose E1 comes before ``cfg_req`` rose uses the old value.
* For a request whose E1 falls between, either value may be used.

Pass-through
============

``pt_out_valid``, ``pt_out_tag`` and ``pt_out_data`` at rising edge n + 2 equal ``pt_in_valid``, ``pt_in_tag`` and
``pt_in_data`` at rising edge n, exactly two cycles later, with no ready and no stall. ``pt_out_tag`` and
``pt_out_data`` hold the last valid transfer while ``pt_out_valid`` is 0. The stations have no reset, so
``pt_out_valid`` is defined from the second rising edge of ``core_clk`` on, once ``pt_in_valid`` is driven, and
``pt_out_tag`` and ``pt_out_data`` from the first valid transfer on. No reset changes the bus or its delay.

Resets
======

Both resets are active low, asserted asynchronously at the ports and synchronized by two stages in their own
domain. Each synchronized reset also crosses into the other domain. Both clocks run during reset.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - state
     - core reset alone
     - cfg reset alone
   * - requests in flight
     - lost, with no response. Any lane of a write in flight may or may not be stored.
     - unchanged
   * - ``rsp_valid``
     - 0
     - unchanged
   * - ``req_ready``
     - low from the first cycle of the synchronized reset until the run flag is set at the first edge after it
       ends
     - unchanged
   * - ``SPLIT``, error status, loaded flags
     - 8, cleared, every warp unloaded
     - unchanged
   * - request counters (revision 1.1)
     - 0, see Request counters
     - unchanged, counting goes on
   * - descriptor and bank SRAM contents
     - kept
     - kept
   * - control access
     - see Control access and reset
     - ended, ``cfg_ack`` = 0, ``cfg_rdata`` = 0
   * - pass-through
     - unaffected
     - unaffected

With both resets together each has the effects above, and the control port starts no access until both have ended.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - reset
     - minimum length
     - reason
   * - ``core_rst_n``
     - 5 ``cfg_clk`` periods (40 ns)
     - The cfg side must see the core reset and lower its request level, and the low level must reach the core
       before the core leaves reset, or the core performs an acknowledged access again. At worst this takes 4
       ``cfg_clk`` and 6 ``core_clk`` periods: 3 ``core_clk`` periods through the core synchronizer, 3 ``cfg_clk``
       periods into ``cfg_clk`` with a metastable first stage, one to the edge that lowers the level and 3
       ``core_clk`` periods back into the core. The core leaves reset at least 2 ``core_clk`` periods after the
       port rises, so 4 ``cfg_clk`` and 4 ``core_clk`` periods are needed: 36 ns at 1.0 ns and 35.3 ns at 833 ps.
       Three ``cfg_clk`` periods (24 ns) are too short.
   * - ``cfg_rst_n``
     - 3 ``cfg_clk`` periods (24 ns)
     - The low level must be present at two ``cfg_clk`` edges, so that the synchronizer takes it even when its
       first stage goes metastable at the first edge. Three periods give this at any phase, with one to spare.

Core reset timing
-----------------

Counted in rising edges of ``core_clk`` after the port changes, with one edge more in silicon when the first
synchronizer stage goes metastable:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - event
     - edge
   * - ``core_rst_n`` falls: synchronized reset asserted, ``req_ready`` low
     - after the 2nd
   * - core logic reset (requests accepted up to the 2nd edge are lost)
     - at the 3rd
   * - ``core_rst_n`` rises: synchronized reset ends
     - after the 2nd
   * - run flag set, ``req_ready`` high
     - after the 3rd
   * - first request can be accepted
     - at the 4th

Cfg reset timing
----------------

``cfg_ack`` and ``cfg_rdata`` are cleared at the 3rd ``cfg_clk`` edge after ``cfg_rst_n`` falls, one edge later
when the first synchronizer stage goes metastable. At the edges before, the port runs on, and an access may still be
acknowledged there, even after the host has lowered ``cfg_req``. Once ``cfg_rst_n`` is low, the host may lower
``cfg_req`` at any time.

Control access and reset
------------------------

* The cfg side starts an access only when neither reset is seen, and the core performs one only when it is out of
  reset and does not see the cfg reset. ``cfg_ack`` never rises for an access that the core has not performed.
* An access is completed when the cfg side sees its acknowledge before it sees the core reset. This is certain when
  the core performed the access at least one ``cfg_clk`` period before ``core_rst_n`` fell. A completed access is
  acknowledged even if core reset has begun since, and ``cfg_ack`` then stays high until ``cfg_req`` falls, through
  the core reset. A read acknowledged this way returns the data read before the reset, because the core's
  read-data register has no reset.
* An access that the core performed later, or after ``core_rst_n`` fell, may instead be performed again once both
  resets have ended, and acknowledged then. Its first performance is cleared by the reset like any other state,
  but a descriptor write still had its cycle of ``req_ready`` low. An access that the core had not performed when
  core reset began is performed once both resets have ended. Either happens while the host still holds
  ``cfg_req`` and the fields.
* The host gets exactly one acknowledge, for an outcome that is one order of events: the access before the reset
  and cleared by it, or the access after the reset. No acknowledged access is performed again, and every register
  write gives the same state when performed twice.
* A completed write is subject to a later core reset like any other state. A descriptor stays in its SRAM, but the
  warp is unloaded until its descriptor is written again.
* A cfg reset ends an access in flight, which may or may not have been performed in the core. If the host still
  holds ``cfg_req`` once both resets have ended, the access is performed, possibly a second time, and acknowledged.

Partition ports
===============

Each ``bank_partition`` has the following ports. Its parameter ``QUEUE_DEPTH_P`` is the queue depth.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 60

   * - name
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - the top's synchronized core reset, used synchronously
   * - ``req_valid``
     - in
     - 1
     - request dispatched at this edge
   * - ``req_write``
     - in
     - 1
     - 1 for a write
   * - ``req_lane_mask``
     - in
     - 16
     - lanes that this partition serves, already checked
   * - ``req_bank``
     - in
     - 16 x 2
     - bank inside the partition for each lane
   * - ``req_row``
     - in
     - 16 x 9
     - row for each lane
   * - ``req_wdata``
     - in
     - 16 x 64
     - write data for each lane
   * - ``req_stall``
     - out
     - 1
     - queue full, registered
   * - ``rsp_valid``
     - out
     - 1
     - output FIFO head complete, registered
   * - ``rsp_rdata``
     - out
     - 16 x 64
     - head data, lanes not served here forced to zero
   * - ``rsp_pop``
     - in
     - 1
     - head taken at this edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

``req_valid`` is high for one cycle for each request, and the top keeps it low while any partition's ``req_stall``
is high, so a partition never receives a request while its own queue is full. A request with no lane in this
partition is still taken and leaves one empty FIFO entry. ``rsp_pop`` is high only while all four ``rsp_valid``
flags are high, and ``rsp_rdata`` is used only then. A request taken at edge e first issues at e + 1 and, without a
bank conflict and with room in the FIFO, raises ``rsp_valid`` after e + 2.
