Pictures
========

Each picture is generated from a layout of the flow and is rewritten by its command. ``VIEWS`` stands for a folder
with the partition's routed views (``PARTITION_VIEWS``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - command
   * - ``operand_store_grt.png``
     - ``make -f flow/flow.mk picture-operand_store LAYOUT_STAGE=5_1_grt PICTURE_WIDTH=1800
       PARTITION_VIEWS=VIEWS``, from run R7
   * - ``operand_store_grt_congestion.png``
     - ``python3 scripts/congestion_heatmap.py`` on the DEF, route guides and congestion report of the same run, with
       ``--scale 2``: demand over the estimated tracks of each gcell, grey over the partitions, white where the
       router reports an edge over capacity
   * - ``operand_store_final.png``
     - ``make picture-operand_store LAYOUT_STAGE=6_final PICTURE_WIDTH=800 PARTITION_VIEWS=VIEWS``, from run R10
   * - ``bank_partition_final.png``
     - ``make -f flow/flow.mk picture-bank_partition LAYOUT_STAGE=6_final PICTURE_WIDTH=1000``, from run R5
   * - ``operand_store_gds.png``
     - ``make picture-gds`` after ``make handoff``, from the top's hand-off GDS with the four partitions merged in, of
       revision 1.3 (run R33): partition and die outlines white, SRAM outlines pale (the kit's SRAMs are
       abstracts), placed cells teal, M2 and M3 blue-grey, M4 and M5 yellow, M6 purple, M7 red; supply straps left
       out
   * - ``operand_store_grid.png``
     - ``PICTURE_SUPPLY=1 PICTURE_WIDTH=1000 make picture-operand_store LAYOUT_STAGE=6_final``, from run R20: the
       supply straps alone (signal and clock wires and the cells' layers below M4 hidden), in the viewer's layer
       colours; the widest vertical straps are M9
   * - ``operand_store_sram_grid.png``
     - the same with ``PICTURE_AREA="16 136 50 166"``: the two descriptor SRAMs (black: their halos) with their own
       M5, M6, M7 and M8 straps and the M9 pair that crosses them
   * - ``operand_store_counters.png``
     - ``make picture-counters`` of commit 0b298d2 (its generator left main with the ECO), from the revision 1.1
       layout of run R24: the arm (y 125 to 180 um) with the start's cells grey and macros blue, and the cells that
       the ECO added drawn three pixels wide by kind: flops red, gates orange, buffers and inverters yellow, leaf
       buffer copies cyan
   * - ``bank_partition_spares.png``, ``operand_store_spares.png``
     - ``make picture-spares`` after ``make handoff``, from the hand-off GDS and spare tables of the revision 1.4
       work build (run R34, commit 88ee3f3), whose layouts the closing build of run R35 repeats (the same DEF checksums):
       placed cells teal and SRAM outlines pale, without wires. The
       partition's 20 spare clusters are framed yellow. In the top its own 59 clusters are framed yellow, the 80 of
       the four partition copies green, and the revision field's 16 bit cells are filled and framed magenta
