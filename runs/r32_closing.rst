R32 and R33: the closing and release runs of revision 1.3
=========================================================

Revision 1.3's build was split. It was made in one fresh clone of main with an empty build folder, in five steps
with fixes between them. It began as ``make signoff`` at commit 852de2e, whose sign-off runs were stopped before
their verdicts, and the three fixes of commits 4b14598, 54d6ff2 and 24a74b5 were then redone stage by stage in the
same clone. Every later step redid only the stages whose inputs' content had changed, as ``make`` decides from the
content stamps. No uninterrupted ``make signoff`` ran at commit 24a74b5, so the build rests on those stamps and not
on one run from a clean checkout.

#. ``make signoff FLOW_CORES=8 SIGNOFF_JOBS=8`` at commit 852de2e (22:58 UTC): synthesis, equivalence and the
   four-state check of both levels, the partition to GDS with its views, the floorplan check, the top to GDS and
   ``make layout-checks`` (10 of 10 passed). The sign-off timing of the same top, built in a work clone, read a
   pass-through tag input 1.4 ps short of hold at FF (run R31, T10), and ``make test`` in another clone failed the
   partition's early check on its sign-off configuration's port entries, still those of 1,000 ps. Both runs of the
   closing build were stopped before their verdicts.
#. Commits 4b14598 (the pass-through inputs' hold margin in the top's routed-database repair) and 54d6ff2 (the
   partition's port entries at 833 ps): the partition's sign-off run with ``--record`` (23:32), the top to GDS again
   and its layout checks. The top's sign-off run stopped at its crossings check: two reset synchronizers' first
   stages stood at the end of scan chain 3, and one of them drove ``scan_out[3]``.
#. Commit 24a74b5 (the scan stitching's chain ends): the top to GDS again (23:44), ``make layout-checks`` and the
   top's sign-off run with ``--record`` (23:52), then ``make ir-check``.
#. The top's sign-off run with ``--record`` made again on the same layout, once the partition's run of step 2 had
   its verdict (see Verdicts).
#. The release runs of both levels on that build, ``make handoff``, ``make picture-gds``, ``make
   integration-figures`` and ``make timing-1000``.

The partition's files are those of step 1 (its netlist, layout and views did not change), and its sign-off run is
that of step 2.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bank_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL operand_store (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail bank_partition: no run of its own has judged this GDS; see 'signoff help levels'

The top's run of step 3 started while the partition's run of step 2 was still going and had emptied its folder, so
its levels check found no verdict of the partition and its power counted the partitions as nothing (34.2 mW).
``make signoff`` waits for the partition's run for this reason, which the split closing build did not. Every other
check of that run passed, and ``signoff run signoff/operand_store.toml --only levels`` on the same build passed
once the partition's run had its verdict. The top's run was therefore made again in the same clone, on the same
layout (step 4), with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3100 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=216.88 period_ns=0.833 setup_slack_ns=0.003815 hold_slack_ns=0.006616 ...
   SIGNOFF PASS operand_store: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in these runs because the clone stood outside the folder that holds the locked
files. ``signoff lock`` on the same commit in the project's own checkout passes (``LOCK PASS``, 14 locked files),
and CI runs it on every landing.

Run R33, the release runs on the same build, each started after the level's recorded run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3623 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bank_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL operand_store (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults
           error run: klayout exited with 1: ERROR: SignalException: SIGTERM in Executable::execute; see .../drc/window72.log

The top's release run failed its DRC check only because one of its KLayout windows (window 72) was ended by a stop
signal at 02:25:50 UTC. The signal was sent by hand to the run's shell and the processes below it, to restart the
run with more jobs; it reached that window but not the run itself, which went on, and the restart then found the
folder in use. Every other check passed, the record check
included (18 of 18 figures within their bound of the recorded run). A new release run of the top
(``build/signoff/release_operand_store_2``, 14 jobs) was started at 03:09 UTC and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2645 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS operand_store: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Sign-off figures (ps):

.. list-table::
   :header-rows: 1

   * - check
     - partition SS / TT / FF
     - top SS / TT / FF
   * - setup, func
     - +23.5 / +52.6 / +61.7
     - +3.8 / +75.7 / +110.5
   * - setup, shift
     - +7,157.4 / +7,239.5 / +7,279.7
     - +6,920.6 / +7,095.3 / +7,184.9
   * - hold, func and shift
     - +3.0 / +5.1 / +4.3
     - +17.3 / +12.8 / +6.6

The partition's worst setup path at SS is ``req_stall`` against its budget, and the top's is a pass-through data
input into the first station, whose setup at SS and hold at FF share a window of about 10 ps (run R31).

Layout checks and flat timing
-----------------------------

``make layout-checks`` on the final layouts (step 3): 10 of 10 passed. Flat timing at 833 ps (ps):

.. code-block:: text

   corner mode  setup_wns hold_wns edge_setup inside_setup edge_hold inside_hold result
   SS     func       9.47     6.37      46.11        35.43     61.94       19.17 pass
   SS     shift   6916.60     6.37    6930.15      9202.43     61.94       19.17 pass
   FF     func     114.97     4.47     139.14       294.53     32.63        5.75 pass
   FF     shift   7180.78     4.47    7180.78      9461.53     32.63        5.75 pass

``core_clk`` insertion is 449.4 ps at SS and 258.8 ps at FF, and its skew 69.3 and 38.6 ps (limits 600 and 100 ps).
Hold buffers take 1.98% of the cell area in the partition, 6.21% at the top and 2.68% flat, and SLVT 26.64%, 6.94%
and 22.82% of the cells (limits 10% and 28%). Placed cells flat: 4 x 30,768 + 29,666 = 152,738 (bound 163,945). The
IR check (``make ir-check``) passes, with the top's own cells at 0.61% (VDD) and 0.70% (VSS).

The 1.0 GHz grade
-----------------

``make timing-1000`` on the same build (3,499 s, under the load of the other runs) timed both levels with
``core_clk`` at 1,000 ps, from generated copies of the constraints, in the sign-off command's timing group and in
flat timing. Every check of the group passed at both levels (``build/signoff/timing_1000_LEVEL``):

.. code-block:: text

   level           mode              SS_setup   SS_hold  TT_setup   TT_hold  FF_setup   FF_hold
   bank_partition  func                190.55      3.03    219.61      5.10    228.66      4.33
   bank_partition  shift              7157.37      3.03   7239.51      5.10   7279.69      4.33
   operand_store   func                170.81     17.25    242.66     12.79    277.55      6.62
   operand_store   shift              6920.64     17.25   7095.25     12.79   7184.93      6.62

   corner mode  setup_wns hold_wns inside_hold result
   SS     func     176.47     6.37       19.17 pass
   FF     func     281.97     4.47        5.75 pass

Hold does not depend on the period, and every setup slack grows by the 167 ps of period.
