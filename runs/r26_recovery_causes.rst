R26: causes of the layout buffers and of the workload power
=============================================================

Revision 1.2 removes layout buffers and workload power from both levels. This run measures where the buffers and
the power of revision 1.1 come from, before any fix is tried. It reads the closing build of revision 1.1 (run R24,
``make signoff`` of commit 0b298d2), with no flow step run again:

* the partition's final layout, netlist and parasitics in ``flow/results/asap7/bank_partition/base``
  (``6_final.def``, ``6_final.v``, ``6_final.spef``) and its FF and SS views,
* the top's release layout in ``flow/results/asap7/operand_store/base``. The revision 1.1 ECO kept every cell of
  it unchanged and added 571 cells beside them (``operand_store/counters``), so the buffer tables of the top are
  those of this layout,
* the sign-off runs ``signoff/bank_partition`` and ``signoff/operand_store_counters`` for power (``report.json``
  and ``power/instances.tsv``). The top's power therefore includes the ECO's cells, which are listed apart.

``make layout-causes`` (``scripts/causes.mk``, ``scripts/layout_causes.py``, ``scripts/hold_causes.tcl``) made
every table below into ``build/causes/LEVEL.txt``, in 50 s with 3 threads:

.. code-block:: text

   make layout-causes CAUSES_FLOW=R24/flow CAUSES_SIGNOFF=R24/signoff \
     CAUSES_POWER_RUN_operand_store=R24/signoff/operand_store_counters

The script reads each layout from ``6_final.def``, which the flow writes from ``6_final.odb``. It follows every
hold buffer (``holdN``) and setup repair buffer (``rebufferN``, ``splitN``) through the layout's nets to the first driver and the loads that the flow did not add. Hold chains are then timed at FF alone,
with the BC Liberty, the level's ``func`` constraints, or its ``shift`` constraints for the chains that end at a
scan input, and with the flow's SPEF. The top is timed with the partitions as their FF view. The nets that setup
repair buffered are timed at SS in ``func``, and each goes to the group of the worst setup path through its driver.
The power table sums the sign-off run's instance figures by group, and the sums must equal the figures of its
``report.json``, or the target fails.

Hold buffers
------------

A chain is a run of hold cells between one driver and its loads. The slack is that of the worst hold path through
the chain at FF, with the cells in place. The delay is the chain's own, from its first cell's input to its last
cell's output (mean of the class). The slack without the chain is estimated as the slack less that delay, which
leaves the wire to the load in place and ignores the lighter load on the driver.

.. list-table:: partition ``bank_partition``, slacks in ps at FF
   :header-rows: 1

   * - class
     - hold cells
     - chains
     - endpoints
     - worst / median slack
     - mean delay
     - without: worst / median
     - chains under 0 / under 6 ps without
   * - scan shift, flop QN (or ``scan_in``) to the next SI
     - 2,065
     - 2,046
     - 2,046
     - +6.6 / +17.3
     - 14.9
     - -13.5 / +2.8
     - 446 / 1,919
   * - input ports to registers
     - 1,773
     - 1,197
     - 2,597
     - +6.3 / +13.6
     - 22.4
     - -24.9 / -6.6
     - 828 / 1,110
   * - logic to registers
     - 147
     - 138
     - 155
     - +6.9 / +27.0
     - 13.7
     - -9.2 / +11.8
     - 31 / 68
   * - SRAM pins
     - 2
     - 1
     - 6
     - +34.4
     - 43.6
     - -9.2
     - 1 / 1
   * - scan enable tree
     - 1
     - 1
     - 1
     - no path
     -
     -
     -
   * - register to register, output ports
     - 0
     -
     -
     -
     -
     -
     -
   * - all
     - 3,988
     - 3,383
     - 4,805
     -
     -
     -
     -

