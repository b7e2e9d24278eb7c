Spare cell checks
=================

Revision 1.4 places clusters of spare cells and a revision field of bit cells in both levels (*Tapaculo-RF design
plan*, Revision 1.4). ``scripts/spare_check.py`` holds each level's final layout to the rules of the clusters, and
``make spare-check-bank_partition`` and ``make spare-check-operand_store`` run it as part of ``make layout-checks``.
The top's run also gives the flat view, with the partition's layout opened in each of its four copies. Layouts
with spares did not exist when the check was written, so every run below used test copies of the revision 1.3
final DEFs (closing build of run R32) that had clusters added by an edit in the build folder. The copies are not
layouts and are not kept in the project.

Rules
-----

The cluster content is read from ``flow/common/spare_cluster.txt``, and a spare is a cell named
``spare_cNNN_KIND`` with a kind of that list.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - rule
   * - reach
     - Every logic cell of the level is at most 25 um (``SPARE_REACH_UM``) from the centre of the nearest whole
       cluster, Manhattan distance between centres. Logic cells are the classes of ``scripts/cell_classes.py`` for
       synthesized logic, logic made by the flow, flops and clock gates. Port buffers, repeaters, clock tree,
       hold and repair buffers, tie cells and revision bits are not counted. Cells in a channel are left out. A
       channel is a gap of 1 to 15 um between two blocks side by side, over the height they share, together with
       every row that lies within such a gap. This finds the partition's four SRAM pin channels, which hold no
       rows, and the top's vertical channel, whose rows span x 191.484 to 199.368 um outside the arm. The cells
       beyond the reach are listed by class with their distance.
   * - ties
     - Every input of a logic spare is on its cluster's ``spare_cNNN_high`` or ``spare_cNNN_low`` net, the flops'
       D, SI and SE and the gate's ENA and SE on the low net, and the flops' CLK on ``spare_cNNN_gclk``, which
       clocks exactly the two flops. Each tie net is driven by its own cluster's tie cell, reaches no cell outside
       the cluster, and has at most 18 loads.
   * - open outputs
     - No spare output is connected, except the tie cells' outputs and the gate's GCLK.
   * - whole and fixed
     - Every kind of the list is present once in each cluster with the listed master, and every spare is
       ``FIXED``. Only whole clusters count for the reach.
   * - threshold
     - No spare is an SLVT cell.
   * - scan
     - Each spare flop has SI and SE on its cluster's low net and QN open, and is not in the level's scan chain
       record.
   * - clock
     - Each spare gate's CLK is on a net driven by a clock tree buffer, and the trace back from that net through
       buffers and inverters ends at the ``core_clk`` port. A net that also feeds further tree buffers is
       accepted, because the top's own tree has sinks on such nets (``clknet_leaf_29_core_clk`` drives five
       buffers and a clock gate).
   * - flat
     - Every logic cell of the top and of each partition copy is within the reach of a whole cluster of its own
       layout, since an ECO changes the metal of one level. The spare count and SLVT count are given flat, and
       each copy's ``core_clk`` pin traces back to the top's ``core_clk`` port.

The kit's Liberty gives the tie cells no fanout or load limit. A cluster ties 35 inputs with its own two tie
cells, so one of them drives at least 18, and 18 is the bound. An input of these cells is at most 1.12 fF at SS,
so a tie net carries about 20 fF at most.

A layout without clusters fails the check. The final layout of revision 1.3 gives ``no spare cluster in the
layout`` and ``reach, no whole cluster for 23,426 logic cells``.

Test copies
-----------

The copies were written from ``6_final.def`` of both levels in the clean build of revision 1.3 (commit 24a74b5).
Clusters stand on a plain grid, each as three rows of cells on the level's rows with the rows' orientation:
24 in the partition (8 x 3, 23.5 um by 19.4 um, over the rows below the SRAMs) and 64 in the top's arm (16 x 4,
columns 24.57 um apart and 11.4 um either side of the vertical channel's centre, rows 21.5 um apart). The low net
of each cluster has 18 loads (the flops, the gate, the inverters, the buffers, the NORs and the XOR) and the high
net 17 (the NANDs, AO22, OAI22 and AO32). Each spare gate's CLK was added to the nearest ungated
``clknet_leaf_*_core_clk`` net. The spares overlap placed cells and fillers, which the check does not judge. The
top's copy also holds the 16 revision bit cells under ``u_control_core.u_revision``, with a copy of the top's
synthesized netlist that contains them.

A first top copy had its inner columns 15.4 um from the channel's centre and failed the reach with eight cells of
the pass-through stations at up to 25.8 um (``u_pass_through.g_second[1].u_data.data_out[53]$_DFF_P_``), so
the grid above moves them to 11.4 um. With four rows of clusters over the arm, the columns beside the channel
must stand within about 14 um of its centre.

Results
-------

Each run is ``make spare-check-LEVEL`` with ``SHARES_FLOW`` on the clean build of revision 1.3 and
``SHARES_DEF_LEVEL`` on the copy. Exit status 2 is make's for a failing check.

