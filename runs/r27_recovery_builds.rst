R27: builds of revision 1.2
===========================

Revision 1.2 was built up one fix at a time on the folded sources, each judged at the clock tree or the flow's final
report of the level it changes, and the top was built again on each new partition. The figures are those of the
flow's own reports (``6_final_summary.txt`` and the final report's clock summary), with extracted parasitics, and
of ``make cell-classes``. Sign-off was not run on these builds; the closing build of run R28 is judged by it.

Folded top and its clock tree
-----------------------------

The first build of the folded sources (commit 8680eb8) placed and routed the counters with the rest of the top and
missed setup at SS by 111.3 ps, on a descriptor SRAM's read path into the control port's error status. The tree
builder, allowed every buffer, had put seven HB1xp67 delay cells on branches, one of them ahead of the SRAM with
110 ps of delay and 188 ps of slew. With the tree held to BUFx4f to BUFx24 the miss was 9.4 ps: the SRAM's leaf
buffer copy was the BUFx4f of its nearest leaf and drove the clock pin 74 ps after the leaf. A BUFx12f took that to
+18.9 ps. Fed one level above the leaf, the SRAMs are clocked 36 ps before the top's flops at SS and the path has
+53.4 ps (commits c645252 and 884c6d4).

.. code-block:: text

   slow  setup worst   -111.3 ps      HB1xp67 in the tree
   slow  setup worst     -9.4 ps      BUFx4f to BUFx24, leaf copy BUFx4f
   slow  setup worst     18.9 ps      BUFx12f beside the leaf
   slow  setup worst     53.4 ps      BUFx12f one level up, gated partitions, planned arm repeaters

Planned repeaters on the arm
----------------------------

The request trees of R24 carried 5.14 cells each (3.79 setup repair, 0.51 slew repair, 0.85 inverters of
synthesis), in 4.3 stages on 2.5 branch nets, with 416 um of routed wire against a span of 285 um, so the wire was
close to the least for the span and the cells were the waste. After routing, every request pin kept at least
+108 ps of setup at SS. In a baseline of the top at global route, 7,737 of its 8,652 setup repair buffers already
stood after global placement: timing-driven placement buffers the nets while the cells are still heaped and prices
every wire at the platform's mean resistance, and its repair aims at the least delay, a repeater every 70 to 100 um
at SS. The planned chains (``flow/operand_store/arm_repeaters.tcl``) were judged at global route on the top with
the R24 partition's views, the arm's layers unchanged:

.. list-table::
   :header-rows: 1
   :widths: 34 11 9 10 9 11 16

   * - top at global route
     - setup repair
     - slew repair
     - planned
     - hold
     - placed cells
     - request pins, worst setup at SS
   * - baseline
     - 8,652
     - 708
     - 0
     - 3,202
     - 30,762
     - +10.2 ps
   * - chains at 200 um of BUFx4, not held
     - 7,510
     - 885
     - 812
     - 2,821
     - 30,431
     - -
   * - chains at 150 um of BUFx6f, held
     - 3,594
     - 870
     - 3,981
     - 3,030
     - 29,699
     - +65.1 ps
   * - held below 200 ps of slew through the repair after the tree, then open (kept)
     - 1,913
     - 930
     - 3,981
     - 2,688
     - 27,830
     - +59.1 ps

Not held, repair took most of the planned cells out and put its inverter chains back. Held through global route,
one planned net read 324 ps of slew against the 320 ps limit, so the kept form opens the chains to the repairs once
the tree is built. Every global route had a worst path from a descriptor SRAM into the control port, on the tree
fault of the section above, which the top's later builds do not have.

SRAM clock gates
----------------

Two ways of clocking each SRAM through its gate were tried on the partition alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - partition
     - SRAM arrival against flops, SS
     - setup SS / hold FF
     - placed cells
     - ``power_mw``
   * - revision 1.1 (R24), SRAM on a copy of its nearest leaf buffer
     - +9.2 ps
     - +25.0 / +6.0 ps
     - 33,298
     - 59.03 mW
   * - gate off the tree while it is built, then fed beside the nearest leaf
     - +54.9 ps
     - +17.5 / +4.3 ps
     - 33,901
     - 42.95 mW
   * - gate left on the tree, which balances the SRAM behind it
     - -4.5 ps
     - +13.2 / +6.0 ps
     - 33,713
     - 42.94 mW

The first way clocked the SRAMs 55 ps after the flops, because the gate is slower than the leaf buffer it stands in
for, and hold at their inputs took 809 more buffers. The second is the one kept. The power figures are those of the
sign-off command's power group on each partition alone (``--only design,power``).

Partition fixes alone
---------------------

