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

Not run on these builds: the sign-off command, flat timing, the scan shift simulation and the IR check, which the
closing build runs.
