R35 and R36: closing build and release runs of revision 1.4
===========================================================

Revision 1.4's closing build is one uninterrupted ``make signoff`` at commit d88da19, in a fresh clone beside the
working checkout, in the same parent folder, with ``build/`` a link to an empty scratch folder. The sign-off command
found the locked files there and passed ``lock`` at both levels. The run took 7,068 s with 6 layout threads and 8
sign-off jobs, while a sign-off run of the work build's top (below) and the partition's release run shared the
machine. Nothing was changed in the clone during the run, and no run was stopped by hand.

The final layouts have the DEF checksums of the work build of run R34 (``3ebf382d...`` for the partition,
``36cca4b8...`` for the top), so every figure of that build's own checks carries over.

::

    SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS operand_store: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    14 passed, 0 failed                           (make layout-checks)
    pass VSS  cell      drop  5.12 mV 0.732% (at most 1.5%) at clkbuf_0__10066_, macros loaded at spread

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``bank_partition``
     - ``operand_store``
   * - setup at SS / TT / FF in ``func``
     - +21.2 / +63.3 / +72.0 ps
     - +2.4 / +79.1 / +112.3 ps
   * - hold at SS / TT / FF
     - +5.4 / +5.8 / +5.6 ps
     - +11.0 / +9.6 / +5.8 ps
   * - workload power at TT, 1.2 GHz
     - 45.77 mW
     - 218.3 mW with the four partitions (bound 257.5)
   * - clock / sequential / combinational / macros
     - 2.88 / 5.10 / 5.75 / 32.04 mW
     - 3.88 / 8.15 / 14.47 / 191.79 mW
   * - internal / switching / leakage
     - 14.16 / 6.46 / 1.15 mW
     - 17.81 / 15.10 / 0.32 mW
   * - static IR drop VDD / VSS (own cells)
     - 0.31% / 0.30%
     - 0.64% / 0.73%
   * - placed cells, cell area
     - 31,392, 5,595.9 um²
     - 31,289, 4,520.7 um²
   * - spare clusters, spare cells
     - 20, 340
     - 59, 1,003, and 16 revision bit cells

Flat: setup +5.13 ps at SS in ``func``, hold +5.65 ps at SS and +6.13 ps at FF, and inside a partition +53.3 ps of
setup at SS and +6.13 ps of hold at FF; ``core_clk`` insertion 472.4 ps (SS) and 276.5 ps (FF), skew 61.1 and 47.8 ps, with the 139 spare gates on
the tree; 156,857 placed cells flat (bound 163,945), 2,363 spare cells, none SLVT. ``make ir-check`` read 0.143% and
0.150% at the partitions, 0.395% and 0.342% at the descriptor SRAMs and 0.641% and 0.732% at the top's cells (VDD
and VSS, macros loaded at spread). The partition's starting utilization is 53.84%, and 54.08% with the spares, a line that the utilization check
printed on this build from commit 7a7d46e, after the run.

Against revision 1.3 (run R32), the partition has 2.3 ps less setup and 2.4 ps more hold at SS, and 624 more placed
cells, of which 340 are spares; its SLVT share fell from 26.64% to 23.79%. The top has 1.4 ps less setup at SS and
0.8 ps less hold at FF, and 1,623 more cells, of which 1,019 are spares and bit cells. Power rose by 1.4 mW.

``make handoff`` (162 s) and ``make integration-figures`` ran on this build after the run. The figures' reader
first stopped on the clock report's new line of spare gates, and was taught it (commit d91400a) before the figures
were written.

Release runs (R36)
------------------

Each level's release run was started once on the closing build, with its jobs given at its start (6 for the
partition, 10 for the top), and left alone. The partition's ran beside the top's closing run, the top's after it.

::

    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS operand_store: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record checks passed against the rows that the closing runs wrote, 17 of 17 items in the partition and 18 of
18 at the top.

The 1.0 GHz grade
-----------------

``make timing-1000`` timed the same layouts with ``core_clk`` at 1,000 ps after the release runs: setup +188.2 ps
(partition), +169.4 ps (top) and +172.1 ps (flat) at SS, with the hold of 833 ps, and every timing check passed.
A second copy of the target, started by mistake while the first ran, stopped on the first's partition folder, and
its top run was ended by hand and its folder removed before the first copy reached the top. The figures are the
first copy's, which ran whole.

CI
--

``.ci/run`` in a fresh clone at commit d88da19, with an empty HOME, on an otherwise idle machine after the release
runs, passed 14 of 14 checks in 1,150 s, among them the equivalence of the partition's placed netlist with its
spares (18 s) and the partition's placement checks (no unconstrained endpoint).

Work build's top
----------------

A whole sign-off run of the work build's top, made without ``--record`` while the closing build ran, passed 29
checks and failed only ``record``, since ``runs/signoff.csv`` then held revision 1.3's figures:

::

    fail cell_area_um2: 4520.7, recorded as 4320.7 (within 86.4)

Not run here
------------

The mutant survivors are those of release 1.0 (``u_partition1`` and ``u_partition3`` ``u_fifo.full`` stuck at 0). The
sign-off runs at 833 ps skip two control checks of the locked testbench, which ``make bench-1000`` and
``make control-ratio`` cover in CI.