.. list-table::
   :header-rows: 1
   :widths: 30 52 10 8

   * - input
     - result
     - exit
     - time (s)
   * - partition copy
     - ``8 passed, 0 failed``, 23,426 logic cells, farthest 21.4 um, 24 whole clusters, 408 spares, largest tie
       net 18
     - 0
     - 7.7
   * - top copy, flat with the partition copy
     - ``11 passed, 0 failed``, 15,537 logic cells, farthest 23.1 um, 98 logic cells in the vertical channel left
       out; flat 109,241 logic cells, 160 whole clusters, 2,720 spares, 0 SLVT
     - 0
     - 13.8
   * - partition copy without cluster 1 (corner)
     - ``reach, 23,426 logic cells within 25 um of a whole cluster (202 beyond, farthest 35.2 um)``, 89 logic
       cells and 113 scan flops listed
     - 2
     - 6.4
   * - partition copy without cluster 12 (inside the grid)
     - pass, farthest 21.5 um
     - 0
     - 7.4
   * - top copy without cluster 24 (beside the channel)
     - pass, farthest 23.1 um
     - 0
     - 16.8
   * - ``spare_c005_nand0`` B left off its net
     - ``spare_c005_nand0 B is on no net, not on spare_c005_high or spare_c005_low``
     - 2
     - 7.9
   * - ``spare_c006_nor0`` A on the next cluster's low net
     - ``... is on spare_c007_low``, ``spare_c007_low has 19 loads, more than 18``,
       ``spare_c007_low also reaches spare_c006_nor0, outside its cluster``
     - 2
     - 6.9
   * - ``spare_c003_inv1`` made ``INVx1_ASAP7_75t_SL``
     - ``408 spare cells, 1 SLVT``, ``24 clusters, 23 whole``, and the reach fails (121 beyond, farthest
       30.1 um), because the cluster no longer counts
     - 2
     - 7.5
   * - ``spare_c010_gate`` CLK on the gated net ``clknet_leaf_0__08704_``
     - ``... u_fifo.g_entry[3].g_lane[0].u_lane_gate.u_icg (ICGx2_ASAP7_75t_L) on the way is no buffer or
       inverter``
     - 2
     - 7.3
   * - ``spare_c002_flop1`` added to the scan chain record
     - ``spare_c002_flop1 is in the scan chain record``
     - 2
     - 6.2
   * - ``spare_c004_inv0`` Y on its low net, ``spare_c002_flop0`` ``PLACED``
     - ``spare_c004_inv0 Y drives spare_c004_low``, ``spare_c004_low is driven by spare_c004_inv0 Y``,
       ``spare_c002_flop0 is PLACED, not FIXED``
     - 2
     - 8.5
   * - a DEF that does not exist
     - ``cannot be checked: missing DEF ...``
     - 2
     - 0.5

Placed cells by class
---------------------

``scripts/cell_classes.py`` counts spares as a class of their own and the revision field's bit cells as revision
bits, with a row for the spares that are SLVT, and ``scripts/cell_bound.py`` carries both into the flat table and
the flat sum. On the revision 1.3 final layouts, ``make cell-classes`` gives every figure of the summaries of
the 1.3 closing build unchanged, with the new rows at 0 and two more passing lines (``6 passed, 0 failed``).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16

   * - test copies
     - partition
     - top
     - flat
   * - spare cells
     - 408
     - 1,088
     - 2,720
   * - spare cells, SLVT
     - 0
     - 0
     - 0
   * - revision bit cells
     - 0
     - 16
     - 16
   * - placed cells without taps
     - 31,176
     - 30,770
     - 155,474

``PASS placed cells flat 155,474 (at most 163,945)``. The class check failed on the SLVT copy
(``408 spare cells, 1 SLVT``), on a copy whose ``spare_c001_inv0`` is a NAND2 (``fits no class``), and on the
top's copy against the unchanged synthesized netlist (``16 revision bit cells placed, 0 synthesized``).

Scan
----

``scripts/scan_shift.py`` counts the flops of each netlist against its chain record before the simulation,
and fails on a flop that is on no chain or a spare flop that is on one. Spare flops and gates are listed in
``outside_full_scan.txt`` of the run folder. ``scripts/check_floorplan.py`` keeps them out of its scan flop count
and lists them, and fails on a spare flop that is not a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - ``make scan-shift-bank_partition`` on the partition copy's netlist
     - ``8191 flops, each on a chain of its record; outside full scan ...: 48 spare flops, 24 spare clock
       gates``, ``SCAN PASS 8 chains``, 1.8 s
   * - ``make scan-shift-operand_store`` on both copies' netlists
     - top 5816 flops, 128 spare flops, 64 spare clock gates, ``SCAN PASS 40 chains`` (38,580 flops), 9.6 s
       with 2 threads
   * - the same on the revision 1.3 netlists, and ``make scan-shift-fault``
     - pass with 0 spares, and the faulty chain fails as before
   * - partition record with ``spare_c002_flop1`` at the end of chain 7 (1,025 long)
     - ``spare spare_c002_flop1 is on a chain of the record``, make exits 2
   * - partition netlist with ``spare_c003_flop0`` renamed ``extra_flop``
     - ``1 flops are on no chain of the record, first extra_flop``, make exits 2
   * - ``check_floorplan.py`` on the partition copy
     - ``48 spare flops and 24 spare clock gates outside the full-scan count``, with their names
   * - the same with ``spare_c002_flop0`` made ``DFFHQNx1_ASAP7_75t_L``
     - fail, ``(1 not: spare_c002_flop0)``

The floorplan check was run on final DEFs here, whose utilization item fails as it does on the 1.3 final DEF
itself, since that item is meant for the placed layout.

Not checked
-----------

A missing cluster is found only when some logic cell loses its reach. The test grid has margin, so a missing
cluster inside it passed at both levels, and the check has no expected cluster count. The copies' placement is
not legal and no sign-off check was run on them. The reach is measured between cell centres and cluster centres,
not along routes. ``make scan-shift-operand_store-db`` was not run with spares.
