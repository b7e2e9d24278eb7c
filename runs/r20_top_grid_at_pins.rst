R20: the top's grid at the macros' pins
=======================================

The build of commit 427313d was made again in an empty build folder: synthesis, the partition to GDS with its
views and the top to GDS. The partition's sign-off run gave the figures of R18 again (SIGNOFF PASS, setup +31.674
ps, hold +4.9 ps, 59.032 mW), and ``make ir-check`` with the command's load (``IR_LOAD=pins``) on the top gave its
R16 and R18 figures again: 11.81 / 15.19 mV at the partitions and 14.77 / 14.65 mV (VDD / VSS) at the descriptor
SRAMs, against the top's share of 10.5 mV.

The cause, by the check's summary of the drop along the worst feed with the command's load (mV):

.. code-block:: text

   feed, net                    M5    V5    M6    V6    M7    V7    M8    V8   path
   descriptor SRAM, VDD       0.61  1.95  8.16  0.55  2.59  0.07  2.02     -  15.97
   descriptor SRAM, VSS       0.54  1.18  5.75  0.88  4.59  0.13  0.57     -  13.67
   u_partition3, VDD             -     -  2.15  0.52  3.29  0.08  5.04  0.02  11.09
   u_partition3, VSS             -     -  4.86  0.51  2.68  0.15  5.73  0.03  13.96

The command ties a macro's whole current to the middles of its pin shapes. At an SRAM the nearest M7 straps of the
arm stood 3.9 and 7 um from the rails' middles, so the current ran along the arm's single M6 strap pair over each
SRAM (5.8 to 8.2 mV). At a partition the M7 pair nearest the pin straps' middles stood 0.3 um (VDD) and 1.1 um
(VSS) from them, the M8 straps ran every 10.8 um against the pin straps' 5.4 um, and the M9 straps, the sources,
stood up to 12 um from the east partitions' middles (M6 2 to 5 mV, M7 3 to 4 mV, M8 5 to 6 mV).

The grid
--------

Each macro now gets a grid of its own, placed from its pin shapes in the top's coordinates (commit 0c4950e; the
plan's Power section gives the derivation): at each partition, M7 pairs at the pin straps' pitch with one pair
across their middles and M8 straps at the same pitch beside each pin strap pair; an M9 mesh at 12.52 um whose
pairs stand across every partition's middle; at each SRAM, an M5 pair across the rails' middles, four M6 pairs in
the outline, M7 every 2.16 um with a pair across the middles and one M8 pair. ``flow/operand_store/pdn_check.tcl``
stops the flow if a strap is missing at any of the 192 places; on the grid of R18 it stops with 173 missing, on
this one it passes.

Before the flow was run, each part of the grid was judged by laying the grid again on the R18 layout (the grid
script run again on its database, in a scratch folder) and running the analysis with the command's load on the
result, with each part left out in turn (VDD / VSS, mV):

.. code-block:: text

   grid                                partitions      SRAMs
   R18                                11.81 / 15.19  14.77 / 14.65
   this grid                           3.34 /  3.50   2.85 /  2.67
   without the aligned M9 pitch        6.21 /  6.75   3.20 /  4.87
   without the partitions' M8 straps   5.77 /  6.61   2.85 /  2.67
   without the SRAMs' M6 straps        3.34 /  3.50   6.06 /  4.95

