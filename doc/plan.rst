=========================
Tapaculo-RF design plan
=========================

Tapaculo-RF is the register and shared-memory operand store of one accelerator compute core, built in ASAP7 for
1.2 GHz (833 ps, revision 1.3), and the same layout serves 1.0 GHz. It holds 64 KB as 8,192 words of 64 bits in 32 SRAMs of 256 x 64 bits (``fakeram_256x64``), grouped as 16
banks of 512 words in four identical bank partitions. It accepts one 16-lane request per cycle and returns 16 x 64
bits with the request's tag. The top level holds the request pipeline, two descriptor SRAMs of 64 x 28 bits
(``fakeram7_64x28``) for 128 warps, the response merge, a control port on its own clock and the tensor engine's
pass-through bus. The ports, the registers and all behaviour seen at them are specified in *Operand store
interface*.

Status
======

The RTL is frozen at its state in commit 684b4d1, and with it the outlines:

.. list-table::
   :header-rows: 1

   * - outline
     - size (um)
     - area (um²)
   * - partition (``bank_partition``)
     - 188.352 x 104.76
     - 19,731.76
   * - die (``operand_store``)
     - 390.852 x 301.86
     - 117,982.58

From the freeze on, a change to ``rtl/`` needs a reason from a report, a review case or a failing test, and its
commit names that reason. The outlines change only with the RTL.

Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - commit
     - change
     - reason
   * - b682b65
     - the RTL checks of the queue, output FIFO, partition and merge start once reset has been seen at an edge;
       the netlists are unchanged
     - the top's gate-level runs from random starts (run R11, gatesim), see Resets
   * - 8680eb8
     - revision 1.1 folded into the sources: the request counters, their event stages and the wider control data
     - the released function of revision 1.1 (section Revision 1.1)
   * - 86052c6
     - a clock gate in front of each bank SRAM, enabled by its chip enable
     - the workload power report of run R26: each SRAM's clock pin takes 2.69 mW at every edge, enabled or not
       (section Revision 1.2)

The release build (runs R21 and R22, commit 480162d) has these outlines, the placed size of section Placed cells
(163,374 cells) and the margins given in *Operand store release notes*, section Release 1.0. Both levels were built
from an empty build folder and judged by the sign-off command in a whole run and a release run, with the project's
layout checks and its IR check. Both levels are signed off; the top's static IR drop is 0.59% (VDD) and 0.60%
(VSS) against 1.5% with the grid of the Power section (run R20). Not run: a DRC of the die's other windows than the
248 the command draws, and timing of the SRAMs with other than their typical views.

Revision 1.1 (section Revision 1.1) is built from release 1.0 by its ECO; its closing build (runs R24 and R25,
commit 0b298d2) passes sign-off and the release bars with the partition, and leaves the release's outlines as
they are.

Revision 1.2 (section Revision 1.2) has revision 1.1's function in its sources and a new implementation of both
levels in the same outlines. Its closing build (runs R28 and R29, commit 8fae1fa) passes sign-off and the release
bars at both levels and meets the revision's bounds on placed cells and power.

