R12: repair buffers of the top, two settings tried
===================================================

The placed design has 165,719 cells against the plan's first estimate of 121,000 (run R5 and R10). Counted by
class (``make cell-classes``, *Tapaculo-RF design plan*, section Placed cells), the largest class that only the top
has is its 8,223 setup repair buffers. All of them are named ``rebufferN``, and 8,128 were already in place after
timing-driven global placement, which buffers and sizes on its own early, spread placement and keeps the result.
Of these, 4,560 sit on the 1,201 request bits that fan out from the dispatch register to the four partitions, and
2,073 on the merged read data. In the final layout the request pins meet setup by 150 ps or more at SS, and the
merged read data by 93 ps or more, so the buffers looked larger than the timing asked for.

The top was taken to global route three times from the same netlist and partition views (``make
grt-operand_store FLOW_CORES=4 PARTITION_VIEWS=...``, about three minutes each). The first run used the committed
settings and gave the figures of run R9 again. The second kept none of the placement's buffers
(``GPL_KEEP_OVERFLOW = 0`` in the top's settings), so that repair after placement buffers the settled placement.
The third let placement and setup repair give slack beyond the target back for area, with a setting of the
router's own in ``tools/layout_operand_store.tcl``.

.. code-block:: text

   second run, setup repair after the tree
       0 |  0 |  0 |  0 |  0 |  0 |  +0.0% | -351.916 | -16750.0 |  199 | u_partition0/req_row[15]
   [INFO RSZ-0059] Removed 2245 buffers.
   [INFO RSZ-0040] Inserted 5318 buffers.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure at global route
     - committed settings
     - no placement buffers kept
     - slack spent on area
   * - cells (um²)
     - 29,830 (4,205.5)
     - 30,626 (4,258.0)
     - 29,894 (4,235.2)
   * - setup repair buffers
     - 8,223
     - 5,318
     - 7,957
   * - slew and load repair buffers
     - 746
     - 3,645
     - 745
   * - hold buffers
     - 2,918
     - 3,181
     - 3,248
   * - port buffers
     - 2,665
     - 2,943
     - 2,644
   * - setup after the tree, before repair (ps)
     - -16.4 at 19 ends
     - -351.9 at 199 ends
     - -80.5 at 44 ends
   * - WNS / TNS at SS (ps)
     - +41.2 / 0
     - +26.1 / 0
     - +19.6 / 0
   * - hold at FF (ps)
     - +3.2
     - -1.5 (TNS -2.0)
     - +2.1
   * - overflow, first route / after repair
     - 64 / 104
     - 338 / 309
     - 71 / 87

Without the placement's buffers, repair after placement found 2,154 slew and 1,090 load violations and buffered
them, and the request paths then missed setup by up to 352 ps. Setup repair after the tree brought the repair
buffers back to 8,963, six fewer than before, and the layout ended with more cells, less setup margin, a hold miss
and three times the overflow. Spending slack on area resized cells and left the buffer count as it was. Neither
setting was kept. The request buffers are the price of crossing up to 450 um of the arm in about 500 ps, not of
buffering too early.

Not tried: moving the dispatch register towards the centre of the arm, which shortens the fan-out trees and
lengthens the path from the address stage, and the partition's own flow, whose hold repair still pads ends that
meet narrowly. The runs stopped at global route, so their routed and extracted figures are unknown.
