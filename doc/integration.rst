===================
Integration notes
===================

The operand store is delivered as one hard block, ``operand_store``, with its four ``bank_partition`` copies placed
inside it. This page gives what the core's integrator needs beyond *Operand store interface*.

Views
=====

The Makefile writes every view from the committed sources. None is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - partition
     - top
   * - GDS
     - ``make final-bank_partition``, ``6_final.gds``
     - not built yet
   * - abstract (LEF)
     - ``make views-bank_partition``, ``bank_partition.lef``
     - not built yet
   * - timing (Liberty), SS, TT and FF
     - ``make views-bank_partition``, ``bank_partition_SS.lib`` and so on
     - not built yet
   * - netlist
     - ``6_final.v``
     - ``build/synth/operand_store/synth.v`` (synthesis only)
   * - parasitics (SPEF)
     - ``6_final.spef``
     - not built yet
   * - constraints (SDC)
     - ``constraints/bank_partition.func.sdc``, ``.shift.sdc``
     - ``constraints/operand_store.func.sdc``, ``.shift.sdc``

Layout results are written to ``build/flow/results/asap7/LEVEL/base``. The partition's timing views are written
one corner a session from the final database, with its extracted parasitics and without the ports' driving cells,
which the timing model would otherwise count into every arc.

Outline and pins
================

The die is 390.852 x 301.86 um. The request and response ports are on the west edge within the arm's span, on M4
and M6. The pass-through input is on the south edge and its output on the north edge, within the 12 um vertical
channel on M3, M5 and M7. The control port, both clocks, both resets and the scan ports are on the east edge. Signal
routing stays on M1 to M7; M8 and M9 carry the supply mesh (``VDD``, ``VSS``), whose M9 straps are the block's
supply pins.

Clocks and resets
=================

``core_clk`` (1.0 ns) and ``cfg_clk`` (8.0 ns) are asynchronous to each other and both must run during a reset.
Port budgets count from the mean clock arrival at the registers, so the integrator's clock arrives at the block pin
and the block's insertion delay is its own: at global route of the top (run R4) it is at most 511 ps at SS.
``core_rst_n`` must be held low for at least five ``cfg_clk`` periods and ``cfg_rst_n`` for at least three; both may
be asserted asynchronously and are synchronized inside.

Scan
====

There are 40 chains. Chains 0 to 7 are the top's, and chain 7 holds the ``cfg_clk`` flops; chains 8 + 8p to
15 + 8p are partition p's. ASAP7's scan flop has an inverted output only, so every flop inverts: a chain of n flops
delivers its input inverted n times. The partition's chain order is written to ``scan_chains.txt`` in its results.
The top's chain order is written to ``scan_chains.txt`` in the top's results: chains 0 to 6 hold 809 ``core_clk``
flops each and chain 7 the 79 ``cfg_clk`` flops, all on the rising edge, so no chain has a lock-up latch.