Each partition fix was first tried alone on revision 1.1's partition, whose rebuild from the folded sources equals
R24's layout. The figures are those of the flow's final report and of ``make cell-classes``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - partition
     - hold buffers (on scan links)
     - placed cells
     - setup SS / hold FF
   * - revision 1.1 (R24)
     - 3,988 (2,060)
     - 33,298
     - +25.0 / +6.0 ps
   * - scan chains stitched again by leaf after the tree
     - 2,083 (42)
     - 31,121
     - +25.8 / +6.1 ps
   * - minimum input budgets of the R24 top (4, 9, 17, 27 and 9 ps)
     - 3,416
     - 32,354
     - +24.2 / +6.1 ps

With the chains by leaf, the scan shift simulation passed and the sign-off command's timing, crossings and SDC
groups passed on the partition (+30.2 ps setup at SS, +5.2 ps hold at FF). With the budgets, flat timing against the
R24 top kept hold inside a partition at +6.05 ps at FF.

Partition fixes together
------------------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - partition
     - setup SS / hold FF
     - hold buffers
     - placed cells
     - SLVT
   * - SRAM clock gates
     - +13.2 / +6.0 ps
     - 4,181
     - 33,713
     - 6.9%
   * - and scan chains by clock leaf
     - +10.1 / +6.1 ps
     - 2,090
     - 31,319
     - 12.1%
   * - and minimum input budgets from the R24 top
     - -2.7 / +6.3 ps
     - 1,506
     - 30,423
     - 6.1%
   * - and 8 ps of setup margin in the routed-database repair
     - +4.6 / +6.3 ps
     - 1,506
     - 30,423
     - 6.1%
   * - the same with the clock tree of BUFx6f and BUFx12f at a skew limit of 20 ps
     - +33.5 / +5.0 ps
     - 1,748
     - 31,092
     - 5.4%
   * - the same with setup unchecked from ``scan_en`` during repair
     - +29.4 / +5.4 ps
     - 1,837
     - 30,709
     - 2.5%

The miss of -2.7 ps was an input path from ``req_row[29]`` into the conflict compare, made by the routed-database
repair: it repaired setup to 0 ps, and its hold buffers and their new routes then took the path under. A setup
margin of 8 ps there gave +4.6 ps with the same cells. The smaller clock buffers and the unchecked scan enable each
gave more cells and left hold at FF under the 6 ps that flat timing needs inside a partition, so neither was kept.

The top on the gated partition with scan chains by leaf and the R24 budgets had 28,508 placed cells, setup +39.2 ps
at SS and hold +8.0 ps at FF, and the flat count was 150,200 (4 x 30,423 + 28,508).

Input budgets on the revision 1.2 top
-------------------------------------

``make partition-arrivals`` on that build gave the least arrivals at FF below. The planned arm repeaters bring the
request earlier than in R24, so three budgets were lowered to the rule's new bound (commit afdbf72).

.. code-block:: text

   group            SS_func  SS_shift   FF_func  FF_shift   least  unbuffered  at
   core_rst_n         171.4     171.4      87.6      87.6    87.6        19.4  u_partition0 FF func core_rst_n
   req_bank            91.7      91.7      32.5      32.5    32.5        25.9  u_partition2 FF func req_bank[8]
   req_lane_mask       54.1      54.1      11.6      11.6    11.6        11.6  u_partition2 FF func req_lane_mask[4]
   req_row             54.8      54.8      14.1      14.1    14.1        14.1  u_partition2 FF func req_row[38]
   req_wdata           51.1      51.1      13.2      13.2    13.2        12.3  u_partition2 FF func req_wdata[154]

At those budgets the partition had 30,975 placed cells (1,700 hold buffers) and the flat count missed its bound by
408 on the earlier top. The margin below the least arrival was then taken as 5 ps instead of 10 (commit f0ce669
gives the budgets of 8, 9, 25, 6 and 19 ps), which covers a rebuilt top's tree and leaves the check to the closing
build's own arrivals. The last build before the closing run gave the partition 30,087 placed cells (990 hold
buffers, setup +5.6 ps at SS and hold +6.2 ps at FF at the final report), the top 27,980 (setup +54.2 ps, hold +8.1
ps) and 148,328 flat, and its arrivals kept every budget under its bound:

.. code-block:: text

   group            SS_func  SS_shift   FF_func  FF_shift   least  unbuffered  at
   core_rst_n         190.3     190.3      86.7      86.7    86.7        23.8  u_partition1 FF func core_rst_n
   req_bank            94.5      94.5      38.6      38.6    38.6        38.6  u_partition2 FF func req_bank[10]
   req_lane_mask       68.2      68.2      22.7      22.7    22.7        22.7  u_partition2 FF func req_lane_mask[6]
   req_row             84.2      84.2      32.9      32.9    32.9        28.9  u_partition2 FF func req_row[34]
   req_wdata           76.6      76.6      26.5      26.5    26.5        12.8  u_partition0 FF func req_wdata[517]

Not run on these builds: the sign-off command, flat timing, the scan shift simulation and the IR check, which the
closing build runs.
