R37: floorplan and scan checks on the rebuilt release 1.4 layouts
=================================================================

Gap
---

Until commit 9c678f8 the floorplan check (``scripts/check_floorplan.py``) ended every run with a skip, "scan chains:
not stitched in this layout", which had stopped being true when stitching moved into the flow: the partition's
chains are stitched after global placement and stand in the placed DEF that CI reads. No script judged the chain
count, whether a chain keeps to one clock, or the 10% balance; the scan shift simulation ties every clock port to
one clock, so it shows that each chain shifts but not that it keeps to one clock. The top's floorplan items had no
caller, so neither CI nor ``make signoff`` held the top's layout to its floorplan, and the channel item passed a
channel within 0.5 um of 12 um, so 12.5 um passed against "12 um at most". Release 1.4's figures met the targets
only because the scripts build them that way.

Commits 9c678f8 and d9ceccd restore the items: the check traces each chain in the layout's connections and each
chain flop's clock to a port and edge, holds the top on its final layout, and makes the channel item one-sided on
both vertical channels. ``make floorplan-check`` (the placed partition) and ``make floorplan-check-test`` (the check's
own test) run in CI; ``make floorplan-final-bank_partition`` and ``make floorplan-final-operand_store`` run in
``make layout-checks``, which ``make signoff`` runs. No input of the layouts changed.

Layouts
-------

Release 1.4's build folder was gone, so its layouts were rebuilt from commit d88da19 in a fresh clone, with
``build/`` a link to an empty scratch folder and 6 layout threads: ``make synth``, then ``make views-bank_partition
def-bank_partition final-operand_store``. A first ``make synth final-operand_store`` built synthesis and stopped at
the top's floorplan, which needs the partition's views; ``make signoff`` builds them first. The final DEFs have the
checksums of the release's closing build (run R35): ``3ebf382d...`` for the partition and ``36cca4b8...`` for the
top, and the final netlists have those of the release's hand-off netlists (``967709d2...`` and ``1aab32c4...``).

Checks
------

The checks ran from commit d9ceccd in a clone whose ``build/`` was linked to the rebuilt folder, with ``make -o
def-bank_partition`` so that make did not touch the layouts:

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - target
     - result
     - scan and floorplan items
   * - ``make floorplan-check``, placed partition
     - pass, 3 s
     - 8 chains of 1,023 to 1,024 flops (mean 1,023.9, worst -0.1%), each on the rising edge of ``core_clk``;
       8,191 scan flops of the function each on one chain, no spare flop on one; utilization 56.3%
   * - ``make floorplan-final-bank_partition``
     - pass, 4 s
     - 8 chains of 1,006 to 1,040 flops (chains stitched again by clock leaf; mean 1,023.9, worst chain 2 at
       -1.7%), each on the rising edge of ``core_clk``; 8,191 scan flops each on one chain
   * - ``make floorplan-final-operand_store``
     - pass, 5 s
     - die ratio 1.295; partitions N, FN, FS, S; vertical channels 11.97 um north and south of the arm; arm 90.2
       um; 2,990 pins on their sides; chains 0 to 6 of 819 flops on ``core_clk``, chain 7 of 83 on ``cfg_clk``
       (exempt); chains 8 to 39 each through its partition's chain with no top flop; 5,816 scan flops each on
       one chain, 118 spare flops and 59 spare gates outside full scan
   * - ``make floorplan-check-test``
     - pass, 14 s
     - 15 cases, 0 missed (below)

Excerpt of ``make floorplan-final-operand_store``::

    PASS vertical channel 11.97 um north and 11.97 um south of the arm (at most 12.0)
    PASS arm height 90.2 um (plan about 90)
    PASS every pin on its side: 2990 pins, 0 not
    PASS chains 8 to 39 each run through chain j of partition p alone, for chain 8 + 8p + j, with no top flop (0 not)
    PASS chain 7: 83 flops, all on the rising edge of cfg_clk
    PASS every scan flop of the function on one chain: 5816 scan flops, 0 on none, 0 on two, 0 spare flops on a chain
    PASS chains 0 1 2 3 4 5 6 of 819 to 819 flops, mean 819.0, worst chain 0 at +0.0% (limit 10%)
      chain 7 on cfg_clk: 83 flops, exempt from balance
    0 failed

The check's own test
--------------------

``scripts/test_check_floorplan.py`` runs the check as make does on a good layout and on bad copies, and needs each
bad copy to fail on the item that was broken. The partition's cases are copies of its placed DEF; the top's are
copies of a small top that the test writes with the die, partition places and orientations, descriptor SRAMs, a pin
of each port group on its side, and 40 chains of a few flops (12 on each ``core_clk`` chain, 3 on chain 7), since CI
builds only the partition's layout.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - copy
     - the check fails on
   * - partition: one flop of chain 3 clocked from ``scan_en``
     - ``chain 3: 1024 flops, all on the rising edge of core_clk (1023 on ..., 1 on the rising edge of scan_en)``
   * - partition: 122 flops of chain 1 moved into chain 0
     - ``chains 0 1 2 3 4 5 6 7 of 902 to 1146 flops, mean 1023.9, worst chain 0 at +11.9%``
   * - partition: one flop of chain 5 left off its chain
     - ``every scan flop of the function on one chain: 8191 scan flops, 1 on none``
   * - partition: chain 2 fed from ``scan_in[3]``
     - ``every chain traced ... (1 not: scan_out[2] is fed from scan_in[3])``
   * - partition: ``req_valid`` on the north edge
     - ``every signal pin on the south (arm) edge (1 elsewhere: req_valid)``
   * - top: both vertical channels 12.5 um
     - ``vertical channel 12.50 um north and 12.50 um south of the arm (at most 12.0)``
   * - top: the south channel alone 12.5 um
     - ``vertical channel 11.97 um north and 12.50 um south of the arm``
   * - top: ``req_valid`` on the north edge
     - ``every pin on its side: 96 pins, 1 not: req_valid on the north edge (target west)``
   * - top: chain 2 moved to ``cfg_clk``
     - ``chain 2: 12 flops, all on the rising edge of core_clk (12 on the rising edge of cfg_clk)``
   * - top: one flop of chain 7 on ``core_clk``
     - ``chain 7: 3 flops, all on the rising edge of cfg_clk (2 on ..., 1 on the rising edge of core_clk)``
   * - top: one flop of chain 4 on the falling edge of ``core_clk``
     - ``chain 4: ... (11 on the rising edge of core_clk, 1 on the falling edge of core_clk)``
   * - top: two flops of chain 1 moved into chain 0
     - ``chains 0 1 2 3 4 5 6 of 10 to 14 flops, mean 12.0, worst chain 0 at +16.7%``
   * - top: a top flop between ``scan_in[9]`` and partition 0's chain 1
     - ``chains 8 to 39 each run through chain j of partition p alone ... (1 not: 9 passes ... and 1 flops)``

The good partition and the good small top pass. In a scratch copy of the check with the balance limit at 20% and
the channel item two-sided again (within 0.5 um of 12 um), the test missed four cases (both lengthened chains and
both 12.5 um channels) and exited 1.

Not checked
-----------

The check reads connections and places, not routes or timing: the order of flops within a chain, and whether a
chain shifts, rest on the scan shift simulation and sign-off. The descriptor SRAMs' orientation is no target of the
plan and is not an item. The small top of the test is not a layout and stands only for the top's items in CI; the
top's real layout is checked in ``make layout-checks``.
