R11: whole sign-off run of the top
==================================

The routed top of R10 (commit eac0dca), with the partition's views and GDS of R5, went through a whole run of the
sign-off command (``signoff run signoff/operand_store.toml -j 4``, 90 minutes, DRC most of it):

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 48 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[28], ...
   FAIL  crossings    1 of 2 items passed, 197 s
           fail unlisted/func: 1743 crossings with no [[crossing]] entry: ...
   FAIL  ir           0 of 2 items passed, 1419 s
           fail drop/VDD: 4.1064 % (at most 1.5), 28.7 mV at u_partition2 (95.256, 55.263)
           fail drop/VSS: 4.0703 % (at most 1.5), 28.5 mV at u_partition2 (95.256, 55.647)
   FAIL  gatesim      0 of 18 items passed, 1639 s
           fail final/test=workload: fails from seed1, seed3, ones: %Error: partition_queue.sv:142: Assertion failed
           in operand_store_tb.dut.u_u_partition0.u_queue
   PASS  mutants      2 of 2 items passed, 3285 s
   PASS  drc          3 of 3 items passed, 5380 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL operand_store (not signed off): 25 passed; failed: gatesim, structure, crossings, ir, record

Setup +60.1 ps at SS and hold +5.2 ps at FF in both modes, insertion 415 ps and skew 49.8 ps at SS, power
266.9 mW (244.3 mW of it in the partitions and SRAMs), DRC and LVS clean as the kit allows, and 0 router violations.

* structure and crossings: the top's configuration listed neither the four ignored control write bits nor the
  crossings of the control port and the resets. Both are listed now, and both checks pass on the same layout
  (``--only structure,crossings``: 7 of 7 and 8 of 8 items).
* ir: the drop lies inside the south-west partition, 28.7 mV, where the partition alone dropped 0.36% (R8). The
  top's grid feeds the partitions' supply through too little metal or too few vias. Open.
* gatesim: from random starts, the top's core reset synchronizer, which has no asynchronous reset, can release
  the partitions' reset for up to two edges while their state is still random, and the partition's RTL
  assertions fire at the first edge. The bench passes on the RTL, and the final netlist is proved equal to it
  (equiv and rtl pass). Open: the assertions must wait until the partition's reset has acted.
* record: the top's figures are not yet in ``runs/signoff.csv``. Open.

The open items stand in ``signoff/pending``.