The top was then built with the grid (commit 0c4950e's content) and judged by ``make ir-check`` with each load
model, and by the sign-off command in a whole run (``build/signoff/operand_store``) rather than a run of ``ir``
and ``grid`` alone, since the check with the command's load had already given the command's figures:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 144 s
   PASS  routing      5 of 5 items passed, 809 s
   PASS  ir           2 of 2 items passed, 1128 s
         VDD: Worstcase IR drop: 4.11e-03 V, Percentage drop  : 0.59 % (at FILLER_114_3533, 191.889, 32.130)
         VSS: Worstcase IR drop: 4.19e-03 V, Percentage drop  : 0.60 % (at input240, 191.754, 32.400)

   pass VDD  partition drop  3.34 mV 0.478% (at most 1.5%) at u_partition2 (95.2560, 55.2630), macros loaded at pins
   pass VDD  macro     drop  2.87 mV 0.410% (at most 1.5%) at u_descriptor.g_sram\[1\].u_sram.u_macro (32.3950, 147.0720), macros loaded at pins
   pass VDD  cell      drop  4.11 mV 0.587% (at most 1.5%) at FILLER_114_3533 (191.8890, 32.1300), macros loaded at pins
   pass VSS  partition drop  3.50 mV 0.501% (at most 1.5%) at u_partition0 (95.2560, 246.2130), macros loaded at pins
   pass VSS  macro     drop  2.68 mV 0.383% (at most 1.5%) at u_descriptor.g_sram\[0\].u_sram.u_macro (32.3950, 154.6560), macros loaded at pins
   pass VSS  cell      drop  4.19 mV 0.598% (at most 1.5%) at input240 (191.7540, 32.4000), macros loaded at pins

   pass VDD  partition drop  1.49 mV 0.213% (at most 1.5%) at macro_load_1481 (40.2400, 12.0630), macros loaded at spread
   pass VDD  macro     drop  2.42 mV 0.346% (at most 1.5%) at macro_load_2773 (25.6920, 144.3840), macros loaded at spread
   pass VDD  cell      drop  4.11 mV 0.587% (at most 1.5%) at FILLER_114_3533 (191.8890, 32.1300), macros loaded at spread
   pass VSS  partition drop  1.57 mV 0.225% (at most 1.5%) at macro_load_2147 (350.5940, 7.0470), macros loaded at spread
   pass VSS  macro     drop  2.10 mV 0.300% (at most 1.5%) at macro_load_2884 (39.0980, 149.3760), macros loaded at spread
   pass VSS  cell      drop  4.19 mV 0.598% (at most 1.5%) at input240 (191.7540, 32.4000), macros loaded at spread

The whole run gave ``SIGNOFF FAIL operand_store (not signed off): 29 passed; failed: record``, with DRC (3 of 3
items, 248 windows) and LVS passing on the new grid. ``record`` failed only because the run was made without
``--record`` and the cell area moved from the recorded 4,181.7 to 4,051.3 um². The check with the command's load
gives the command's own worst figures. The worst drop of the top now lies at
its own cells in the channel, south of the arm; the macros have 7 to 8 mV of the share in hand. With nothing
failing under it, the pending row ``operand_store:ir`` was removed (commit 480162d).

.. list-table::
   :header-rows: 1

   * - figure
     - R18 grid (this session's build)
     - this grid
   * - global route overflow at the end of the first route
     - 61
     - 53
   * - detailed route violations
     - 0
     - 0
   * - setup WNS at SS, flow's final report (ps)
     - +64.6
     - +59.2
   * - sign-off setup WNS at SS / hold at FF, func (ps)
     - +69.4 / +6.6 (R18)
     - +60.6 / +4.9

Paths through the descriptor stage
----------------------------------

R16 saw setup fall by 21 ps between two grids that differ only around the SRAMs. Here the worst setup path of the
top starts at a descriptor SRAM in both builds (flow's final report, SS):

* R18 grid: ``u_descriptor.g_sram[0]`` ``rd_out[2]`` through the error-status logic to
  ``u_control_core.error_status_tag[1]``, +64.6 ps, SRAM clock at 476.8 ps, capture clock at 1389.8 ps.
* this grid: ``u_descriptor.g_sram[0]`` ``rd_out[1]`` through the lane address adder to
  ``u_address.g_d_lane[0].u_d_lane.data_out[72]``, +59.2 ps, SRAM clock at 465.5 ps, capture clock at 1377.4 ps.

The grid moved them: with M6 and M7 straps over the SRAMs, the nets of the SRAMs' pins leave them around the
straps, and their routed length grew from 397.5 to 500.7 um for the 56 output nets (mean 7.1 to 8.9 um, longest
12.5 to 16.9 um) and from 9,313 to 10,044 um for the 74 input nets. The first output net of the new worst path
carries 2.6 fF against 1.7 fF. The new worst path is a longer one (an adder chain) whose capture flop is clocked
12.4 ps earlier than the old path's, while the SRAM's clock came 11.3 ps earlier; its slack is 5.4 ps below the old
worst. Nothing was done about it: the slack stays positive with margin at sign-off.

The clock tree script
---------------------

A fourth grid of the last session (M7 straps every 2.7 um in the SRAMs' grid) stopped the clock tree step with
"core_clk has no ungated leaf buffer". That script walked down from ``core_clk`` through cells whose names start
with ``BUF`` and took a leaf where it met a cell with an ``SI`` pin, so what it found depended on the tree
builder's choice of cells and on the tree's shape, which follow the placement, which a grid changes. It now
starts from each edge-triggered register's clock pin (``all_registers -edge_triggered -clock_pins``), takes the
cell that drives it as a leaf, and calls a leaf ungated when every cell from it back to the ``core_clk`` port has
a single signal input (commit 20eb3f5); the SRAMs' clock cells are wired by the leaf's own pin names. The grid
that stopped the old script was not kept; grids of the same description (M7 straps every 2.7 um in the SRAMs'
grid, with their vias to M6 and M8) were built at four offsets of those straps (0, 0.25, 1.35 and 2.0 um) on this
session's build, and the old script passed on all four, so the failure was not reproduced and its exact cause
stays unknown. On the new grid the new query finds 223 leaves that drive registers, 38 of them
ungated, and hangs both SRAMs.

Pictures
--------

``doc/images/operand_store_sram_grid.png`` shows the supply straps alone around the descriptor SRAMs and
``doc/images/operand_store_grid.png`` the whole die's (``PICTURE_SUPPLY=1 make picture-operand_store
LAYOUT_STAGE=6_final``, with ``PICTURE_AREA="16 136 50 166"`` for the first). The layout of the closing run R21
is the same file, byte for byte.
