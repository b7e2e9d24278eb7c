R28 and R29: the closing and release runs of revision 1.2
=========================================================

``make signoff FLOW_CORES=8 SIGNOFF_JOBS=8`` was run in a fresh clone of commit 8fae1fa whose build folder was an
empty folder, and was not interrupted: synthesis, equivalence and the four-state check of both levels, the
partition to GDS with its views and its sign-off run, the top to GDS, the layout checks, the top's sign-off run and
the IR check. It took 6,419 s and ended with exit status 0. Both levels' final DEF files equal those of the
last build of run R27 (SHA-256 of the same content), so R27's figures of the project's own checks are this build's.

.. code-block:: text

   SIGNOFF PASS bank_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS operand_store: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in these runs because the clone stood outside the folder that holds the locked
files. ``signoff lock`` on the same commit in the project's own checkout passes (``LOCK PASS``, 14 locked files), and
CI runs it on every landing.

Run R29 on the same build: ``make handoff`` (310 s, 34 files, 424 MB; ``runs/handoff``) and ``make picture-gds``,
then the sign-off command with ``--release`` on ``bank_partition`` and on ``operand_store``, each with 4 jobs, the
partition's beside the top's closing run and the top's beside it too:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3273 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bank_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 7072 s
   PASS  goals        4 of 4 items passed, 0 s
           goals power_mw pass 199.88 (at most 257.5)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS operand_store: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Sign-off figures (ps):

.. list-table::
   :header-rows: 1

   * - check
     - partition SS / TT / FF
     - top SS / TT / FF
   * - setup, func
     - +13.3 / +100.3 / +117.3
     - +50.6 / +191.8 / +245.3
   * - setup, shift
     - +7,086.0 / +7,203.0 / +7,262.6
     - +6,932.1 / +7,086.0 / +7,169.7
   * - hold, func and shift
     - +5.1 / +7.3 / +4.9
     - +16.5 / +12.2 / +6.6

The partition's worst setup path at SS is an input path into the conflict compare, as in R27, and its setup slack
fell from +31.7 ps (revision 1.1) to +13.3 ps; its hold at SS fell from +14.8 to +5.1 ps, since the chains by leaf
and the input budgets leave fewer ends padded beyond their margin.

Workload power at TT (mW):

.. code-block:: text

   bank_partition  power_mw=42.767 internal=12.185 switching=5.500 leakage=1.083 clock=2.569 sequential=4.494
                   combinational=4.500 macro=31.205
   operand_store   power_mw=199.882 internal=14.372 switching=12.144 leakage=0.296 clock=2.502 sequential=6.961
                   combinational=11.706 macro=178.714 (4 x 42.767 and the descriptor SRAMs)
   goals power_mw pass 199.88 (at most 257.5)

Static IR drop (sign-off): partition VDD 0.264%, VSS 0.240%; top VDD 0.444%, VSS 0.442%; sum 0.708% and 0.682%
against 2.5%. ``make ir-check``: passes, with the partitions' current spread over their straps 0.139% (VDD) and
0.146% (VSS), the descriptor SRAMs' 0.346% and 0.300%, the top's cells 0.444% and 0.442%.

Mutants: the partition's run drew 30 and 20 and caught all (two proved equivalent, and one, a stuck test enable of
an SRAM's clock gate, set aside by the command); the top's run caught 30 of 30 and 18 of 20, whose two survivors are
release 1.0's FIFO full flags, with lines and branches 100% covered at both levels. No mutant survived in the new
RTL, so ``tb/pending`` stays empty. A clock gate's enable stuck at 1 changes power only, so no functional test can
catch it.

Not run: a DRC of the die's other windows than the 248 that the command draws, and the SRAMs with other than their
typical views.
