Hold-buffer and SLVT shares, partition utilization
===================================================

Three targets of ``scripts/checks.mk`` hold the final layouts to the specification's cell targets and the
partition to its planned starting utilization. They read the final DEF of each level and the LEF sizes of the
kit's cells, the SRAMs and the partition abstract, and write a summary to ``build/shares/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - checks
   * - ``cell-shares-bank_partition``
     - hold buffers at most 10% of cell area, SLVT at most 28% of cells, in the partition
   * - ``cell-shares-operand_store``
     - the same in the top alone, in the partition, and flat (the top with its four partitions opened)
   * - ``utilization-bank_partition``
     - starting utilization within 0.5 points of 54%, with the final utilization reported

Definitions
-----------

Cell area is the area of every standard cell in the layout: logic, flops, clock buffers and clock gates, repair
buffers and tie cells. Macros (the SRAMs, and at the top the four placed partitions) are left out, and so are the
physical-only cells, which the LEF classes as ``CORE SPACER`` (fill and decap) or ``CORE WELLTAP`` (taps and the
row-end cells). In ASAP7 these are exactly the cells that the flow's stage report drops by name (``TAPCELL``,
``FILLER``, ``DECAP``), so both give 33,927 cells and 5,681.7 um² for the partition.

Hold repair names every buffer that it inserts ``holdN``, after the clock tree and again after global route
(4,078 and 923 in the partition). The check counts the instances whose whole name is ``hold`` and a number. The
stage report counts every name that begins with ``hold``, which would also take an RTL instance of that name. No
such instance exists at either level, and both rules give 5,001 in the partition and 2,918 at the top. The
partition's hold buffers are ``BUFx2`` and ``BUFx4``, the top's are the delay cells ``HB1xp67`` to ``HB4xp67``.

A cell is SLVT when its master ends in ``_SL``. The specification counts cells, so the check divides counts, and
the summary gives the area share beside it.

The flat figures add the top's cells to those of each placed partition's own final layout, four times. The
partition layout's die must equal the abstract that the top placed (188.352 x 104.76 um), so that two different
partitions are never mixed.

The starting utilization is the one the outline was drawn for in the plan (*Tapaculo-RF design plan*, section Die
and pin fields): the cells of the netlist that the layout started from, with every ``DFFHQN`` counted as the
``SDFH`` that replaces it after the floorplan, plus the eight SRAMs, over the core area of the flow settings. The
outline's width is a multiple of 1.728 um, and one such step at the core height of 102.6 um is 177 um², or 0.93
points, so the outline can lie up to half a step from 54%. The tolerance is therefore 0.5 points either side. The
final utilization takes the cells and SRAMs of the final DEF over the same core and is reported without a limit.

Results
-------

.. code-block:: text

   make cell-shares-bank_partition cell-shares-operand_store utilization-bank_partition

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 12 12

   * - layout
     - cells
     - cell area (um²)
     - hold buffers
     - hold share
     - SLVT share
   * - ``bank_partition``, final
     - 33,927
     - 5,681.7
     - 5,001
     - 6.86%
     - 2.73%
   * - ``operand_store``, final
     - 29,830
     - 4,205.5
     - 2,918
     - 5.61%
     - 5.83%
   * - flat, final
     - 165,538
     - 26,932.4
     - 22,922
     - 6.66%
     - 3.29%
   * - ``operand_store``, global route of run R7
     - 32,162
     - 4,039.8
     - 5,433
     - 9.33%
     - 4.42%
   * - flat, with the top of run R7
     - 167,870
     - 26,766.7
     - 25,437
     - 7.23%
     - 3.06%

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - ``bank_partition``
     - area (um²)
     - utilization
     - check
   * - start: 23,094 cells (8,191 flops as scan flops) and 8 SRAMs
     - 4,659.9 + 5,617.9 = 10,277.8
     - 53.80%
     - 54% +/- 0.5, passes
   * - final: 33,927 cells and 8 SRAMs
     - 5,681.7 + 5,617.9 = 11,299.6
     - 59.15%
     - reported

The core is 186.192 x 102.6 um (19,103.3 um²). The flow's floorplan report gives the same start (10,278 um², 54%).
Its final figure of 11,334 um² (59%) also counts the 35 um² of taps.

Lines from the summaries:

.. code-block:: text

   PASS operand_store: hold buffers 5.61% of cell area (limit 10%)
   PASS operand_store: SLVT 5.83% of cells (limit 28%)
   PASS bank_partition: hold buffers 6.86% of cell area (limit 10%)
   PASS bank_partition: SLVT 2.73% of cells (limit 28%)
   PASS flat: hold buffers 6.66% of cell area (limit 10%)
   PASS flat: SLVT 3.29% of cells (limit 28%)
   6 passed, 0 failed
   PASS bank_partition: starting utilization 53.80% (plan 54% +/- 0.5 points)

Failures on bad inputs
----------------------

Each check was run once on a broken input and once with its limit set tight, and each run ended with make's exit
status 2.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - command
     - result
   * - ``make cell-shares-bank_partition SHARES_DEF_bank_partition=`` a DEF cut inside its components
     - ``FAIL bank_partition: cannot be checked: ...: ends inside the components (truncated?)``
   * - the same, with a DEF cut inside its nets
     - ``... no END DESIGN line (truncated?)``
   * - the same, with one master renamed ``BUFx4_ASAP7_75t_Q``
     - ``... no LEF for 1 of its masters: BUFx4_ASAP7_75t_Q``
   * - the same, with the dash of one component removed
     - ``...:57726: unparsed component: hold10001 BUFx4_ASAP7_75t_R + SOURCE TIMING ...``
   * - ``make cell-shares-operand_store SHARES_DEF_operand_store=build/shares/none.def``
     - ``FAIL operand_store: cannot be checked: missing DEF build/shares/none.def``
   * - ``make cell-shares-bank_partition FLOW_HOME=/nonexistent``
     - ``... missing LEF /nonexistent/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef``
   * - ``make cell-shares-bank_partition HOLD_AREA_LIMIT_PCT=5``
     - ``FAIL bank_partition: hold buffers 6.86% of cell area (limit 5%)``
   * - ``make cell-shares-operand_store SLVT_CELL_LIMIT_PCT=3``
     - ``FAIL operand_store: SLVT 5.83% of cells (limit 3%)`` and ``FAIL flat: SLVT 3.29% of cells (limit 3%)``
   * - ``make utilization-bank_partition UTILIZATION_TOLERANCE=0.1``
     - ``FAIL bank_partition: starting utilization 53.80% (plan 54% +/- 0.1 points)``
   * - ``make utilization-bank_partition SHARES_DEF_bank_partition=`` a DEF cut inside its nets
     - ``... no END DESIGN line (truncated?)``
   * - ``make utilization-bank_partition UTILIZATION_NETLIST_bank_partition=`` a netlist cut after 60,000
       lines
     - ``... ends inside a module (truncated?)``

Open points
-----------

The top's figures come from the first final layout of its current run (DEF sha256 2fb9a858). They must be taken
again from the top that goes to sign-off. At global route in run R7 the top alone had 9.33% of its cell area in hold
buffers, close to the limit, and the current layout has 5.61%. The flat share is dominated by the partitions, which
hold 84% of the cell area.

The checks read final layouts, which the CI flow does not reach, so they run after the top's final stage and not in
CI. The top's utilization is not checked, because the plan sets 54% for the partitions only.
