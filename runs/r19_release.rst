R19: the release runs
=====================

On the build of run R18 (commit c63e639, from a clone that started with an empty build folder), after ``make
signoff`` and ``make handoff``, the sign-off command was run with ``--release`` on both levels (``signoff run
signoff/LEVEL.toml --release``, out folders ``build/signoff/release_LEVEL``):

.. code-block:: text

   SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL operand_store (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt,
     faults
   FAIL  ir           0 of 2 items passed, 1017 s
           fail drop/VDD: 2.1113 % (at most 1.5), 14.8 mV at u_descriptor.g_sram[0].u_sram.u_macro (32.395, 155.04)
           fail drop/VSS: 2.1707 % (at most 1.5), 15.2 mV at u_partition3 (295.578, 55.647)

Under the release bars an open item fails, so the top's IR drop, open in R18, fails here. Both levels' figures
equal those of R18, and their ``record`` check passes against ``runs/signoff.csv`` as R18 wrote it. The partition
is released; the top is not, so the block is not released as a whole. What remains is the top's grid at the
descriptor SRAMs (1.59% and 1.56% in ``make ir-check``) and the command's load model for the partitions (see
``signoff/pending``).
