R38: closing build with the restored floorplan and scan checks
==============================================================

One uninterrupted ``make signoff`` at commit d9ceccd, in a fresh clone beside the working checkout, in the same
parent folder, with ``build/`` a link to an empty scratch folder, 6 layout threads and 8 sign-off jobs. It ran from
16:26 to 17:55 (5,345 s); a CI run of commit 544b43c shared the machine at low priority from 16:35 to 16:52.
A first start at commit 9c678f8 was stopped by hand after about two minutes, in the partition's clock tree, when
the channel item was extended to both vertical channels (commit d9ceccd), and the run was started again at the new
commit. Nothing was changed in the clone during the run. The lines below are from ``make floorplan-check``, the two
sign-off runs, ``make layout-checks`` and ``make ir-check``, in that order.

::

    PASS chains 0 1 2 3 4 5 6 7 of 1023 to 1024 flops, mean 1023.9, worst chain 7 at -0.1% (limit 10%)
    SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS operand_store: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass  floorplan-final-bank_partition (6 s)
    pass  floorplan-final-operand_store (8 s)
    16 passed, 0 failed
    pass VSS  cell      drop  5.12 mV 0.732% (at most 1.5%) at clkbuf_0__10066_, macros loaded at spread

The sign-off command passed ``lock`` at both levels. The final DEFs have the checksums of release 1.4's closing
build (run R35) and of its rebuild (run R37), ``3ebf382d...`` for the partition and ``36cca4b8...`` for the top,
and the placed partition's DEF that of R37 (``d3bc876a...``), so the layouts are release 1.4's. The sign-off
figures equal R35's: setup +21.2 ps (partition, SS) and +2.4 ps (top, SS), hold +5.4 ps (partition, SS) and +5.8
ps (top, FF), workload power 45.77 mW and 218.3 mW, 31,392 and 31,289 placed cells; ``runs/signoff.csv`` needed no
new row.

The floorplan check gave on the final layouts the items of run R37: partition chains of 1,006 to 1,040 flops
(worst chain 2 at -1.7%), top chains 0 to 6 of 819 flops on ``core_clk`` and chain 7 of 83 on ``cfg_clk``, chains 8
to 39 through the partitions with no top flop, vertical channels 11.97 um north and south of the arm, 2,990 pins on
their sides, every scan flop of the function on one chain.

CI
--

``.ci/run`` in a fresh clone of commit 544b43c with an empty HOME, at low priority beside this build: 15 of 15
checks passed in 1,020 s, ``floorplan-check`` in 3 s and ``floorplan-check-test`` in 22 s.
