R8: whole sign-off run of the partition
=======================================

``signoff run signoff/bank_partition.toml`` was run whole on the routed partition of R5 (24 minutes on 8 cores).
Every check but ``record`` passed; ``record`` failed because ``runs/signoff.csv`` had no row yet. The run was made
again with ``--record`` on the same layout and RTL (21 minutes), and it ended ``SIGNOFF PASS bank_partition: 27
passed``, with the figures below; ``runs/signoff.csv`` is its output.

.. code-block:: text

   PASS  placement    4 of 4      PASS  slack        36 of 36
   PASS  grid         7 of 7      PASS  corners      11 of 11
   PASS  size         2 of 2      PASS  equiv        6 of 6
   PASS  macros       7 of 7      PASS  rtl          6 of 6
   PASS  structure    6 of 6      PASS  coverage     3 of 3
   PASS  design       14 of 14    PASS  bench        12 of 12
   PASS  lvs          7 of 7      PASS  routing      5 of 5
   PASS  parasitics   3 of 3      PASS  crossings    2 of 2
   PASS  electrical   13 of 13    PASS  power        3 of 3
   PASS  ir           2 of 2      PASS  gatesim      18 of 18
   PASS  drc          3 of 3      PASS  mutants      2 of 2
   PASS  clocks       10 of 10    PASS  constrained  19 of 19
   PASS  sdc          20 of 20    ERROR record     runs/signoff.csv has no row for bank_partition

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +31.6 / +97.1 / +116.0 ps
   * - hold slack, func, SS / TT / FF
     - +10.8 / +9.7 / +4.7 ps
   * - setup slack, shift, SS
     - +7.05 ns
   * - clock latency (mean arrival at the flops), SS / TT / FF
     - 196.3 / 144.6 / 115.9 ps
   * - clock skew, port skew, clock slew
     - 24.0 ps, 13.8 ps, 29.7 ps
   * - power on the workload run
     - 59.2 mW, of which 46.7 mW in the SRAMs
   * - static IR drop
     - 0.36% (2.5 mV), against the 1.0% share of the partition
   * - cells at synthesis, placed
     - 23,086, 33,927

Notes of the run that bear on the figures: paths through ``fakeram_256x64`` are estimates on its typical-only view;
the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins without device extraction; the
SRAMs' power is what their Liberty states, so power and IR drop are estimates; mode ``shift`` was not searched for
crossings; equivalence compares with ``scan_en`` = 0 and leaves the scan outputs out.
