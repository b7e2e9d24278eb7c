R21: the closing run of make signoff
====================================

``make signoff SIGNOFF_JOBS=10 FLOW_CORES=8`` was run in a fresh clone of commit 480162d whose build folder was
an empty folder, and was not interrupted: synthesis and equivalence of both levels, the four-state check, the
partition to GDS with its views and its sign-off run beside the top's layout, the project's layout checks, the
top's sign-off run and ``make ir-check``. It took 5,210 s (87 minutes; the machine also ran the DRC of run R20 and
a dry run of CI for part of that time) and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS operand_store: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 1161 s
           note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 31 pin shapes on M9
   PASS  drc          3 of 3 items passed, 2556 s
           note: the deck ran on 248 of the die's 1240 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s

The top's flow printed its own checks on the way: the grid check (192 places checked, 0 missing), the SRAMs' clock
(223 leaves drive registers, 38 of them ungated; both SRAMs hung) and the routed-database repair (0 port buffers
restored). The layout checks passed nine of nine, and ``make ir-check`` passed:

.. code-block:: text

   pass VDD  partition drop  1.49 mV 0.213% (at most 1.5%) at macro_load_1481 (40.2400, 12.0630), macros loaded at spread
   pass VDD  macro     drop  2.42 mV 0.346% (at most 1.5%) at macro_load_2773 (25.6920, 144.3840), macros loaded at spread
   pass VDD  cell      drop  4.11 mV 0.587% (at most 1.5%) at FILLER_114_3533 (191.8890, 32.1300), macros loaded at spread
   pass VSS  partition drop  1.57 mV 0.225% (at most 1.5%) at macro_load_2147 (350.5940, 7.0470), macros loaded at spread
   pass VSS  macro     drop  2.10 mV 0.300% (at most 1.5%) at macro_load_2884 (39.0980, 149.3760), macros loaded at spread
   pass VSS  cell      drop  4.19 mV 0.598% (at most 1.5%) at input240 (191.7540, 32.4000), macros loaded at spread

After the target, ``make ir-check IR_LOAD=pins`` on the same build gave the check with the command's load: 3.34
mV (VDD) and 3.50 mV (VSS) at the partitions, 2.87 and 2.68 mV at the descriptor SRAMs, and the command's own
4.11 and 4.19 mV at the top's cells.

Both final layouts are the same files, byte for byte, as those of run R20 (the partition's as that of this
session's build of commit 427313d), so the figures of R20 hold for this build.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - bank_partition
     - operand_store
   * - setup WNS, SS (func / shift)
     - +31.7 ps / +7,071 ps
     - +60.6 ps / +6,886 ps
   * - hold WNS, FF (func / shift)
     - +4.9 ps / +4.9 ps
     - +4.9 ps / +4.9 ps
   * - flat setup, SS func; flat hold, SS / FF
     - +53.5 ps; +7.3 ps / +6.0 ps (inside a partition +20.0 / +6.0 ps)
     -
   * - core_clk insertion, flat (SS / FF)
     - 471.3 / 270.1 ps, skew 51.8 / 28.4 ps
     -
   * - static IR drop, sign-off (VDD / VSS)
     - 0.36% / 0.35%
     - 0.59% / 0.60% (sum of the levels 0.94% / 0.95%)
   * - static IR drop at the top's macros, own check (VDD / VSS)
     - -
     - partitions 0.48% / 0.50% with the command's load, 0.21% / 0.22% spread; descriptor SRAMs 0.41% / 0.38%
       and 0.35% / 0.30%
   * - hold buffers, share of cell area
     - 5.41%
     - 6.38% (flat 5.56%)
   * - SLVT share of cells
     - 1.99%
     - 7.22% (flat 2.96%)
   * - placed cells without taps
     - 33,298
     - 30,182 (flat 163,374)
   * - workload power (TT)
     - 59.0 mW
     - 265.9 mW
   * - DRC, LVS
     - clean as the kit allows
     - clean as the kit allows (DRC on 248 of 1,240 windows, as the command draws them)

The runs recorded their figures in ``runs/signoff.csv`` (``--record``); against run R18 the top's setup slack fell
from +69.4 to +60.6 ps, its hold slack from +6.6 to +4.9 ps and its cell area from 4,181.7 to 4,051.3 um². The
release runs on this build are recorded in run R22.
