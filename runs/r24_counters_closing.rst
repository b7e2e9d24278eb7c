R24 and R25: the closing and release runs of revision 1.1
=========================================================

``make signoff SIGNOFF_JOBS=7 FLOW_CORES=8`` was run in a fresh clone of commit 0b298d2 whose build folder was an
empty folder, and was not interrupted: synthesis and equivalence of both levels and of the patched top, the
four-state checks, the partition to GDS with its views and its sign-off run, release 1.0's top and the ECO of
revision 1.1, the layout checks of both tops, the two tops' sign-off runs side by side and the IR check of both.
It took 8,180 s and ended with exit status 0. The machine also ran a CI dry run and two DRC runs for part of that
time.

.. code-block:: text

   SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS operand_store: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS operand_store_counters: 30 passed; not applicable: antenna, rebuilt, faults, record

The ECO's build equals that of R23's sixth build (the same DEF, SHA-256 bf935f15...). Its layout checks passed five
of five and release 1.0's nine of nine; ``make ir-check`` passed on both tops. Release 1.0's figures equal those
of R21.

Run R25 on the same build: ``make handoff`` (143 s, 34 files, 444 MB; ``runs/handoff``), then the sign-off
command with ``--release`` on ``bank_partition`` (3,369 s) and on ``operand_store_counters`` (4,124 s):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 79 changes
   PASS  drc          3 of 3 items passed, 4112 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS operand_store_counters: 31 passed; not applicable: antenna, rebuilt, faults

   SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision 1.1, sign-off figures (ps):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
   * - setup, func
     - +60.6
     - +180.6
     - +240.6
   * - setup, shift
     - +6,886.0
     - +7,075.5
     - +7,181.2
   * - hold, func and shift
     - +12.2
     - +9.6
     - +4.9
   * - ``req_ready`` output setup, release 1.0 / 1.1
     - +126.3 / +113.2
     -
     - +270.4 / +263.3
   * - ``req_ready`` output hold, release 1.0 / 1.1
     - +139.0 / +151.0
     -
     - +72.7 / +80.8

The ``req_ready`` path starts at ``u_partition2/req_stall`` in both, and loses 13.1 ps of its setup slack at SS to
the two gate loads of the first event stage on its net.

ECO figures from the frozen check against its goals: cells added 571 (at most 948), removed 0, resized 0, moved 0
(at most 0), nets rerouted 724 (at most 1,200). Static IR drop at the top 0.59% (VDD, 4.10 mV) and 0.60% (VSS,
4.18 mV), with the partition's 0.36% and 0.35%: 0.94% and 0.95% against 2.5%. Power 265.1 mW (TT). Clock skew at
the top 49.3 ps, port skew 39.0 ps (release 1.0: 35.5 and 16.8 ps).

Flat timing of revision 1.1 with the partitions (``make layout-checks-operand_store_counters``): setup +53.5 ps
(SS func), hold +8.3 ps (SS) and +6.0 ps (FF), inside a partition +20.0 ps (SS) and +6.0 ps (FF). core_clk
insertion 485.4 ps (SS) and 270.1 ps (FF), skew 67.8 ps and 28.1 ps (release 1.0: 471.3 / 51.8 ps); the new flops
on the leaf buffer copies arrive up to 454 ps at SS, 40 ps after the mean of the top's flops. Scan shift through
all 40 chains passed, the top's core_clk chains 809 to 833 flops and the cfg_clk chain 83. Hold buffers 6.27% of
the top's cell area (flat 5.55%), SLVT 7.89% of the top's cells (flat 3.10%).

DRC of other windows (review point): ``signoff run signoff/operand_store_counters.toml --only drc --seed 2`` and
``--seed 3``, each with its own out folder, on the same layout (the same DEF): both PASS, 0 violations in 248
windows each, with 239,016 and 233,955 markers in the 14 rules that stock blocks break too.

The CI dry run (``.ci/run`` with an empty HOME, fresh clone of 0b298d2, run at low priority beside the closing run)
passed 14 checks in 1,696 s, of which the two tops' function checks side by side took 1,089 s. That is over the 20
minutes that CI aims at; on an unloaded machine it was not measured.
