Placed cells by class
=====================

``scripts/cell_classes.py`` sorts every cell of a level's final layout into one class and checks the classes
against the synthesized netlist that the layout started from. It reads the final DEF, its components and the head
of every net, the LEF of the kit's cells, the SRAMs and the partition abstract, and the netlist, and writes a
summary to ``build/shares/``. ``make cell-classes`` runs both levels, and ``make layout-checks`` includes them. The
table of both levels, with the causes of the large classes, is in *Tapaculo-RF design plan*, section Placed cells.

Classes
-------

A cell takes the first class whose rule it meets.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - rule
   * - not counted
     - LEF class ``BLOCK`` (SRAMs, partitions), ``CORE SPACER`` (fillers, and decaps by their master ``DECAP*``),
       ``CORE WELLTAP`` or ``ENDCAP`` (tap and row-end cells, listed apart)
   * - spare cells
     - name ``spare_cNNN_KIND`` with a kind of ``flow/common/spare_cluster.txt``, and the function of that kind's
       master at any drive or threshold
   * - revision bit cells
     - master ``TIEHI*`` or ``TIELO*`` under ``u_revision``, whose name must be a cell of synthesis
   * - tie cells, clock gates
     - master ``TIE*``, ``ICG*``
   * - scan and plain flops
     - master ``SDF*`` or ``DFF*``, whose name must be a flop of synthesis
   * - hold buffers
     - name ``holdN``, a buffer, inverter or delay cell
   * - port buffers
     - name ``inputN``, ``outputN``, ``scan_input_buffer_N``, ``scan_output_buffer_N`` or ``port_bufferN`` (given
       back by the routed-database repair), a buffer that reaches a port, directly or through later repair buffers
   * - clock tree buffers
     - name ``clkbuf_*``, ``clkinv_*`` or ``sram_clock_buffer_N``, a buffer or inverter that drives a clock net
   * - slew and load repair buffers (``repair_design buffers`` in the summary)
     - name ``load_slewN``, ``max_capN``, ``max_lengthN``, ``wireN`` or ``fanoutN``
   * - setup repair buffers
     - name ``rebufferN`` or ``splitN``, which timing-driven placement and setup repair give
   * - logic from synthesis
     - name of a combinational cell of the netlist, with the same function at any size or threshold; the
       response merge's OR4 may have become an OR3
   * - logic made by the flow
     - name ``remapN`` (cones rebuilt by setup repair), or ``NAME_east``, an OR2 split from the merge's OR4 ``NAME``,
       which setup repair may have rebuilt in turn

A cell that meets no rule, or that differs from its synthesized cell, fails the check. The check also fails when a
synthesized flop or clock gate is missing from the layout, and when synthesized gates other than buffers and
inverters are gone without any rebuilt cones to replace them, when a synthesized revision bit cell is missing, and
when a spare is an SLVT cell. The summary has a row for the spares that are SLVT. Placed cells are counted without
the tap and row-end cells, like the flow's final summary, and both give the same count. The runs with spares are
in ``spare_checks.rst``.

Results
-------

.. code-block:: text

   make cell-classes

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - layout
     - placed cells, cell area (um²)
     - against synthesis
   * - ``bank_partition``, final of run R21
     - 33,298, 5,619.4
     - 8,191 flops and 115 clock gates of 8,191 and 115; 300 buffers and inverters and 1,342 gates removed, 2,221
       rebuilt
   * - ``operand_store``, final of run R21
     - 30,182, 4,051.3
     - 5,742 flops and 89 clock gates of 5,742 and 89; 209 buffers and inverters and 173 gates removed, 1,020
       split from the merge and 331 rebuilt

Both pass (``4 passed, 0 failed``). The layouts are the final ones of release 1.0, the closing build of run R21
(commit 480162d). The summaries were written by ``make cell-classes`` on a rebuild of that commit, whose final
netlists, parasitics and partition views are the same files as those of R21, and they give R21's figures.

Failures on bad inputs
----------------------

These runs were made before the closing build. Each used the top's global-route layout of run R12 or its netlist
with one fault, and ended with make's exit status 2.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - result
   * - the DEF cut after 9 MB
     - ``cannot be classified: ...: no END DESIGN line (truncated?)``
   * - ``rebuffer10000`` renamed ``mysteryrebuffer10000`` in the DEF
     - ``mysteryrebuffer10000 (INVx3_ASAP7_75t_R, CORE) fits no class``
   * - the same in the components only
     - ``net net10000 connects rebuffer10000, which is no component``
   * - ``hold14742`` given the master ``NAND2x1_ASAP7_75t_R``
     - ``hold14742 (NAND2x1_ASAP7_75t_R, CORE) fits no class``
   * - the port ``req_wdata[470]`` taken off the net of ``input1000``
     - ``input1000 (HB1xp67_ASAP7_75t_R, CORE) fits no class``
   * - one flop's instance line taken out of the netlist
     - ``... is a flop that synthesis did not make`` and ``5,742 flops placed, 5,741 synthesized``
   * - the netlist's ``_19837_`` changed from NAND2 to NOR2
     - ``_19837_ is a NAND2x1_ASAP7_75t_SL, but synthesis made it a NOR2x1_ASAP7_75t_L``
   * - a netlist that does not exist, ``FLOW_HOME=/nonexistent``
     - ``missing netlist ...``, ``missing LEF ...``

Flat bound
----------

``make cell-classes`` ends with ``scripts/cell_bound.py``, which adds the partition's count four times, as the
top's DEF places it, to the top's count and holds the sum to the bound of revision 1.2 (152,000). A miss fails the
target unless ``signoff/pending`` holds a row with the key ``placed_cells_flat``, and such a row under a sum that
meets the bound fails it too. These inputs were tried on the class summaries of release 1.0's layouts (163,374 flat)
before the first build of revision 1.2; each failing case ended with exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - result
   * - the summaries as they are, no pending row
     - ``FAIL placed cells flat 163,374, over the bound of 152,000 by 11,374``
   * - with a pending row ``placed_cells_flat``
     - ``OPEN placed cells flat 163,374, over the bound of 152,000 by 11,374; pending: ...``, exit status 0
   * - the same row under a bound of 170,000
     - ``FAIL placed cells flat 163,374 meets its bound, so the pending row placed_cells_flat must go``
   * - a partition summary that does not exist
     - ``missing class summary ...: make cell-classes writes it``
   * - the top's summary cut after 1,500 bytes
     - ``... has no row 'placed cells without taps'``