2,821 chains are a single cell, and the cells are BUFx2 (3,102), BUFx4 (604) and HB1xp67 (282), all RVT. The
worst path of the 138 chains behind logic starts at a port in 98 of them (``req_row``, ``req_wdata``,
``req_bank``) and at a register in 40, so the partition's input budgets account for 1,773 hold cells and most of
the 147 behind logic. 1,018 of
the input chains start at ``req_wdata`` and 131 at ``req_row``. Without their cells 828 input chains would miss 0,
which is the minimum input delay of 0 at the partition's own mean clock. The flat arrival of these pins was not
measured here.

Every scan link that carries hold cells joins flops on different clock leaves:

.. list-table:: scan links from flop to flop
   :header-rows: 1

   * - level
     - flops on one leaf, links (with hold cells)
     - flops on different leaves, links (with hold cells)
   * - partition
     - 1,470 (0)
     - 6,706 (2,043)
   * - top
     - 4,164 (0)
     - 1,562 (380)

Of the 2,046 scan chains in the partition, 446 would miss 0 without their cell and 1,473 more would end between 0
and the routed repair's margin of 6 ps. The single BUFx2 adds about 15 ps, while the median chain would end at +2.8 ps
without it, 3.2 ps short of the margin.

.. list-table:: top ``operand_store`` (release layout), slacks in ps at FF
   :header-rows: 1

   * - class
     - hold cells
     - chains
     - endpoints
     - worst / median slack
     - mean delay
     - without: worst / median
     - chains under 0 / under 8 ps without
   * - input ports to registers
     - 2,686
     - 1,528
     - 1,527
     - +8.0 / +23.8
     - 51.1
     - -45.5 / -30.4
     - 1,379 / 1,435
   * - scan shift, flop QN (or ``scan_in``) to the next SI
     - 412
     - 384
     - 389
     - +9.9 / +20.9
     - 21.2
     - -20.7 / +2.1
     - 135 / 369
   * - logic to registers (every worst path from a register)
     - 223
     - 223
     - 223
     - +13.2 / +24.5
     - 22.2
     - -8.2 / +2.4
     - 64 / 202
   * - register to register
     - 5
     - 5
     - 5
     - +16.0 / +28.7
     - 16.3
     - +0.8 / +12.4
     - 0 / 1
   * - paths into partition pins, partition pins to the top, SRAM pins, output ports
     - 0
     -
     -
     -
     -
     -
     -
   * - all
     - 3,326
     - 2,140
     - 2,144
     -
     -
     -
     -

The top's cells are mostly HB2xp67 (1,529), HB3xp67 (1,224), HB1xp67 (417) and HB4xp67 (150), all RVT. The input chains
start at ``req_wdata`` (1,024), ``pt_in_data`` (227), ``req_addr`` (208), ``cfg_wdata`` (27) and the other request
and pass-through inputs, whose minimum input delay of 0 is a top port budget. The arm needs no hold cell in front
of a partition pin. The ECO added 3 more hold cells, which this table does not count.

Setup repair buffers
--------------------

Each net that setup repair buffered is counted once, from its first driver that the flow did not add. The span is
the half perimeter of the box around that driver and every load (placed cells and ports), the slack that of the
worst setup path through the driver at SS.

