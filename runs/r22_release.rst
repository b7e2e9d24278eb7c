R22: the release runs
=====================

On the build of run R21 (commit 480162d, from a fresh clone that started with an empty build folder), after ``make
signoff``, ``make handoff`` (166 s, 38 files, 884 MB; ``runs/handoff``) was run, and the sign-off command with
``--release`` on both levels (``signoff run signoff/LEVEL.toml --release``, out folders
``build/signoff/release_LEVEL``), the two side by side:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 460 s
   PASS  gatesim      18 of 18 items passed, 549 s
   PASS  lvs          7 of 7 items passed, 975 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1919 s
   PASS  drc          3 of 3 items passed, 3328 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS operand_store: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 177 s
   PASS  slack        36 of 36 items passed, 531 s
   PASS  drc          3 of 3 items passed, 2042 s
   PASS  gatesim      18 of 18 items passed, 2051 s
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  ir           2 of 2 items passed, 2079 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command's IR logs give 0.59% (VDD) and 0.60% (VSS) at the top and 0.36% and 0.35% in the partition, 0.94% and
0.95% over both levels against 2.5%.

Both levels' figures equal those of R21, and their ``record`` check passes against ``runs/signoff.csv`` as R21
wrote it. Both levels pass under the release bars, so release 1.0 is commit 480162d and the block is signed off as a
whole: the partition ``bank_partition`` and the top ``operand_store`` with its four partitions and two descriptor
SRAMs. The whole post-build step (hand-off, picture, integration figures and both release runs side by side) took
3,340 s. ``make picture-gds`` and ``make integration-figures`` were run on the same build; the
hand-off SDC check finds ports losing up to 41.5 ps of setup slack at SS against the project's SDC (top) and up to
29.2 ps (partition), as the resolved port budgets do, and passes.
