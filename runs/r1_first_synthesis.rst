R1: first synthesis of both levels
==================================

Both levels were synthesized flat at the slow corner with ``QUEUE_DEPTH`` = 2 (``make synth``). The top keeps the
partition as a black box.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um²)
     - macro area (um²)
     - SLVT share
     - planned cells
   * - ``bank_partition``
     - 23,094
     - 8,191
     - 4,063
     - 5,504
     - 2.5%
     - 26,000
   * - ``operand_store``
     - 14,137
     - 5,742
     - 2,265
     - 151
     - 0.5%
     - 17,000

Four partitions and the top give 106,500 cells at synthesis against the planned 121,000 placed. Placement, the
scan swap, the clock tree and repair add buffers, so the placed count is the figure to compare, and it is reported
with the layout runs. ``QUEUE_DEPTH`` = 1 would remove one queue entry and one FIFO entry (about 2,250 flops) from
each partition and move the design further from the plan, so ``QUEUE_DEPTH`` stays at 2.

Synthesis spends any slack on area, so the estimated worst slack of +0.3 ps (partition) and +2.9 ps (top) says
little about the layout. The three worst paths it reported were the request row compares at the partition inputs,
the arbiter to the SRAM write data, and the descriptor SRAM through the address stage to the error status. The last
was shortened before placement by comparing the lane offset with the room left above the base instead of adding
first. About a third of the top's cells are inverters, because every ASAP7 flop has an inverted output only and
the registers keep their polarity for the equivalence checks.

The partition's 8,191 flops match the plan's count of the service register, two queue entries and four FIFO
entries. The synthesis log notes ten constant read-data bits at the top, which the kept-register policy leaves in.