.. list-table:: top, setup repair buffers by net group
   :header-rows: 1

   * - net group
     - cells
     - nets
     - loads
     - span median / max, um
     - worst slack, ps
   * - request fan-out on the arm (path ends at a partition's ``req_*`` pin)
     - 4,640
     - 1,598
     - 6,004
     - 395 / 580
     - +91.6
   * - read data return (path starts at a partition's ``rsp_rdata``)
     - 2,036
     - 904
     - 904
     - 197 / 384
     - +106.2
   * - pass-through channel
     - 318
     - 163
     - 164
     - 121 / 213
     - +66.3
   * - scan enable tree (``scan_en``)
     - 369
     - 1
     - 5,835
     - 585
     - not timed
   * - other
     - 628
     - 408
     - 2,610
     - 104 / 552
     - +59.2
   * - all
     - 7,991
     - 3,074
     -
     -
     -

The other group holds the merge to the response ports (127), the control port and its crossings (about 210),
``scan_in`` to the partitions (76 on 31 nets) and the input register to the address stage (52). The request fan-out carries
2.9 setup repair buffers a net and the read data 2.3, where the read data nets have a single load each (the merge
gate) and the request nets about four.

.. list-table:: partition, setup repair buffers by where they sit
   :header-rows: 1

   * - net group
     - cells
     - nets
     - loads
     - span median / max, um
     - worst slack, ps
   * - input pins to the queue and service register
     - 680
     - 374
     - 4,608
     - 59 / 161
     - +28.0
   * - queue to SRAM
     - 523
     - 304
     - 6,226
     - 61 / 135
     - +53.5
   * - SRAM to the output FIFO (read crossbar)
     - 537
     - 254
     - 4,064
     - 169 / 181
     - +165.9
   * - output FIFO to output pins
     - 121
     - 67
     - 4,279
     - 35 / 149
     - +32.3
   * - other, register to register
     - 468
     - 138
     - 10,691
     - 32 / 199
     - +65.8
   * - scan enable tree (``scan_en``)
     - 553
     - 1
     - 8,306
     - 242
     - not timed
   * - all
     - 2,882
     - 1,138
     -
     -
     -

The scan enable trees hold 553 setup repair buffers in each partition and 369 at the top, 2,581 flat, or 6.5% of
the three classes that revision 1.2 aims at. Neither sign-off mode times the net, because ``func`` holds
``scan_en`` at 0 and ``shift`` at 1. The flow frees it during repair (``scan_enable_free.tcl`` in the flow settings of
both levels), so that it is held to the slew limit and the shift paths get hold repair, and its tree is
then also built for the ``func`` input budget of 250 ps at 1 GHz. How many buffers the slew, capacitance and fanout
limits alone need was not measured. The paths from SRAM to the output FIFO keep +166 ps at SS on their worst
repaired net, so those 537 buffers carry more slack than any other group.

Workload power
--------------

Power at TT from the ``workload`` run of the sign-off command, by group. Clock buffers are the tree's
(``clkbuf_*``, ``sram_clock_buffer_*``), registers are every flop, and the combinational cells are split by the
names that the flow gives its buffers.

.. list-table:: mW at TT (internal / switching / leakage, then total)
   :header-rows: 1

   * - group
     - partition, each
     - partition total
     - top
     - top total
     - flat (4 x partition + top)
   * - clock buffers (500 / 320 cells)
     - 1.074 / 1.551 / 0.003
     - 2.628
     - 0.773 / 1.493 / 0.000
     - 2.266
     - 12.78
   * - clock gates (115 / 89)
     - 0.073 / 0.032 / 0.000
     - 0.105
     - 0.096 / 0.067 / 0.000
     - 0.163
     - 0.58
   * - registers (8,191 / 5,742)
     - 3.895 / 0.760 / 0.024
     - 4.679
     - 5.760 / 1.507 / 0.016
     - 7.283
     - 26.00
   * - logic (15,358 / 9,278)
     - 0.717 / 1.284 / 0.006
     - 2.008
     - 0.418 / 2.116 / 0.010
     - 2.543
     - 10.58
   * - hold buffers (3,988 / 3,326)
     - 0.338 / 0.107 / 0.000
     - 0.445
     - 0.320 / 0.209 / 0.000
     - 0.529
     - 2.31
   * - setup repair buffers (2,882 / 7,991)
     - 0.207 / 1.357 / 0.003
     - 1.567
     - 0.720 / 5.023 / 0.015
     - 5.759
     - 12.03
   * - slew and load repair buffers (14 / 798)
     - 0.002 / 0.011 / 0.000
     - 0.013
     - 0.169 / 0.734 / 0.002
     - 0.906
     - 0.96
   * - port buffers (2,250 / 2,638)
     - 0.222 / 0.669 / 0.001
     - 0.891
     - 0.290 / 1.493 / 0.000
     - 1.783
     - 5.35
   * - cells of the revision 1.1 ECO (571)
     -
     -
     - 0.101 / 0.037 / 0.003
     - 0.143
     - 0.14
   * - standard cells
     - 6.528 / 5.771 / 0.038
     - 12.337
     - 8.648 / 12.679 / 0.047
     - 21.374
     - 70.72
   * - SRAMs, Liberty (8 / 2)
     - 21.564 / 0.100 / 1.031
     - 22.695
     - 5.386 / 0.001 / 0.258
     - 5.644
     - 96.42
   * - SRAMs, the limits' ``macro_mw`` (3.0 / 1.0 mW each)
     -
     - 24.000
     -
     - 2.000
     - 98.00
   * - ``power_mw``
     -
     - 59.032
     -
     - 265.147
     - 265.15

The top's ``power_mw`` is its own cells 21.374 + descriptor SRAMs 5.644 + 2.000 + 4 x 59.032 = 265.147 mW, and
every sum equals the report's figure (``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``,
``macro_power_mw``, ``power_mw`` at both levels). The ECO's cells are 74 registers (0.092 mW), 5 clock buffers
(0.035 mW) and 492 others (0.016 mW).

The registers take 26.0 mW of the 70.7 mW of standard cells, most of it internal power at their clock pins. By unit
they are the service register's lanes (1.89 mW) and the queue (1.57 mW) in each partition, and at the top the input
register (3.42 mW), the address stage (1.86 mW), the merge (1.11 mW) and the pass-through stations (0.67 mW). The
clock buffers take 12.8 mW, of which the leaf buffers 1.82 mW in each partition and 1.51 mW at the top. The setup
repair buffers take 12.0 mW, 87% of it switching, and 6,676 of the top's 7,991 sit on the arm's request and read
data nets. The hold buffers take 2.3 mW. Revision 1.2's bound of 257.5 mW asks for 7.6 mW less,
which is 11% of the standard cells' power.

Differences from sign-off
-------------------------

The sessions read the flow's SPEF, not the sign-off command's own extraction, so their worst slacks differ a little:

.. list-table::
   :header-rows: 1

   * - figure, ps
     - these sessions
     - sign-off, R24 build
   * - partition hold at FF, ``func`` and ``shift``
     - +6.04
     - +4.90
   * - partition setup at SS, ``func``
     - +26.97
     - +31.67
   * - top hold at FF, release layout
     - +7.97
     - +4.90 (``signoff/operand_store``)
   * - top setup at SS, release layout
     - +59.16
     - +60.64

Failure on bad input
--------------------

The target was run twice on bad input, once with a layout that does not exist and once with a copy of the
partition's layout in which ``hold10000`` was made a NAND2. Both stopped with exit status 2:

.. code-block:: text

   bank_partition: cannot be classified: missing DEF build/causes_bad/none.def
   result: FAIL
   bank_partition: cannot be classified: hold cell hold10000 is a NAND2xp5_ASAP7_75t_R, no buffer
   result: FAIL

A chain or net that fits no class also fails the target. No real input has provoked that yet.

Not measured
------------

* The flat arrivals at the partition pins, from which revision 1.2's partition input budgets are to be derived.
  These tables time the partition alone against its own constraints.
* Hold at SS, and the setup slack of the hold chains' paths, so the tables do not show whether a removed hold cell
  would cost setup.
* Each chain's slack without its cells is an estimate, not a run with the cells removed.
* The nets of setup repair are grouped by their worst path alone, and their spans are boxes around the placed pins,
  not routed wire.
* The buffers that the scan enable trees would need under the slew, capacitance and fanout limits alone.
* Which registers the workload leaves idle, and glitch power, which the sign-off command's zero-delay activity
  leaves out. The SRAM figures rest on their typical-only views and the limits' added power, so they are
  estimates.
