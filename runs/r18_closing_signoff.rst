R18: the closing run of make signoff
====================================

After the fixes of run R17 (commits e7f147c and c63e639), ``make signoff SIGNOFF_JOBS=12 FLOW_CORES=8`` was run
again in the same clone, at commit c63e639. The content stamps left synthesis, equivalence and the partition's
layout of R17 as they were, since none of their inputs had changed. The top was laid out again from its netlist,
and both levels were judged again. The routed-database repair restored one port buffer:

.. code-block:: text

   routed database repair: 1 port buffers restored

The whole target took 68 minutes. Then ``make handoff`` (205 s), ``make integration-figures`` (43 s) and ``make
picture-gds`` were run on the same build.

.. code-block:: text

   SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN operand_store (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt,
     faults, record
   OPEN  ir           0 of 2 items passed, 1067 s
           fail drop/VDD: 2.1113 % (at most 1.5), 14.8 mV at u_descriptor.g_sram[0].u_sram.u_macro (32.395, 155.04)
           fail drop/VSS: 2.1707 % (at most 1.5), 15.2 mV at u_partition3 (295.578, 55.647)

The layout checks passed nine of nine. The project's own IR check, with each partition's current spread as its own
run draws it, passed at the partitions and failed at the descriptor SRAMs:

.. code-block:: text

   pass VDD  partition drop  3.09 mV 0.441% (at most 1.5%)
   FAIL VDD  macro     drop 11.14 mV 1.591% (at most 1.5%) at macro_load_2764 (30.8480, 157.7280)
   pass VSS  partition drop  4.18 mV 0.597% (at most 1.5%)
   FAIL VSS  macro     drop 10.93 mV 1.561% (at most 1.5%) at macro_load_2764 (30.8480, 157.3440)

The target stopped after the VDD half of that check; the VSS half was run by hand on the same build (``make
ir-VSS``), and ``make signoff`` now runs the check with ``-k``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - bank_partition
     - operand_store
   * - setup WNS, SS (func / shift)
     - +31.7 ps / +7,071 ps
     - +69.4 ps / +6,906 ps
   * - hold WNS, FF (func / shift)
     - +4.9 ps / +4.9 ps
     - +6.6 ps / +6.6 ps
   * - flat setup, SS func; flat hold, SS / FF
     - +53.5 ps; +2.8 ps / +6.0 ps (inside a partition +20.0 / +6.0 ps)
     -
   * - core_clk insertion, flat (SS / FF)
     - 476.8 / 269.0 ps, skew 51.9 / 29.8 ps
     -
   * - static IR drop, sign-off (VDD / VSS)
     - 0.36% / 0.35%
     - 2.11% / 2.17% (open)
   * - static IR drop, own check with spread loads (VDD / VSS)
     - -
     - partitions 0.44% / 0.60%, descriptor SRAMs 1.59% / 1.56%
   * - hold buffers, share of cell area
     - 5.41%
     - 5.98% (flat 5.50%)
   * - SLVT share of cells
     - 1.99%
     - 4.88% (flat 2.52%)
   * - placed cells without taps
     - 33,298
     - 30,184 (flat 163,376)
   * - workload power (TT)
     - 59.0 mW
     - 266.3 mW
   * - DRC, LVS
     - clean as the kit allows
     - clean as the kit allows (DRC on 248 of 1,240 windows, as the command draws them)

The release runs on this build are recorded in run R19.