Revision 1.3 (section Revision 1.3) is the 1.2 GHz speed grade of revision 1.2's function, in the same outlines. Its
closing build (runs R32 and R33, commit 24a74b5) passes sign-off and the release bars at both levels at 833 ps, meets
the revision's bounds on cells and power, and passes every timing check at 1,000 ps as well.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module
     - ``operand_store``
   * - partition module
     - ``bank_partition``, placed as ``u_partition0`` (NW), ``u_partition1`` (NE), ``u_partition2`` (SW) and
       ``u_partition3`` (SE)
   * - constants
     - ``operand_store_pkg`` (``LANES`` 16, ``WORD_BITS`` 64, ``OFFSET_BITS`` 13, ``WARP_BITS`` 7, ``TAG_BITS`` 8,
       ``QUEUE_DEPTH`` 2)
   * - SRAM wrappers
     - ``bank_sram`` (``fakeram_256x64``), ``descriptor_sram`` (``fakeram7_64x28``)
   * - cell wrappers
     - ``clock_gate`` (``ICGx2_ASAP7_75t_L``), ``sync_cell`` (two flops)
   * - clocks
     - ``core_clk`` (1.0 ns), ``cfg_clk`` (8.0 ns, asynchronous to ``core_clk``)
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``, active low, asserted asynchronously at the ports
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` = 1)

``QUEUE_DEPTH`` is the request-queue depth of a partition. It may be 1 or 2 and is planned at 2. The partition
takes it as its parameter ``QUEUE_DEPTH_P``.

Address map
===========

A physical word address has 13 bits, the row (``phys[12:4]``) and the unswizzled bank (``phys[3:0]``). A row is 16
words, one in each bank. ``SPLIT`` divides the rows into a register region, rows 0 to 32 x ``SPLIT`` - 1, and a
shared region above it, in steps of 4 KB (32 rows). The window and region checks and the swizzle are defined in
*Operand store interface*, section Addressing. The swizzled bank and the row select the storage as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits
     - selects
   * - ``bank[3:2]``
     - partition
   * - ``bank[1:0]``
     - bank inside the partition
   * - ``row[8]``
     - one of the bank's two SRAMs
   * - ``row[7:0]``
     - SRAM address

Warps 0 to 63 have their descriptors in descriptor SRAM 0 and warps 64 to 127 in SRAM 1, at address ``warp[5:0]``,
so each request reads one SRAM. A flop for each warp marks its descriptor as loaded.

Pipeline
========

E0 is the rising edge of ``core_clk`` at which ``req_valid`` and ``req_ready`` are both high. The table gives the
edges of a request that meets no bank conflict and no hold.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - edge
     - loaded
     - action
   * - E0
     - input register (IN)
     - request accepted at the west end of the arm
   * - E1
     - stage S1
     - request fields, descriptor SRAM read with the warp, loaded flag and ``SPLIT`` sampled
   * - E2
     - dispatch register (D)
     - address-stage results: lane masks per partition, bank and row per lane, error status set
   * - E3
     - partition service register or queue
     - one-cycle crossing along the arm, tag pushed into the tag FIFO
   * - E4
     - SRAM inputs
     - first issue: per-bank grant, SRAM read or write, output FIFO entry reserved
   * - E5
     - output FIFO
     - read data through the read crossbar, entry complete
   * - E6
     - response register
     - all four FIFO heads complete, OR of the heads and tag FIFO head loaded, heads popped
   * - E7
     -
     - response sampled by the requester

The conflict-free read latency is therefore 7 cycles, against the specification's limit of 10. If the path from the
arbiter to the SRAM inputs does not close, one register stage in front of the SRAMs is allowed, which makes it 8
cycles and needs one more output FIFO entry. The replay loop (pending mask to grants to next pending mask) closes in
one cycle and is never pipelined.

The hold is the OR of the four partitions' registered ``req_stall`` flags. While it is high no top stage (IN, S1, D)
advances, ``req_ready`` is low and no partition sees ``req_valid``. A descriptor write by the control port holds IN
alone for one cycle, in which S1 receives a bubble and ``req_ready`` is low.

Units
=====

Request input and descriptor stage
----------------------------------

The input register, the descriptor SRAMs, the address stage, the dispatch register, the response register and the
tag FIFO sit at the west end of the horizontal arm, next to the request and response pins. At E1 the request reads
the descriptor SRAM of its half of the warps and samples the warp's loaded flag and ``SPLIT``. The SRAM output is
valid only in the cycle after the read, and a control write changes it. The address stage therefore uses the SRAM
output in that cycle and, while S1 is held, a 28-bit holding register loaded in that cycle. A held request never
reads the SRAM a second time, so each request uses the values of its single E1 read.

A descriptor write takes the SRAM for one core cycle. The input register holds in that cycle and ``req_ready`` is
low, so the request waiting in IN reads one cycle later.

Address stage
-------------

For each lane the address stage checks the offset against the warp's window, adds the register base or the shared
region start and window base with all carries kept, checks the full sum against its region, applies the warp's
swizzle and splits the result into partition, local bank and row. A lane is served when it is masked in, the warp is
loaded and both checks pass. A masked-in lane that is not served is an error lane, which is not accessed and reads
zero. The first request with an error lane sets the sticky error status at E2. The dispatch register holds four lane
masks of 16 bits (one for each partition), 16 local banks, 16 rows, the write data and the write flag.

Flow control
------------

``req_ready`` is ``run & ~reset & ~hold & ~descriptor_write``, where ``run`` is a registered flag that core reset
clears and the first edge after the synchronized reset ends sets. A partition registers ``req_stall`` when its
queue will be full after the current edge. Each partition sees ``req_valid`` as the dispatch valid and not the hold,
so a hold stops all four partitions together and no partition takes a request twice or alone. The stall OR and the
merge AND sit at the crossing of the arms, within about 50 um of the four partitions' flow-control pins, because
each is a one-cycle round trip from partition flops to partition flops (see Partition port budgets).

Bank partition
--------------

A partition holds a service register S, a request queue Q of ``QUEUE_DEPTH`` entries in order, four bank arbiters,
a write crossbar (16 lanes to 4 banks), a read crossbar (4 banks to 16 lanes), 8 SRAMs as four banks of two, and an
output FIFO of ``FIFO_DEPTH`` entries. S holds a valid flag, the pending lane mask, each lane's bank, row and write
data, the write flag and a reserved flag. A FIFO entry holds 16 x 64 bits of data, a valid bit for each lane and a
complete flag. ``fifo_count``, the number of reserved entries, is registered.

At every edge the partition does the following, deciding from registered state only:

#. It issues when S is valid and either S has reserved its entry or ``fifo_count < FIFO_DEPTH``.
#. On issue, each bank takes the pending lanes that address it, makes the lowest of them the leader and grants every
   one on the leader's row. The SRAM that the leader's ``row[8]`` selects is read, or written with the data of the
   highest granted lane. Granted lanes leave the pending mask. A request with no pending lane in this partition
   still issues once. The first issue of a request reserves the entry at the FIFO tail.
#. The request is done when nothing is left pending after the issue. A free S (empty or done) takes the queue head,
   or else the incoming request, or else becomes empty. An incoming request that does not enter S is pushed into Q.
#. ``req_stall`` is loaded with whether Q holds ``QUEUE_DEPTH`` entries after the edge.
#. Read lanes granted at edge g are written into their entry at g + 1 through the read crossbar, which sets their
   valid bits. The entry becomes complete at g + 1 after its last issue edge g, also for writes and for requests
   with no lane here.
#. ``rsp_valid`` is the head's complete flag. ``rsp_rdata`` is the head's data with every lane whose valid bit is 0
   forced to zero. An edge with ``rsp_pop`` frees the head.

A request whose busiest bank in a partition has k distinct rows occupies that partition's S for k cycles (k is at
least 1). The pending mask, the grants and the next pending mask form the replay loop, which closes in one cycle.

The SRAM wrappers are simulated with the project's own models of the two macros (a write replaces the word, read
data follows one cycle after a read), because the kit's models OR writes into the old word or are empty.

Merge and tag FIFO
------------------

``rsp_pop`` is the AND of the four ``rsp_valid`` flags and goes to all four partitions. At an edge with
``rsp_pop`` the response register loads ``rsp_valid`` = 1, the OR of the four heads and the tag FIFO head.
Otherwise it loads ``rsp_valid`` = 0 and the data and tag hold. The tag FIFO has 8 entries, is pushed at dispatch
and is popped by the merge. The response port has no ready.

Control port
------------

The control port is a four-phase request and acknowledge port on ``cfg_clk`` with an 8-bit address and 32-bit data.
``SPLIT``, the error status, the loaded flags and the descriptors live in the core domain. The cfg side holds the
address, write flag and write data in registers without reset and raises a request level (``xreq``). The core side
sees it through ``sync_cell``, performs the access, loads its read-data register and raises an acknowledge level
(``xack``), which the cfg side sees through ``sync_cell`` before it loads ``cfg_rdata`` and raises ``cfg_ack``.
Both levels return to 0 before the next access, so the reset state of either side is idle. The core's read-data
register has no reset and loads only when an access is performed. Each synchronized reset is also synchronized into
the other domain. The rules for an access that meets a reset are in *Operand store interface*, section Resets.

Pass-through
------------

The 256-bit result bus with its valid and 8-bit tag crosses south to north through two stations of top-level flops
at the crossing of the arms. The stations have no reset, their valid flops are not clock-gated, and their data and
tag flops load only with a valid transfer. The delay is two cycles through any reset. The second station's data and
tag flops are clock-gated by the first station's valid flop. The first station's are gated by ``pt_in_valid`` a byte at
a time (revision 1.3), so that each gate drives its eight registers with no buffer between and its clock comes late
enough for an enable that comes straight from the port at 833 ps.

Resets
------

Each reset port passes through a ``sync_cell`` in its own domain, and all logic but the pass-through stations uses
the synchronized reset synchronously, because the ASAP7 scan flops have no asynchronous reset. The partitions get
the top's synchronized core reset. SRAM contents are not reset. The effects of each reset and the minimum lengths
are specified in *Operand store interface*, section Resets.

The reset is asserted by a clock edge, not asynchronously. An asynchronously asserted reset would reach the
synchronous reset logic, the clock-gate enables, the SRAM enables and the loads of registers without reset at any
point of the cycle, so at the edge nearest the port's fall some flops would take the reset and others their next
state, and an SRAM word that reset must keep could be written. With the synchronizer the whole domain enters reset
at one timed edge. From a random power-on state the outputs and the partitions' reset are therefore arbitrary for
the first two edges after power-on, until the synchronizer has passed the reset. The RTL checks (assertions in the
queue, the output FIFO, the partition and the merge) start only after reset has been seen at an edge, and the
testbench judges no output before then.

Scan and clock gating
---------------------

The design has full scan in 40 chains with no chain mixing clocks. Top chains are 0 to 7, of which chain 7 holds
the ``cfg_clk`` flops (under 100) and is exempt from balance. Partition p has chains 8 + 8p to 15 + 8p. The other
seven top chains, and the eight of each partition, lie within 10% of their own mean length. The RTL ties
``scan_out`` low and the chains are stitched in the layout. The floorplan check traces each chain and each chain
flop's clock in the layout and holds these rules on the placed partition and on both final layouts. Pipeline registers, queue entries and FIFO entries are
clock-gated by their load enables through ``clock_gate``, whose test enable is ``scan_en``, and so is each bank
SRAM by its chip enable. The pass-through valid flops are not gated.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - quantity
     - planned
     - limit or basis
     - margin
   * - conflict-free read latency
     - 7 cycles
     - at most 10 cycles
     - 3 cycles
   * - throughput without bank conflicts
     - 1,024 bits per cycle
     - one access per cycle
     -
   * - request queue
     - 2 entries
     - 1 or 2
     -
   * - output FIFO
     - 4 entries
     - ``QUEUE_DEPTH`` + 2
     -
   * - tag FIFO
     - 8 entries
     - at most 7 in use
     - 1 entry
   * - partition outline
     - 182.5 x 100 um
     - 54% utilization
     - recomputed at synthesis
   * - arm height
     - 90 um
     - about 2,430 wires at 27.2 per um
     - about 20 wires
   * - die
     - 377 x 290 um
     - 1.3 : 1
     -
   * - west pin field
     - 67 um
     - within the 90 um arm
     - 23 um
   * - core clock insertion
     - 450 ps
     - at most 600 ps
     - 150 ps
   * - static IR drop
     - 1.0% partition, 1.5% top
     - 2.5% per rail
     -

Latency and throughput
----------------------

The pipeline table gives 7 cycles from E0 to E7, 3 cycles inside the limit of 10, and 8 cycles with a register stage
in front of the SRAMs. One access of 16 x 64 = 1,024 bits per cycle at 1.0 GHz is 1,024 Gb/s, or 128 GB/s. Each
further row in a bank costs that partition one cycle. At ``QUEUE_DEPTH`` = 2 one such cycle is absorbed by the queue
without lowering ``req_ready``, and further ones stall the port. At ``QUEUE_DEPTH`` = 1 every replay cycle stalls
it. Conflict-free traffic stalls at neither depth.

Queue and FIFO depths
---------------------

An output FIFO entry is counted from its first issue edge (E4) to the merge's pop edge (E6). In conflict-free
traffic two entries are counted before every edge, so the next issue needs a third. A partition in replay holds back
the merge while the others go on, and before its registered stall holds the port the others can run ahead of it by
``QUEUE_DEPTH`` - 1 requests, which need as many entries more. The depth is therefore 3 + (``QUEUE_DEPTH`` - 1) =
``QUEUE_DEPTH`` + 2, which is 4 at the planned depth. A register stage in front of the SRAMs keeps every entry
counted one cycle longer and adds one entry. Three entries are the least for conflict-free traffic at full rate,
and the fourth keeps the other partitions issuing while one replays.

Between dispatch and merge a partition holds at most ``QUEUE_DEPTH`` requests in its queue, one in S and
``FIFO_DEPTH`` in its FIFO, counting S's entry once. That is at most 2 + 1 + 4 = 7 requests, or 8 with a register
stage, so the tag FIFO of 8 entries never fills.

Placed cells
------------

The first estimate of 26,000 cells a partition and 17,000 at the top, about 121,000 placed, counted the cells of the
function. The layout adds buffers for the clock trees, the ports, hold and the long wires of the arm. The table
gives every placed cell by class in the final layouts of revision 1.3's closing build (run R32), as ``make
cell-classes`` counts them. Tap and row-end cells, fillers, decaps and macros are not counted. Revision 1.2's
figures are in section Revision 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - partition, cells (um²)
     - top, cells (um²)
     - flat, cells
     - share of flat
   * - logic from synthesis
     - 11,644 (1,389.5)
     - 8,676 (649.9)
     - 55,252
     - 36.2%
   * - logic made by the flow (rebuilt cones, split merge)
     - 3,468 (420.0)
     - 1,026 (139.8)
     - 14,898
     - 9.8%
   * - scan flops
     - 8,191 (3,001.6)
     - 5,816 (2,128.9)
     - 38,580
     - 25.3%
   * - clock gates
     - 123 (34.1)
     - 117 (32.4)
     - 609
     - 0.4%
   * - tie cells
     - 0
     - 0
     - 0
     - 0.0%
   * - clock tree buffers
     - 497 (130.4)
     - 381 (74.7)
     - 2,369
     - 1.6%
   * - port buffers
     - 2,248 (179.5)
     - 2,500 (165.1)
     - 11,492
     - 7.5%
   * - hold buffers
     - 1,421 (109.8)
     - 3,528 (268.4)
     - 9,212
     - 6.0%
   * - setup repair buffers
     - 3,166 (266.7)
     - 2,490 (181.2)
     - 15,154
     - 9.9%
   * - planned arm repeaters
     - 0
     - 4,094 (588.3)
     - 4,094
     - 2.7%
   * - slew and load repair buffers
     - 10 (1.0)
     - 1,038 (92.0)
     - 1,078
     - 0.7%
   * - placed cells
     - 30,768 (5,532.6)
     - 29,666 (4,320.7)
     - 152,738
     - 100%
   * - tap and row-end cells, not counted
     - 1,195 (34.8)
     - 4,703 (137.1)
     - 9,483
     -

The cells of the function follow synthesis. Every synthesized flop and clock gate is placed, the flops as scan flops.
Setup repair rebuilt cones of logic in the partition, and the top's response merge splits each of its 1,024 OR4
into an OR2 and an OR3. The first five classes of the table are the function. They hold 23,426 cells in the
partition and 15,635 at the top, against 22,528 and 14,797 synthesized, and 109,339 flat, which is 11,661 fewer
than the estimate.

The other classes are the 43,399 buffers of the layout (28% of the placed cells), for which the estimate had no
allowance. Release 1.0 (run R21) had 53,609 of them in 163,374 cells, revision 1.1 163,945 cells in all and
revision 1.2 148,328 (run R28). The plan's sections Revision 1.2 and Revision 1.3 give the causes and the fixes.

* Hold buffers repair hold at FF, at the ends that miss only, with a repair of the routed database for what
  extraction moves. The partition's sit mostly behind its inputs, whose minimum budgets follow the flat arrivals
  (section Partition port budgets). Its scan chains are stitched by clock leaf once the tree is built, so that a
  shift link crosses leaves only where its slack allows. The top's sit mostly behind its own input ports.
* Setup repair buffers and planned repeaters are mostly the top's. Each of the 1,201 request bits that all
  partitions share (write, banks, rows and data) leaves its dispatch flop at the west end as one chain of BUFx6f
  with one branch point, at most 150 um a segment, to the facing pins of NW and SW and those of NE and SE, which lie
  at the mirrored position, and the merged read data crosses from the OR2 of the east pair to their OR3 the same
  way. In release 1.0 each request tree carried 5.2 cells, 3.8 of them setup repair buffers placed by timing-driven
  placement while the cells were still heaped (run R27). At 833 ps the request must arrive at the partition pins
  520 ps after the clock (section Partition port budgets).
* Port buffers isolate every signal port of both levels, so that the partition's timing views and the top's port
  budgets hold whatever drives and loads them.
* Clock tree buffers and slew and load repair buffers are few.

The block's planned size is therefore the placed size in the table. No class is padded beyond what its ends ask
for.

Floorplan
=========

The die is a rectangle of 1.3 : 1. A horizontal arm runs west to east through the middle, and a vertical plain
channel of 12 um runs south to north through the centre, so the four partitions sit 2 x 2 around a cross. The
partition master is placed R0 at NW, MY at NE, MX at SW and R180 at SE. Every partition's pins face the horizontal
arm, and a bit's pins on NW and SW, and on NE and SE, face each other across it. The flow-control pins
(``req_valid``, ``req_stall``, ``rsp_valid``, ``rsp_pop``) sit at the end of the pin edge nearest the die centre.
Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - region
     - size
     - contents
   * - partition
     - 182.5 x 100 um, 54% utilization
     - 8 SRAMs in four bank pairs along the outer long edge, the pins of each pair facing a shared channel; queue,
       arbiters, crossbars and FIFO between them and the pin edge
   * - horizontal arm
     - 377 x 90 um
     - west end: input register, descriptor SRAMs, address stage, dispatch register, response register, tag FIFO;
       centre: pass-through stations, stall OR and merge AND; east end: control port and synchronizers
   * - vertical channels
     - 12 um wide
     - pass-through wires and their repeaters
   * - die
     - 377 x 290 um
     -

Partition outline
-----------------

This is the first estimate, and it will be replaced by the count of the first synthesis. The outline holds 54% of
its SRAM and cell area. The eight SRAMs take 8 x 16.72 x 42.0 = 5,618 um². An outline of 182.5 x 100 um = 18,250 um²
holds 0.54 x 18,250 = 9,855 um² of instances, which leaves 4,237 um² for cells, a mean of 0.163 um² for each of the
planned 26,000 cells. About 7,800 of them are flops (S 1,219 bits, two queue entries of 1,217 bits, four FIFO
entries of 1,041 bits), which as scan flops (``SDFHx1``, 0.36 um²) take about 2,850 um². The remaining 1,390 um²
for about 18,200 gates is a mean of 0.076 um², so the estimate is tight for the logic, and the first synthesis
decides.
Along the 182.5 um outer edge the SRAMs take 8 x 16.72 = 134 um, which leaves about 12 um for the pin channel of
each pair, and 42 um of the 100 um height. On the pin edge about 2,270 partition pins on M3 and M5 (about 45 free
tracks per um) take about 50 um.

Arm height
----------

The busiest cut of the arm lies just east of the dispatch register.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - wires across the cut
     - count
   * - dispatched request going east (16 x 64 data, 16 x 9 rows, 16 x 2 banks, 4 x 16 lane masks, valid, write)
     - 1,266
   * - merged read data going west
     - 1,024
   * - control crossing, ``SPLIT``, descriptor write and error status
     - about 80
   * - scan (west partitions' 16 chains in and out, seven top chains, ``scan_en``)
     - about 50
   * - flow control, resets and status
     - about 10
   * - total
     - about 2,430

The arm carries east-west wires on M2, M4 and M6 only, because M7 runs north-south.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 15 15

   * - layer
     - track pitch
     - tracks per um of height
     - share used
     - wires per um
   * - M2
     - 7 per 0.270 um
     - 25.9, of which 22.2 free of the rails
     - 30%
     - 6.7
   * - M4
     - 0.048 um
     - 20.8
     - 60%
     - 12.5
   * - M6
     - 0.064 um
     - 15.6, of which about 13.3 free of the straps
     - 60%
     - 8.0
   * - total
     -
     -
     -
     - 27.2

About 2,430 wires at 27.2 per um need 89 um, so the arm is planned at 90 um, which carries about 2,450. The plan's
allowance of 300 wires beyond the data buses (about 2,600 in all) would need 96 um, so the margin lies in the low
track shares, and the top's global route must prove the arm before the outlines are frozen.

Die and pin fields
------------------

The die height is two partitions and the arm, 2 x 100 + 90 = 290 um. At 1.3 : 1 its width is 377 um, which leaves
(377 - 12) / 2 = 182.5 um for each partition beside the vertical channel. This was the first estimate. The first
synthesis (run R1) gave the partition 4,063 um² of cells, about 4,660 um² with the scan flops, and at 54% with
the SRAMs that sets the outline at 188.352 x 104.76 um. The width is a multiple of 1.728 um, the common pitch of the
sites and of the M3 to M6 tracks, so mirrored copies stay on the top's tracks. Around a 90.18 um arm and an
11.97 um channel, inside a 1.08 um margin, the die is 390.852 x 301.86 um (1.295 : 1). The outlines are frozen
with the RTL. The arm's 377 x 90 = 33,900 um² is set by
its wires. The top's 17,000 planned cells at 0.163 um² take about 2,800 um², 8% of it.

The west edge carries 2,300 pins: the request (1,266 inputs), ``req_ready``, and the response (1,033 outputs).
They lie within the arm's span on every free M4 and M6 track, 20.8 + 13.3 = 34.1 per um, so they take
2,300 / 34.1 = 67 um of the 90 um arm, and each continues east on its own track. The pass-through pins lie within
the vertical channel on M3, M5 and M7, 265 on the south edge and 265 on the north edge. These layers give
27.8 + 20.8 + 15.6 = 64.2 tracks per um, 770 across 12 um, so the bus uses about a third of the channel's tracks
and needs no east-west run. The east edge carries the control port, the clocks, the resets and scan, about 160
pins within the arm.

Clocks
======

``core_clk`` enters at the east edge. A buffered trunk on M6 and M7 runs along the arm to the partitions' clock
pins (middle of each pin edge), the west-end register groups, the descriptor SRAMs and the pass-through stations.
SRAM clock pins hang on the register tree, not on a separate macro tree. In a partition each SRAM is clocked through
a clock gate of its own, enabled by its chip enable (revision 1.2), behind which the tree builder balances it with
the flops. Each partition builds its own tree and
publishes its insertion delay, planned at 250 ps, and the top drives each partition's clock pin early by that
amount.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - item
     - planned
     - limit
   * - top trunk to a partition's clock pin
     - 200 ps
     -
   * - partition tree (published)
     - 250 ps
     -
   * - insertion at every flop and SRAM clock pin
     - 450 ps
     - at most 600 ps
   * - skew across partitions, top flops, stations and SRAMs
     - within 100 ps
     - at most 100 ps

``cfg_clk`` has its own small tree at the east end. In ``shift`` both clocks run at 10 ns.

Timing budgets
==============

Port budgets in ``func`` are counted from the mean clock arrival, with a minimum delay of 0. The internal share is
what is left of the period after the budget and the 25 ps setup uncertainty, given here at 833 ps (revision 1.3)
and at 1,000 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports
     - direction
     - clock
     - budget
     - internal share
   * - ``req_valid``, ``req_write``, ``req_shared``, ``req_warp``, ``req_tag``, ``req_mask``, ``req_addr``,
       ``req_wdata``
     - in
     - ``core_clk``
     - 450 ps
     - 358 ps (525 ps)
   * - ``req_ready``, ``rsp_valid``, ``rsp_tag``, ``rsp_rdata``
     - out
     - ``core_clk``
     - 500 ps
     - 308 ps (475 ps)
   * - ``pt_in_valid``, ``pt_in_tag``, ``pt_in_data``
     - in
     - ``core_clk``
     - 550 ps
     - 258 ps (425 ps)
   * - ``pt_out_valid``, ``pt_out_tag``, ``pt_out_data``
     - out
     - ``core_clk``
     - 400 ps
     - 408 ps (575 ps)
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - ``cfg_clk``
     - 4.0 ns
     - 3,975 ps
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - ``cfg_clk``
     - 4.0 ns
     - 3,975 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``, and every port in ``shift``
     - in, out
     - both
     - 25% of the period
     -

The reset ports are asynchronous and enter ``sync_cell``. Data ports are driven by ``BUFx2_ASAP7_75t_L``, clock
ports by ``BUFx4_ASAP7_75t_L``, and every output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - value
   * - clock uncertainty
     - 25 ps setup, 8 ps hold, in every mode
   * - on-chip variation
     - 5% derate on cells and nets, 10% on the SRAMs, whose views are typical only
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, and FF for hold. The SRAMs' typical views are used at both, and
       figures that rest on them are estimates.
   * - SLVT cells
     - at most 28% of cells, LVT unrestricted
   * - hold buffers
     - at most 10% of cell area

Partition port budgets
======================

Each partition port has a budget inside the partition, counted from the mean clock arrival at its registers, and
the top owns the rest of the cycle. Two paths fix most of the split. Each is a one-cycle round trip from partition
flops through the top to partition flops, through the stall OR or the merge AND at the crossing of the arms. The
stall OR also drives ``req_ready``, which must leave the west edge 500 ps before the next edge, so ``req_stall``
leaves its partition early. An output that must leave by t has an output delay of the period less t less the 25 ps
of uncertainty.

At 833 ps (revision 1.3) the budgets were taken again from the flat arrivals of run R30 at SS. There the request
reached the farthest partition's ``req_row`` pins 538 ps after the mean clock arrival and its ``req_wdata`` pins
605 ps after it, while the path from the pins into the conflict compare took 270 ps. The request pins get 520 ps,
so that each side of the crossing gives up part of the shortfall, and the write data 580 ps, since it only enters
registers. ``req_valid`` gets 480 ps, because it enables the queue's clock gates, whose clock runs ahead of their
registers. ``req_stall`` left its port buffer 145 ps after the mean in R30 and missed ``req_ready`` by 34 ps, so it
must leave by 108 ps. A chain's last link to the top's ``scan_out`` took 259 ps inside the partition, so
``scan_out`` must leave by 250 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - port
     - budget
     - meaning
   * - ``req_lane_mask``, ``req_bank``, ``req_row``, ``req_write``
     - in 520 ps
     - arrive 520 ps after the edge, since the dispatch register at the west end launches them along the spine
   * - ``req_valid``
     - in 480 ps
     - the dispatch valid, which enables the queue's clock gates
   * - ``req_wdata``
     - in 580 ps
     - the write data, which enters the service register and the queue only
   * - ``rsp_pop``
     - in 450 ps
     - the merge AND of the four ``rsp_valid`` flags
   * - ``core_rst_n``
     - in 420 ps
     - the synchronized reset, which leaves time for the partition's reset tree
   * - ``req_stall``
     - out 700 ps
     - leaves by 108 ps, for the stall OR and ``req_ready``
   * - ``rsp_valid``
     - out 633 ps
     - leaves by 175 ps, for the merge AND
   * - ``rsp_rdata``
     - out 533 ps
     - leaves by 275 ps, for the OR merge along the spine into the response register
   * - ``scan_in``, ``scan_en``
     - in 209 ps
     - a quarter of the functional period; in shift mode every port has 2,500 ps
   * - ``scan_out``
     - out 558 ps
     - leaves by 250 ps, for the top's part of the chain's last link

The partition builds its own clock tree and publishes its insertion delay in its timing views, whose clock tree
path arcs the top's tree reads. The routed partition (run R5) has a mean insertion of 197 ps at the flops at SS and
116 ps at FF, with its SRAM clock pins 9 ps later, against the 250 ps planned. The top drives each partition's
clock pin early by that amount.

Minimum input budgets
---------------------

The budgets of the table above are maximum delays. The minimum delay of an input is the earliest that the top's
data can reach the pin after the mean clock arrival at the partition's flops, and the partition's hold repair pads
only what that delay leaves uncovered. Because one master is placed four times, a pin's minimum budget follows the
earliest of its four instances. ``make partition-arrivals`` reads both levels' final netlists and extracted
parasitics as the flat timing does, and at SS and FF in ``func`` and ``shift`` gives the earliest arrival at each
input's port buffer after the mean clock arrival at the flops of the same instance. It also gives each arrival less
the cell delay of the hold, setup repair and slew repair buffers that the top has on the path, because a top with
fewer buffers on the arm can lose any of them while the wire stays.

.. list-table::
   :header-rows: 1
   :widths: 18 11 11 16 14 12 10

   * - inputs
     - least arrival, SS
     - least arrival, FF
     - earliest instance
     - least arrival without the top's buffers
     - bound
     - minimum budget
   * - ``req_wdata``
     - 76.6 ps
     - 26.5 ps
     - ``u_partition0``
     - 12.8 ps
     - 12 ps
     - 8 ps
   * - ``req_row``
     - 84.2 ps
     - 32.9 ps
     - ``u_partition2``
     - 28.9 ps
     - 27 ps
     - 9 ps
   * - ``req_bank``
     - 94.5 ps
     - 38.6 ps
     - ``u_partition2``
     - 38.6 ps
     - 33 ps
     - 25 ps
   * - ``req_lane_mask``
     - 68.2 ps
     - 22.7 ps
     - ``u_partition2``
     - 22.7 ps
     - 17 ps
     - 6 ps
   * - ``core_rst_n``
     - 190.3 ps
     - 86.7 ps
     - ``u_partition1``
     - 23.8 ps
     - 23 ps
     - 19 ps
   * - ``req_write``
     - 152.0 ps
     - 76.9 ps
     - ``u_partition3``
     - 76.9 ps
     - 71 ps
     - 0
   * - ``req_valid``
     - 251.7 ps
     - 114.4 ps
     - ``u_partition3``
     - 88.4 ps
     - 88 ps
     - 0
   * - ``rsp_pop``
     - 179.5 ps
     - 95.3 ps
     - ``u_partition1``
     - 73.3 ps
     - 73 ps
     - 0
   * - ``scan_in``
     - 102.7 ps
     - 55.5 ps
     - ``u_partition0``
     - 11.1 ps
     - 11 ps
     - 0
   * - ``scan_en``
     - held constant
     - held constant
     -
     -
     -
     - 0

The figures are those of the closing build of revision 1.2 (run R28), whose partition has the budgets of the last
column. The arrivals are the same in both modes, and FF gives the least in every group. The request leaves the
dispatch register at the west end of the arm through the planned repeaters, whose first stage stands next to the
pins of ``u_partition0`` and ``u_partition2``.

A pin's bound is the smaller of the least arrival less 5 ps and the least arrival without the top's buffers, rounded
down to a whole picosecond. The 5 ps cover a top whose tree, rebuilt on a changed partition, clocks the dispatch
register a little earlier against the partitions. The second bound covers an arm that keeps none of its repair
buffers. The budgets were first taken from the layouts of run R24 with a margin of 10 ps (``req_wdata`` 4,
``req_row`` 9, ``req_bank`` 17, ``req_lane_mask`` 27 and ``core_rst_n`` 9 ps). The revision 1.2 top, whose planned
repeaters bring the request earlier, lowered three of them to 3, 4 and 1 ps, which cost the partition 552 cells, and
the margin of 5 ps on that top's arrivals gave the budgets above (run R27). Each lies at or below the bound that the
closing build gives.

``req_write`` and the flow-control pins ``req_valid`` and ``rsp_pop`` keep 0, although their flat arrivals would
allow more, because the partition pads none of them at 0 and a budget there would only bind the top. The flow-
control pins also come from the other partitions' registers through the stall OR and the merge AND at the crossing.
``scan_in`` keeps 0, because it comes from the east edge behind setup repair buffers that a rebuilt top may lose,
and its bound of 11 ps would save few cells. ``scan_en`` is held in both modes, so it has no flat arrival, and the
flow, which leaves it free during repair, pads it against 0.

The partition's own check is more pessimistic than flat timing at these pins, and the budgets do not count on
the difference. It times an input from the early clock arrival at its reference register, which the derate puts
before the mean, against the late arrival at the capture flop, without credit for their common clock path. Flat
timing credits the common path from the die's clock pin. Flat timing at SS and FF in both modes
(``make flat-timing``) and the top's check against the partition's timing views prove every changed budget.

Power
=====

Partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The top has the same rails and
straps in the arm and an M8 and M9 mesh over the whole die, which reaches the partitions' M6 straps through M7 and
the descriptor SRAMs' M4 pins through M5 straps. A partition's drop adds to the top's drop above it, so the
specification's static IR drop limit of 2.5% per rail is shared out as 1.0% inside a partition and 1.5% at the top.

.. image:: images/operand_store_grid.png
   :width: 500
   :alt: supply straps of the top over the whole die, with the M9 mesh over the four partitions and the arm

The picture shows the top's supply straps alone over the whole die (run R20), with the signal and clock wiring
hidden. The widest vertical straps are M9.

The macro loads are 3 mW for each 256x64 SRAM, 8 x 3 = 24 mW in a partition and 96 mW in all, and 1 mW for each
64x28 SRAM, 2 mW at the top. The top's analysis also carries each partition's total power, from the workload
activity, as a load at its supply pins, because the specification's limits for the top give macro power for the 64x28
SRAMs only.

Load model
----------

The sign-off command's analysis gives each macro one load node at the mean place of its supply pins, tied without
resistance to the middle of every pin shape. A partition's 59.0 mW (84.3 mA a rail at 0.7 V) therefore enters the
top's grid at the middles of its 19 M6 pin straps of each net, about 4.45 mA at each, and a descriptor SRAM's 3.8
mW with the specification's 1 mW (5.5 mA a rail) at the middles of its eight M4 rails of each net. In the
partition the same current leaves the straps at 665 M5-M6 vias spread over its area, as its own analysis draws it,
so the command's load is the harder one. The grid is designed for the command's load; the project's own check
(``make ir-check``) runs the same analysis with that load (``IR_LOAD=pins``, which gives the command's own figures)
and with each partition's current spread as its own run draws it and each SRAM's along its rails.

The grid therefore feeds every macro where that load enters: each macro gets a grid of its own, which
``flow/operand_store/pdn.tcl`` places from the macro's pin shapes in the top's coordinates, so that one script is
right for the partitions in all four orientations and for the SRAMs. After the grid is built,
``flow/operand_store/pdn_check.tcl`` stops the flow if a strap is missing at any of those 192 places. Straps of
the two nets stand in pairs across each middle: with the kit's least M7 spacing of 0.072 um, each net's 0.544 um
strap (the widest the router's rules allow) has its edge 0.036 um from the middle.

A strap or via of resistance R that carries current I drops I R. The analysis takes sheet resistances of 0.380
(M6) and 0.401 (M7 to M9) ohm per square and 8.2 ohm (V6, V7) and 6.3 ohm (V8) a cut. The tables give the drop
along the worst feed of each kind, by layer, from the check's summary with the command's load (run R20), beside
the same figures for the grid of runs R16 to R18. The summary cannot split the M4 rails and the V4 vias, so an
SRAM's figures start at M5; the last row is the analysis's drop at the load, which includes them.

Grid over the partitions
------------------------

The top carries no signal over the partitions on M7, so their grid puts M7 straps at the pin straps' pitch of 5.4
um, one pair across the pin straps' middles, and M8 straps at the same pitch, one of each net beside each pair of
pin straps (with the deck's 1.0 um between 1.6 um M8 straps, each M8 strap's edge lies 0.31 um from its pin
strap's centre).
The M9 mesh, whose straps are the top's supply pins and the analysis's sources, runs at 12.52 um, a sixteenth of
the 200.322 um between the west and the east partitions' middles, so that a pair of M9 straps stands across every
partition's middle. Each pin strap's 4.45 mA then rises in a stack of short segments at its middle.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 16 16

   * - layer
     - strap or via
     - from a pin strap's middle
     - drop, R20 (mV)
     - drop, R16 grid (mV)
   * - M6 (pin strap)
     - 0.288 um, 1.32 ohm/um
     - 0.04 um to the M7 strap (R16 grid: 0.3 um for VDD, 1.1 um for VSS)
     - 0
     - 2.2 to 4.9
   * - V6
     - 28 cuts, 0.29 ohm
     - one array at the middle
     - 1.1
     - 0.5
   * - M7
     - 0.544 um, 0.74 ohm/um
     - 0.31 um to the M8 strap beside the pin straps (R16 grid: M8 every 10.8 um)
     - 0.7 to 1.2
     - 2.7 to 3.3
   * - V7
     - 147 cuts, 0.06 ohm
     - one array a pin strap
     - 0 to 0.5
     - 0.1 to 0.2
   * - M8
     - 1.6 um, 0.25 ohm/um
     - 0.8 um to the M9 pair across the middle (R16 grid: up to 12 um)
     - 0.2 to 0.5
     - 5.0 to 5.7
   * - V8
     - 196 cuts, 0.03 ohm
     - into M9, the source
     - 0 to 0.2
     - 0
   * - at the load
     -
     -
     - 3.34 (VDD), 3.50 (VSS)
     - 11.8, 15.2

Without the M8 straps at the pin straps' pitch the partitions would drop 5.8 mV (VDD) and 6.6 mV (VSS), and
without the aligned M9 pitch 6.2 and 6.8 mV (R20, this grid laid again on the R18 layout with each part left out).

Descriptor SRAMs
----------------

A descriptor SRAM is 14.63 x 6.0 um with eight M4 rails of each net, 0.096 um wide, every 0.768 um. Over each
SRAM its own grid has, from the bottom:

* M5 straps of 0.408 um every 1.08 um, one pair across the rails' middles, each crossing a rail with a V4 array of
  seven cuts;
* four pairs of 0.288 um M6 straps every 1.536 um inside the outline, in place of the arm's single pair, joined
  to the M5 straps by V5 arrays of seven cuts. The arm's east-west wires pass north and south of the two SRAMs,
  whose M2 and M4 are blocked already;
* M7 straps of 0.544 um every 2.16 um over the outline and its 1 um halo, one pair across the rails' middles, with
  V6 arrays of 28 cuts;
* one pair of 1.6 um M8 straps inside the outline, with V7 arrays of 147 cuts, which the M9 pair nearest the
  SRAMs (its edges 0.5 um and 1.1 um from the rails' middles) crosses with V8 arrays of 196 cuts.

.. image:: images/operand_store_sram_grid.png
   :width: 500
   :alt: supply straps of the top around the two descriptor SRAMs

The picture shows the top's supply straps alone around the two descriptor SRAMs (run R20, release 1.0), with each
SRAM's own M5, M6, M7 and M8 straps and the M9 pair over them.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 16

   * - layer
     - path (VSS)
     - drop, R20 (mV)
     - drop, R16 grid (mV)
   * - M5, V5
     - at most 0.77 um of M5 to an M6 strap of the net, 7 cuts (R16 grid: up to 3 um)
     - 0.14, 0.84
     - 0.54, 1.18
   * - M6
     - 0.04 um to the M7 strap (R16 grid: 3.9 um and more to the arm's M7)
     - 0
     - 5.75
   * - V6, M7, V7
     - under 2 um of M7 to the M8 pair
     - 0.13, 0.62, 0.11
     - 0.88, 4.59, 0.13
   * - M8, V8
     - under 1 um to the M9 pair across the SRAMs
     - 0, 0.07
     - 0.57, 0.03
   * - at the load
     -
     - 2.87 (VDD), 2.68 (VSS)
     - 14.8, 14.7

The layer figures of this grid come from the grid laid again on the R18 layout (R20), where the SRAM was the top's
worst VSS feed; on the built layout the top's own cells are worse, so the summary does not trace the SRAM's feed,
and the last row is the built layout's. Without the M6 straps inside the outline the SRAMs would drop 6.1 mV (VDD)
and 5.0 mV (VSS) (R20, laid again on the R18 layout). The SRAMs' pin nets leave them around the new M6 and M7
straps; their wiring grew by a tenth and the worst setup path, which starts at a descriptor SRAM, lost 5.4 ps (run
R20).

Results
-------

On the built grid (run R20) the sign-off command reads 0.59% (VDD) and 0.60% (VSS), both at the top's own cells in
the channel south of the arm, against the top's share of 1.5%. With the command's load the macros read 3.34 and
3.50 mV at the partitions and 2.87 and 2.68 mV at the SRAMs; with the spread load 1.49 and 1.57 mV at the
partitions and 2.42 and 2.10 mV at the SRAMs. With the partition's own 0.36% and 0.35%, the two levels drop 0.94%
(VDD) and 0.95% (VSS) against the specification's 2.5% (run R21).

Verification
============

A reference model in Python (``model/``), written from this plan and *Operand store interface*, predicts every
response and its cycle. The dispatch, stall, replay and merge rules are model-checked in Murphi before the
partition RTL is written: one model of the messages between the top and the partitions (dispatch, stall, FIFO head
valid and pop), in which a message that a state does not expect is an error, and one of the partition pipeline,
cycle by cycle, with the stage count as built. They check data, order and freedom from deadlock at the smallest
size at which requests collide. ``make model`` runs them outside CI, and a model that runs past five minutes is cut
down, with what it leaves out stated here. Each counterexample becomes a test.

The self-checking testbench ``tb/operand_store_tb.sv`` compares the RTL with the reference model. Its runs are the
following.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - sustained traffic, the FIGURE lines and the activity for power
   * - conflicts
     - bank conflicts, replays and stalls, same-word writes and broadcast reads
   * - control
     - control registers and descriptors, also against requests in flight
   * - resets
     - each reset alone and both together, at minimum length and in mid-traffic
   * - pass-through
     - the two-cycle delay, also through resets
   * - errors
     - out-of-window, out-of-region and unloaded lanes, and the error status

A four-state simulation checks that no control output is unknown after reset, and a shift simulation passes a
pattern through every scan chain.

The workload run prints two FIGURE lines, which sign-off reads as ``bench_access_rate_pct`` and
``bench_read_latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - figure
     - definition
     - limit
   * - ``access_rate_pct``
     - floor(100 x accepted / cycles) over a phase of back-to-back conflict-free requests, with the cycles counted
       from the first to the last acceptance edge, inclusive
     - at least 100
   * - ``read_latency_cycles``
     - the largest (sample edge - acceptance edge) of the reads in a conflict-free phase that starts with empty
       queues
     - at most 10

Control checks at the core period
---------------------------------

The testbench takes the core period from ``+period_ns`` and runs ``cfg_clk`` at 8.0 ns. It finds the core edge at
which a control access acts from the ``req_ready`` drop of a descriptor write raised at the same ``cfg_clk``
phase, and that phase repeats every ``cfg_clk`` period only when the clocks are in an 8 to 1 ratio. At any other
ratio it skips two checks, prints one line for each and still passes:

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - run
     - check skipped
     - line printed
   * - control
     - a clear of the error status that meets a new error
     - ``control: clear race skipped, clocks not in an 8 to 1 ratio``
   * - counters
     - the core edge of a counter read or load
     - ``counters: access edge not calibrated, clocks not in an 8 to 1 ratio``

The sign-off command runs the testbench at the first clock's period, which is 833 ps from revision 1.3 on (9.6
to 1), so its bench, coverage and mutant runs skip both checks. Two checks of the project cover them instead.

``make bench-1000`` runs every run of the testbench through the sign-off command at 1,000 ps, from a copy of the
top's design description with only the core period changed. It fails when a run fails, when a run prints either
line above, or when the counters run does not report its calibrated edge. The partition's configuration runs the
same testbench on the same RTL with fewer runs, so the top's runs cover it.

``make control-ratio`` runs the project's own testbench ``tests/benches/control_ratio_tb.sv`` at the core period
of the design description against ``cfg_clk`` at 8.0 ns. Before each access the testbench stretches one low
phase of ``cfg_clk``, so that the next rising edge comes a chosen time after a ``core_clk`` rising edge, and the
access then runs at 8.0 ns. At each phase it first takes the edge p of a descriptor write from its ``req_ready``
drop and then repeats each access at the same phase, since p depends on the phase and not on the address or the
direction (*Operand store interface*, Request counters). Two runs take every phase from 0 to 832 ps in steps of
1 ps, which are all the phases that the free-running clocks pass through in their beat of 833 ``cfg_clk``
periods:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - checks at every phase
   * - clear_race
     - The error status holds an earlier error, and a write clears it at p. A request with error lanes accepted at
       p - 3, which reaches its address stage at p - 1, must leave the status cleared, and one accepted at p - 2,
       which reaches it at p, must be recorded and kept.
   * - counter_edge
     - The accepted-requests counter is loaded at p and then read at p, each with a request accepted at every edge
       from p - 6 to p + 1. The testbench keeps both counters by the rule (an event at port edge e reaches its
       counter at e + 3, a load at p comes before the event that reaches the counter at p, and a read returns the
       count before p) and compares every read exactly. Half the loads are 0xFFFF_FFFD, so that the count
       saturates within the burst.

The same testbench is an extra bench of the top's sign-off configuration with 49 phases 17 ps apart, so that
coverage and mutants count it while its runs stay short.

``make sram-gate`` runs ``tests/benches/bank_sram_gate_tb.sv`` on the bank SRAM wrapper alone. Its inputs change
50 ps after the rising edge, as they do from flops, and it counts the macro's clock edges in every cycle: one in a
cycle with chip enable or scan enable, none in any other. It also checks the read data against a copy of the
memory. The macro ignores a clock edge without chip enable, so a gate whose enable is stuck at 1 passes every
functional run and is found only by this count.

Revision 1.1: request counters
==============================

Revision 1.1 adds the two request counters of *Operand store interface*, section Request counters, to the top. The
partition does not change. The revision is made as a functional ECO on the routed database of release 1.0, which
``make`` rebuilds from the frozen RTL, constraints and layout scripts, so release 1.0 keeps building and passing as
it did. The RTL, reference model and testbench changes are patches in ``eco/request_counters/``, which ``make
eco-source`` applies to a copy of the sources in ``build/eco/request_counters``.

Structure
---------

Each event is registered beside the request port at the west end of the arm, by ``u_events``, and travels east in
three registered stages to the counters. The third stage and the counters, ``u_control_core.u_accepted_counter``
and ``u_control_core.u_stalled_counter``, sit beside the control port with the load decode and the read
multiplexer, about 280 um east of the first stage. Only the two event wires cross the arm. The first stage reads
``req_valid`` behind its input cell and ``req_ready`` in front of its port buffer, so the port path gains gate
loads but no branch across the arm. The stages and counters are reset by the synchronized core reset. The control
field register carries ``cfg_wdata[31:28]`` in four more ``cfg_clk`` flops, placed after the release-1.0 fields so
that every existing bit keeps its register.

The read multiplexer is built in front of the D pins of the read data register, with release 1.0's read logic as
its input for every other address. It also sets the identification's two low bits. No start cell is removed, and
the read data register keeps its clock gate.

The change adds 74 scan flops (64 counter bits, six stage flops and four field bits) and 300 to 400 gates, so the
ECO's estimate is 474 cells at most. About 600 nets are routed again: one for each new cell, about 80 start nets
that the new logic reads or whose loads it changes (the read data D pins, the field register, the reset and
handshake flags, two ports and the four upper data ports), and some 30 clock leaves, scan enables and chain links.
The ECO's sign-off configuration bounds cells added at 948 and nets rerouted at 1,200, twice the estimates, and
cells moved at 0.

ECO flow
--------

``make final-operand_store_counters`` of commit 0b298d2 runs these steps on a copy of the release's
``6_final.odb``, as the layout variant ``counters`` of the top. Revision 1.2 has folded the patches into the sources
and builds the counters with the rest of the top, so the ECO flow is no longer part of the build.

#. The patched RTL is synthesized whole, as for release 1.0. This netlist is the reference of the equivalence
   checks.
#. The new logic alone (``eco/request_counters/layout_patch.sv``, built from the patched RTL's counter and event
   modules) is synthesized with the same cells and register rules. Its ports are nets of the routed top, named from
   the release's registers and ports.
#. The ECO script removes the fill, locks every start cell and joins the new cells to those nets. Each new cell
   starts at the mean place of the pins it connects, repeated until the places settle, with the three event stages
   held beside the request port, halfway along the arm and beside the read data register. The placer then
   legalizes the new cells among the locked ones.
#. A new ``core_clk`` flop takes the leaf of the nearest start flop whose clock passes no clock gate, at most four
   new flops a leaf. Where more are nearest to one leaf, as the counters and the third stage are, they are split
   into groups of at most 16 by position, and each group gets a copy of the leaf buffer, hung on the tree net within
   60 um whose arrival with the copy's delay comes closest to that of the leaf's own flops. The upper field bits
   take the field register's gated clock.
#. Each new flop joins a chain of its own clock at its nearest link, at most a third of the new ``core_clk`` flops
   a chain, behind any hold buffers or inverter pairs already on the link. ``scan_chains.txt`` of the variant lists
   the new order.
#. Repair may only size the new cells and buffer their nets: start cells and the other start nets are held. Setup
   is repaired to 0 ps and hold to the 8 ps of release 1.0's routed repair. The new and changed nets lose their
   wires, and global and detailed routing route them again.
#. Fill and supplies are placed again, and the flow's final report and GDS merge write the database, DEF, GDS,
   netlist, SPEF and reports of revision 1.1.

Revision 1.2: area and power recovery
=====================================

Revision 1.2 has the function of revision 1.1 and a new implementation of both levels. The patches of revision 1.1
are folded into the RTL, the reference model and the testbench, so the counters are synthesized, placed and
clocked with the rest of the top. The identification register keeps 0x5452_4602, because nothing seen at the ports
or registers changes (*Operand store interface*, section Identification). The testbench and its cases are those of
revision 1.1, so the workload that gives the power is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - bound
     - revision 1.1 (run R24)
   * - placed cells, flat: four partitions and the top, tap and row-end cells left out
     - at most 152,000
     - 163,945 (4 x 33,298 + 30,753)
   * - workload power at TT, top with its partitions (``power_mw``)
     - at most 257.5 mW
     - 265.1 mW
   * - every target of the specification and every sign-off check, both levels
     - met
     - met

The bound on cells is 30% of the 39,651 hold, setup repair and slew repair buffers of release 1.0 (run R21) below
revision 1.1's count, and the bound on power is a tenth of the standard cells' 76 mW below revision 1.1's power.
``make cell-classes`` holds the flat count to its bound and the top's sign-off configuration holds ``power_mw`` as a
goal. Both bounds are on the whole, so a buffer that moves to another class still counts. No uncertainty, derate,
limit, outline, top port budget or clock target changes, and the partition keeps the hold margin that flat timing
needs inside it.

Causes
------

Run R26 sorts the buffers of revision 1.1 by cause and its power by group. In a partition, every hold cell on a scan
path sits on a link between flops of different clock leaves (2,043 of 6,706 such links, and none of the 1,470 links
inside a leaf), and most are there for the 6 ps margin of the routed repair rather than for a negative slack. The
other large class of partition hold cells sits behind the input ports (1,773 cells), whose minimum input delay is 0
at the mean clock arrival of the partition's registers, although the request reaches the pins from the dispatch
register across the arm. At the top, setup repair is mostly on the request fan-out (4,640 cells) and the read data
return (2,036). The scan enable trees hold 2,581 repair cells flat.

Power is dominated by the SRAMs. The 256x64 macro's Liberty view gives its clock pin 1.345 pJ at each edge, rising
and falling, whether or not the macro is enabled, which is 2.69 mW for each SRAM at 1 GHz and 21.5 mW of each
partition's 22.7 mW of SRAM power in its Liberty view, 86 mW flat. In the partition's workload each SRAM is enabled
on 26% to 33% of the cycles. The standard cells take 12.3 mW in each partition and 21.4 mW at the top, most of it in
registers (26 mW flat), clock buffers (12.8 mW) and setup repair buffers (12.0 mW). The limits add a fixed 3 mW for
each 256x64 SRAM and 1 mW for each 64x28 SRAM, which no implementation changes.

Fixes
-----

Each fix is judged at the clock tree or at global route against the class that it aims at, before a layout is
routed. The expected savings are flat, with each partition counted four times.

.. list-table::
   :header-rows: 1
   :widths: 28 30 24 18

   * - fix
     - class that it removes
     - expected saving
     - judged at
   * - clock gate on each SRAM, enabled by its chip enable (RTL, ``bank_sram``); the tree builder balances the SRAM
       behind its gate
     - SRAM clock energy on the cycles without an access
     - about 60 mW (70% of 86 mW); cells unchanged (a gate for each leaf buffer copy that clocked an SRAM)
     - partition clock tree, then the partition's sign-off power
   * - minimum input budgets of the partition's request pins from flat arrivals (section Partition port budgets)
     - hold cells behind the input ports
     - about 6,000 cells (1,500 a partition)
     - partition clock tree, then flat timing at SS and FF in both modes
   * - scan chains stitched again after the tree, by clock leaf and place, with each link from a later clock to an
       earlier or equal one
     - hold cells on cross-leaf scan links
     - about 7,000 cells in the partitions and 300 at the top
     - clock tree and global route of both levels
   * - request tree on the arm with fewer, evenly spaced stages and one branch point, on the floorplan's M4 and M6
       (design review P3)
     - setup repair cells on the request fan-out
     - up to 2,000 cells and 2 mW, if proven at global route
     - global route of the top
   * - the counters' flops on the flow's own tree
     - the skew that the ECO's leaf buffer copies added (67.8 ps flat at SS against 51.8)
     - skew, no cells
     - flat clock report

The first build of the folded sources also showed two faults of the top's tree, fixed in the same revision. Allowed
every buffer, the tree builder put seven HB1xp67 delay cells on branches, one of them ahead of a descriptor SRAM
with 110 ps of delay, and the descriptor SRAMs' leaf buffer copies took the BUFx4f of their nearest leaf, which drove
the SRAM clock pin 74 ps late at SS. The top's tree now takes buffers from BUFx4f to BUFx24 only, and each
descriptor SRAM gets a BUFx12f. Without them the folded top missed setup by 111 ps and then by 9.4 ps at SS, on the
descriptor SRAMs' read paths into the control port's error status.

Results
-------

The closing build (run R28) holds 148,328 placed cells flat against the bound of 152,000, and its workload power is
199.9 mW against 257.5 mW. Both levels pass sign-off. By fix:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - fix
     - expected
     - closing build against revision 1.1
   * - SRAM clock gates
     - about 60 mW, cells unchanged
     - partition power 42.77 mW against 59.03 mW; 8 clock gates and 84 more clock tree buffers a
       partition, since the tree builder balances each SRAM behind its gate
   * - minimum input budgets
     - about 6,000 cells
     - partition hold buffers 990 against 3,988, together with the scan chains by leaf (2,998 fewer a
       partition); the partition alone with each fix: 2,083 with the chains, 3,416 with the
       budgets of R24 (run R27)
   * - scan chains by clock leaf
     - about 7,000 cells in the partitions, 300 at the top
     - as above; the top's chains were left as they are, since only 408 of its hold cells sat on scan links
   * - planned arm repeaters
     - up to 2,000 cells and 2 mW
     - top setup repair buffers 2,001 against 8,086, planned repeaters 3,980, slew and load repair 956 against
       823; top placed cells 27,980 against 30,753
   * - the counters' flops on the flow's tree
     - skew
     - flat skew 33.3 ps against 67.8 ps at SS

Two further tries were not kept (run R27): a partition tree of BUFx6f and BUFx12f at a skew limit of 20 ps, and
setup unchecked from ``scan_en`` during the partition's repair. Each gave more cells than the build without it and
left the partition's hold at FF under the 6 ps that flat timing needs inside it.

Revision 1.3: 1.2 GHz speed grade
=================================

Revision 1.3 runs ``core_clk`` at 833 ps (1.2 GHz, rounded down) in ``func`` at both levels, with the function of
revision 1.2 unchanged cycle by cycle. ``cfg_clk`` stays at 8.0 ns, both clocks stay at 10 ns in ``shift``, and the
top's port budgets stay those of the specification in ns, so that at 833 ps a request input has 358 ps inside the
block, ``req_ready`` and the response 308 ps, ``pt_in_*`` 258 ps and ``pt_out_*`` 408 ps after the uncertainty. Scan
ports take a quarter of the period (209 ps), and the crossing bound of the control port is one core period. The
partition's port budgets are the project's own and are derived again (section Partition port budgets).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - bound
     - revision 1.2 (run R28)
   * - ``core_clk`` period in ``func``, both levels (``period_ns`` goal)
     - at most 0.833 ns
     - 1.0 ns
   * - flat setup at SS in ``func``, flat hold at SS and FF in both modes
     - met at 833 ps
     - +54.2 ps; +10.8 / +6.2 ps at 1,000 ps
   * - workload power at TT at 1.2 GHz (``power_mw``)
     - at most 257.5 mW
     - 199.9 mW at 1.0 GHz
   * - placed cells, flat (``make cell-classes``)
     - at most 163,945
     - 148,328
   * - every other target of the specification and every sign-off check, both levels
     - met
     - met

The same layout serves the 1.0 GHz grade, since a path within one clock that meets 833 ps meets 1,000 ps and hold
does not depend on the period.

Shortfall
---------

Run R30 timed revision 1.2's layouts at 833 ps. Flat, 3,150 setup ends miss at SS. The partition's own paths miss by
up to 91.3 ps (the grant and write data into the SRAMs' inputs), 64.3 ps (the replay loop) and 45.8 ps (the queue
head into the conflict compare), and its timing view gives a minimum period of 924 ps. At the top, the descriptor
SRAM read misses the error status by 112.8 ps and the address stage by 63.3 ps, the response outputs miss by 74.2 ps,
``xack`` misses ``req_ready`` by 58.7 ps and ``req_stall`` by 34.0 ps, the pass-through's first station by 59.0 ps
and the arm crossing into the partitions' compare by 35.0 ps. Most of these paths were never worked on by the flow
at 1,000 ps. The groups that cross the arm are structural: the control port's core side sits at the east end beside
its cfg side, 250 um from ``req_ready`` and from the address stage.

Fixes
-----

Each fix is judged at the clock tree or at global route against the group that it aims at, and in flat timing
before the layout is routed.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - fix
     - group
     - expected gain
   * - synthesis and both layouts at 833 ps, so that mapping and repair work at the real period
     - the partition's grant, replay loop and compare paths; the top's response outputs, descriptor read into the
       address stage, request inputs, pass-through and arm crossing
     - each of these met, for about 1,500 more cells a partition and a higher SLVT share
   * - the partition's port budgets derived again from the flat arrivals of R30 (section Partition port budgets)
     - the arm crossing and the partition's input path into the compare, ``req_stall`` to ``req_ready``, the read
       return, scan outputs
     - the partition's repair works on its part of each crossing: the request pins at 520 ps instead of 600 ps,
       ``req_stall`` leaving by 108 ps
   * - the control port's core side placed at the west end of the arm (an inclusive region for its registers)
     - ``xack`` to ``req_ready``, descriptor SRAM into the error status
     - about 150 ps on each, the wire across the arm; the crossing from the cfg side grows by the same wire within its
       833 ps bound
   * - the partition's ``scan_out`` budget set so that the last link leaves by 250 ps
     - scan outputs in ``func``
     - the 24 ps shortfall, since the partition's part of the path took 259 ps with two slow buffers

As built
--------

Run R31 built the fixes one at a time. The first three fixes above served as planned, and the partition closed its
own paths at 833 ps. The region for the whole core side of the control port did not: at the west end it overflowed
global routing at the descriptor SRAMs' pins, and in the west half of the arm the tree builder clocked its
registers 55 ps late. What was built instead, with the group that each change serves:

.. list-table::
   :header-rows: 1
   :widths: 38 30 32

   * - change
     - group
     - effect in run R31
   * - the top synthesized with 85 ps of setup uncertainty instead of the SDC's 25 ps
     - descriptor SRAM read into the error status
     - the compare mapped 65 ps faster by synthesis's estimate, 17 more cells; the error status met in flat timing
   * - a region for ``xack`` and the two stages of the request synchronizer, 60 to 110 um from the west edge
     - control port to ``req_ready``
     - met in flat timing, where it missed by 39.7 ps with the flops at the east end
   * - the first pass-through station gated a byte at a time (RTL), 33 gates of eight registers
     - ``pt_in_valid`` into the first station's gate enables
     - over 100 ps to spare, where gates of 64 registers missed by 3.3 ps
   * - 8 ps of setup kept by the top's routed-database repair while it pads hold
     - the first station's data inputs
     - +3.5 ps of setup at SS where the padding had left +0.1 ps
   * - setup repair that goes on past the worst end to the ends within reach (the router's setting)
     - every group of the top
     - the small misses left behind the worst end close in the same step

The descriptor SRAMs stay clocked one level above their leaf, as in revision 1.2, because two or three levels
spread the sinks beyond the 100 ps skew limit (design review, G4).

Results
-------

The closing build (run R32) runs ``core_clk`` at 833 ps at both levels. The partition has +23.5 ps of setup at SS
and +3.0 ps of hold at SS (+4.3 ps at FF), the top +3.8 ps and +6.6 ps, and flat timing +9.5 ps of setup at SS with
+6.4 and +4.5 ps of hold at SS and FF, +5.8 ps at FF inside a partition. The flat count is 152,738 placed cells
against the bound of 163,945, and the workload power at 1.2 GHz is 216.9 mW against 257.5 mW. The same layouts
at 1,000 ps have +190.6 ps (partition), +170.8 ps (top) and +176.5 ps (flat) of setup at SS, with the same hold.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - group of run R30
     - fix
     - closing build
   * - grant into the bank SRAMs, replay loop, queue head into the compare (partition)
     - synthesis and layout at 833 ps
     - met inside the partition: +35.4 ps at SS flat, +23.5 ps at its own ports
   * - descriptor SRAM read into the error status
     - synthesis margin of 60 ps at the top
     - met, above the worst path
   * - control port to ``req_ready``; ``req_stall`` to ``req_ready``
     - handshake region; partition budgets
     - met, above the worst path
   * - response outputs, scan outputs, request inputs, arm crossing, read return
     - synthesis and layout at 833 ps; partition budgets
     - met, above the worst path
   * - pass-through first station
     - gates of eight registers (RTL); setup kept and hold padded in the routed repair
     - the worst path of the top: +3.8 ps of setup at SS, +6.6 ps of hold at FF

The partition took 681 more placed cells than in revision 1.2 and the top 1,686, most of them setup repair and
hold buffers; the SLVT share of the partition rose from 6.7% to 26.6% of its cells.

Revision 1.4: spare cells
=========================

Revision 1.4 puts a reserve of spare cells and a metal-programmable revision field into both levels, so that a
functional change found after the base layers are made can be an ECO on the metal and via layers alone. The
function, the clocks, the outlines and every target of revision 1.3 stay as they are. A metal-only ECO itself is
not part of this revision.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - bound
     - revision 1.3 (run R32)
   * - spare reach, from every logic cell outside the SRAM pin channels and the vertical channel to the nearest
       whole cluster (Manhattan, cell centres), each level
     - at most 25 um, the cells beyond it listed by class
     - no spares
   * - spare cells, a class of their own in ``make cell-classes``, each level and flat
     - counted, none SLVT
     - 0
   * - revision field, eight bit cells in the top's final netlist
     - present, register reads 0x5452_4602
     - a constant of synthesis
   * - placed cells flat, spares and bit cells included
     - at most 163,945
     - 152,738
   * - ``core_clk`` at 833 ps in ``func``, every other target of revision 1.3 and every sign-off check, both levels
     - met, SIGNOFF PASS
     - met
   * - workload power at TT at 1.2 GHz
     - at most 257.5 mW
     - 216.9 mW

Spare cluster
-------------

A cluster holds 17 cells, listed once in the layout scripts' cluster file. Each kind is one that the design's own
logic uses most at its drive, counted in revision 1.3's final netlists (run R32, all flavours).

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - cells
     - master
     - partition / top
     - reason
   * - 2
     - ``INVx1`` (RVT)
     - 2,644 / 4,820
     - the design's inverter; with ``AO22x1`` a 2-input mux
   * - 2
     - ``BUFx2`` (RVT)
     - 3,109 / 1,444
     - the design's buffer, for a fix that adds load or a delay
   * - 2 and 2
     - ``NAND2x1``, ``NOR2x1`` (RVT)
     - 240 / 14, 152 / 42
     - any small function
   * - 1
     - ``AO22x1`` (RVT)
     - 676 / 14
     - select between two sources; the kit has no mux cell
   * - 1
     - ``OAI22x1`` (RVT)
     - 1,029 / 34
     - the design's most common inverting complex gate
   * - 1
     - ``AO32x1`` (RVT)
     - 1,443 / 532
     - the most common complex gate at both levels, the enable and select terms of the pipeline
   * - 1
     - ``XOR2x2`` (RVT)
     - 162 / 55
     - compare and parity terms, at the design's XOR drive
   * - 2
     - ``SDFHx1`` (LVT)
     - 7,701 / 5,361
     - the design's scan flop, LVT like every flop
   * - 1
     - ``ICGx2`` (LVT)
     - 123 / 117
     - the design's clock gate, which clocks the two spare flops
   * - 1 and 1
     - ``TIEHIx1``, ``TIELOx1`` (RVT)
     -
     - the cluster's own ties

The architecture's first choice had an ``AOI22``, which the design uses 15 times in all, so the cluster takes an
``AO32x1`` instead. No spare is SLVT, because the partition's SLVT share (26.64% in run R32) is close to its 28%
limit, and the logic spares are RVT, since they leak for the whole life of the part and only a few ever switch.
A cluster is 4.16 um wide in two rows (2.25 um²).

Spare grid
----------

Clusters are placed by the layout's spare script after the power grid and before global placement, on a staggered
grid. Grid points lie 22 um apart in x, every second column shifted by 22 um in y, and 44 um apart within a
column, so the points' Manhattan diamonds of 22 um radius tile the plane. Each grid point whose diamond touches a
free row takes a cluster at the nearest free place in two adjacent rows. Rows are then sampled about every micron,
and wherever a sample lies more than 24 um from the nearest cluster, the farthest sample takes one more. The
remaining 1 um to the bound of 25 um covers a cell centre that falls between samples. A square grid would need a
pitch of 25 um for the same reach, about twice as many clusters.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - level
     - rows
     - clusters
   * - ``bank_partition``
     - 186.2 x 58.3 um below the SRAMs, less 4.32 um along the pin edge
     - 20, of which 19 on the grid; 340 cells (1.1% of the partition)
   * - ``operand_store``
     - the arm, 388.7 x 86 um less the descriptor SRAMs and the vertical channel
     - 59, of which 52 on the grid and 7 beside the channel and the handshake region; 1,003 cells (3.2% of the top)

Flat, the spares are 4 x 340 + 1,003 = 2,363 cells, with the 16 bit cells of the revision field, against the 11,207
cells left under the bound. The partition's 20 clusters take 44.6 um², so its starting utilization of 53.84%
(synthesized logic, scan flops and SRAMs in the frozen outline) is 54.08% with the spares beside it
(``make utilization-bank_partition``). The architecture's estimate of 27 and 90 clusters was for a square grid.

Keep-outs:

* the SRAM halos, 2 um round each macro, and in the partition the pin channels between the SRAM pairs, which have
  no rows
* the vertical pass-through channel at the top, 1.08 um wider than its rows on each side, which holds the
  pass-through stations, repeaters and port buffers
* the handshake region beside ``req_ready`` and the partition's region for the queue's full flag (every placement
  region of the floorplan is kept clear)
* the partition's 16 rows along its pin edge (4.32 um), which hold the port buffers and the hold-padded input
  paths
* tap and end cells, which stand before the spares

The reach is measured by the project's spare check in ``make layout-checks`` over cells of synthesis and of the
flow's rebuilt logic, flops and clock gates. Port buffers, repeaters, tree, hold and repair buffers are not
counted, nor are cells in the vertical channel or the SRAM pin channels, and the check lists the cells beyond
25 um by class with their distance. On revision 1.3's placements the grid reaches every such cell within 22.5 um in
the partition and 23.1 um in the arm.

Ties, clocks and protection
---------------------------

Every spare input is tied through the cluster's own ties, and every output is left open. The tie-high cell drives
the 17 inputs of the NANDs, ``AO22x1``, ``OAI22x1`` and ``AO32x1``, and the tie-low cell the other 18, so that each
tie drives at most 18 pins over a few microns of wire. Liberty gives the tie cells no fanout or load limit, and
the 18 pins load each tie with about 10 fF.

A spare flop has its data, scan input and scan enable on the tie-low net, is in no scan chain and is clocked
through the cluster's spare clock gate. The gate's enable and test enable are tied low, so the flops never see an
edge and load no toggling clock pin. The gate's clock pin is connected to the level's ``core_clk`` net when the
cluster is inserted, so that the tree builder takes it as a sink like every other clock gate, and insertion and
skew are measured with the spare gates connected.

The clusters are placed as fixed cells, which global and detailed placement leave where they are. Each cluster's
two ties and their nets are made dont-touch when they are placed, because repair otherwise gives every tied pin a
tie cell of its own (the first partition build with spares gained 570 ties). They have no clock pin, so the tree
builder is not affected. Every other spare cell is made dont-touch once the tree is built, so that later repair
can neither resize nor remove it, while the tree builder could still connect the gates' clock pins. The revision
field's bit cells are made dont-touch before placement.

Timing with the spares
----------------------

The clusters change the rows that the placer works in, and each spare gate is one more sink of the tree, so the
paths of revision 1.3 move. In the partition three changes were needed, each at the cause that the builds of run
R34 showed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - miss
     - cause
     - change
   * - ``req_stall`` 15 ps short of its budget at SS
     - the queue's full flag, which drives it through one inverter and the port buffer, placed 33 um from the pin
       instead of beside it
     - an inclusive region for the flag, 16 x 8 um at the pin's corner
   * - ``req_stall`` still 6.5 ps short
     - the flag's leaf at the far end of the tree from the clock pin, 27 ps after the registers' mean arrival, from
       which the port budgets count
     - the flag clocked from the net that feeds its leaf buffer, one buffer earlier
   * - 32.7% SLVT cells against the limit of 28%
     - setup repair at global route, which gives its 12 ps margin to several thousand cells and did so by swaps to
       SLVT (25.8% after the tree)
     - repair keeps each cell's threshold voltage from global route on, and sizes and buffers instead (23.8%)

The clusters also keep 4.32 um from the partition's pin edge, where the port buffers and the hold-padded input
paths stand.

At the top, the first build with spares missed setup at SS by 8.2 ps on seven inputs of the pass-through's first
station, whose hold at FF then had up to 26 ps to spare. The station's window follows from its budget, its clock
against the sign-off command's reference register and the delay of its hold padding. An input arrives 550 ps after
the reference register's clock and must be captured 25 ps before the next edge, which leaves 258 ps. The sign-off
command picks the reference at each corner, and with the 5% derates on about 420 ps of tree the station was
clocked 62 ps before that register at SS (late launch, early capture) and 34 ps after it at FF. The data must
therefore take at least 3.7 + 8 + 34 = 46 ps from the reference's edge to the station at FF (hold time,
uncertainty, clock gap), and at most 258 - 37 - 62 = 159 ps at SS (setup time of ``SDFHx2``). The delay cells that
pad hold are 2.1 to 2.4 times slower at SS than at FF, so the 46 ps at FF, with about 25 ps of port and wire, take
about 125 ps at SS. That leaves a window of about 34 ps at SS, or 15 ps of hold at FF.

Revision 1.3 padded these inputs to 12 ps of hold beyond the routed repair's own 8 ps, because sign-off had read a
tag input short of hold where the flow saw margin. At 2.3 ps of setup for each picosecond of padding, those 12 ps
took nearly all of the window. The routed repair and the repair after the tree now time the pass-through inputs
from each corner's own mean clock arrival, as the sign-off command does (the gap to the flow's single reference
register measured under 0.2 ps at both corners in run R34), and pad them to 2 ps beyond the repair's margin. The top
then had +2.4 ps of setup at SS and at least +9.0 ps of hold at FF on these inputs.

Scan
----

Spare flops and spare gates are outside the full-scan count, because they hold no state of the function, and the
scan checks list them as such. The 40 chains and their balance are those of section Scan and clock gating. An
ECO that brings a spare flop into service makes three metal changes beside its logic:

#. the spare gate's test enable and the flop's scan enable move from the tie-low net to ``scan_en``, and the gate's
   enable to the new logic's enable (or to the tie-high net)
#. the flop's scan input is stitched into a chain of its own clock, between two flops of that chain
#. the chain stays within 10% of its mean length, which one more flop in a chain of about 190 does

A spare gate or buffer brought into service takes its inputs from the signal nets in place of the tie nets, and its
output drives the new load. The routing of the tie net to the rest of the cluster stays.

Revision field
--------------

The low byte of the identification register is the revision number, defined in *Operand store interface*, section
Identification. It is read from eight bit cells of its own under the control core (``u_control_core.u_revision``),
one a bit, each a tie-high and a tie-low cell side by side of which one drives the bit. Synthesis keeps them, and
the layout keeps the pairs, since they are RVT ties, which the floorplan's tie repair does not split (it works on
the primary LVT tie only). A metal ECO that changes the function moves each changed bit's net from one cell of its
pair to the other, on metal and via layers alone, and that release's own testbench patch expects the new value.

Results
-------

The closing build (run R35, commit d88da19) is one uninterrupted ``make signoff`` in a fresh clone, and gives SIGNOFF
PASS at both levels. The partition has +21.2 ps of setup and +5.4 ps of hold at SS, the top +2.4 ps of setup at SS
and +5.8 ps of hold at FF, and flat timing +5.1 ps of setup at SS with +5.7 and +6.1 ps of hold at SS and FF. Every
logic cell outside the channels lies within 22.5 um (partition) or 23.7 um (top) of a whole cluster. The flat count
is 156,857 placed cells, 2,363 of them spares, against the bound of 163,945, none of the spares is SLVT, and the
workload power at 1.2 GHz is 218.3 mW against 257.5 mW. Equivalence proves both final netlists, spares and bit cells
included, against the RTL, and the locked testbench reads 0x5452_4602 from the identification register.

