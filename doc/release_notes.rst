=============================
Operand store release notes
=============================

The operand store is released as two hardened levels, the partition ``bank_partition`` and the top
``operand_store`` with its four partitions, from one commit each time. Every release has a closing run, in which
the sign-off command judges both levels, and release runs with ``--release`` on the same build. The figures below
are the sign-off command's unless another check is named, and each gives its run.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 16 20 22

   * - release
     - commit
     - runs
     - ``core_clk``
     - placed cells, flat
     - workload power (TT)
   * - 1.4
     - d88da19
     - R35, R36
     - 833 ps
     - 156,857
     - 218.3 mW
   * - 1.3
     - 24a74b5
     - R32, R33
     - 833 ps
     - 152,738
     - 216.9 mW
   * - 1.2
     - 8fae1fa
     - R28, R29
     - 1,000 ps
     - 148,328
     - 199.9 mW
   * - 1.1
     - 0b298d2
     - R24, R25
     - 1,000 ps
     - 163,945
     - 265.1 mW
   * - 1.0
     - 480162d
     - R21, R22
     - 1,000 ps
     - 163,374
     - 265.9 mW

Release 1.4
===========

Revision 1.4 adds a reserve of spare cells and a metal-programmable revision field to both levels of revision 1.3,
so that a functional change found after the base layers are made can be an ECO on the metal and via layers alone
(*Tapaculo-RF design plan*, section Revision 1.4). The function, the clocks, the outlines and the targets of revision
1.3 stay, and the identification register still reads 0x5452_4602.

Changes
-------

* Spare clusters of 17 cells (two inverters, two buffers, two NAND2, two NOR2, an AO22, an OAI22, an AO32, an XOR2,
  two scan flops with their clock gate, and a tie-high and a tie-low cell), placed by a layout script on a staggered
  grid of 22 um before global placement: 20 in the partition and 59 at the top, 2,363 cells flat. Their inputs are
  tied, their outputs open, their gates clocked from ``core_clk`` with the enables tied low, and none is SLVT.
* The revision field, eight bit cells under the control core, each a tie-high and a tie-low cell of which one drives
  the identification register's bit. The interface defines the revision byte once (*Operand store interface*,
  section Identification).
* In the partition, the queue's full flag in a region beside ``req_stall`` and clocked one tree level early, the
  clusters clear of the pin edge, and repair held to each cell's threshold voltage from global route on (run R34).
* At the top, the pass-through inputs timed from each corner's own mean clock arrival and padded 2 ps beyond the
  routed repair's hold margin instead of 12 (run R34).
* New checks: the spare check, equivalence of both final netlists and of the partition's placed netlist with the RTL
  (the latter in CI), spare and revision bit cells as classes of their own, and the spare tables of the hand-off.

Build
-----

The closing build is one uninterrupted ``make signoff`` at commit d88da19 in a fresh clone beside the working
checkout (run R35, 7,068 s), in which the sign-off command judged the lock at both levels. The release runs were
made on the same build and left alone (run R36). Its layouts have the DEF checksums of the last work build of run
R34.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision 1.3 (run R32)
     - revision 1.4 (run R35)
   * - partition setup (SS) / hold (SS, FF)
     - +23.5 / +3.0, +4.3 ps
     - +21.2 / +5.4, +5.6 ps
   * - top setup (SS) / hold (FF)
     - +3.8 / +6.6 ps
     - +2.4 / +5.8 ps
   * - flat setup (SS) / hold (SS, FF)
     - +9.5 / +6.4, +4.5 ps
     - +5.1 / +5.7, +6.1 ps
   * - insertion / skew, flat, SS
     - 449.4 / 69.3 ps
     - 472.4 / 61.1 ps
   * - placed cells, flat
     - 152,738
     - 156,857 (2,363 spares, 16 bit cells)
   * - SLVT share, partition / top / flat
     - 26.64 / 6.94 / 22.82%
     - 23.79 / 7.90 / 20.62%
   * - hold buffers, partition / top / flat
     - 1.98 / 6.21 / 2.68%
     - 2.26 / 6.24 / 2.93%
   * - workload power at TT, 1.2 GHz, top / partition
     - 216.9 / 45.66 mW
     - 218.3 / 45.77 mW
   * - IR drop, partition / top (own cells), VDD and VSS
     - 0.32, 0.36 / 0.61, 0.70%
     - 0.31, 0.30 / 0.64, 0.73%
   * - spare reach, farthest logic cell, partition / top
     - no spares
     - 22.5 / 23.7 um

At 1,000 ps the same layouts have +188.2 ps (partition), +169.4 ps (top) and +172.1 ps (flat) of setup at SS
(``make timing-1000``, run R35).

The spares cost the partition 2.3 ps of setup, and the changes of run R34 gave it 2.4 ps more hold at SS and a
lower SLVT share. The top's first station keeps the worst setup path, 1.4 ps closer to its bound than in revision
1.3, and its power rose by 1.4 mW, of which 0.7 mW is the top's clock, whose tree now also reaches 139 spare gates flat.


Release 1.3
===========

Revision 1.3 is the 1.2 GHz speed grade of revision 1.2. ``core_clk`` runs at 833 ps in ``func`` at both levels,
with the function unchanged cycle by cycle, ``cfg_clk`` at 8.0 ns and both clocks at 10 ns in ``shift``
(*Tapaculo-RF design plan*, section Revision 1.3). The top's port budgets stay those of the specification in ns, so
a request input keeps 358 ps inside the block, ``req_ready`` and the response 308 ps, ``pt_in_*`` 258 ps and
``pt_out_*`` 408 ps. Run R30 timed revision 1.2's layouts at 833 ps and found 3,150 setup ends under 0 flat, by up
to 112.8 ps.

Changes
-------

Each change was decided in run R31:

* Both levels are synthesized and laid out at 833 ps, and the partition's port budgets are derived again from the
  flat arrivals of run R30 (*Tapaculo-RF design plan*, section Partition port budgets). The partition's own paths
  close in its repair.
* The top is synthesized with 60 ps of setup margin beyond its SDC's, which maps the descriptor SRAM read into the
  error status 65 ps faster.
* ``xack`` and the request synchronizer of the control port are placed in a small region west of the middle of the
  arm, beside ``req_ready``, which they drive through the descriptor-write decode.
* The first pass-through station is gated a byte at a time, by 33 gates of eight registers each, so that
  ``pt_in_valid`` meets the gates' enables straight from its port. This is the one RTL change.
* The top's routed-database repair keeps 8 ps of setup while it pads hold, and pads the pass-through inputs to
  12 ps more hold for the sign-off command's own reference at FF. The top's setup repair closes the ends within
  reach.
* The top's scan stitching never ends a chain on a synchronizer's first stage, also where two stand side by side.

The locked testbench skips two control-port checks at 833 ps, because its ``cfg_clk`` stays at 8.0 ns. ``make
test`` therefore also runs it at 1,000 ps with none skipped, and a testbench of the project's own checks both rules
at 833 ps against 8.0 ns (*Control checks at the core period and the SRAM clock gate*). ``make sram-gate`` counts
each bank SRAM's clock edges against its chip enable, which no functional test can do.

Build
-----

Revision 1.3 is commit 24a74b5, but its build was split. It began as ``make signoff`` at commit 852de2e in a fresh
clone with an empty build folder, and its sign-off runs were stopped before their verdicts. Three fixes (commits
4b14598, 54d6ff2 and 24a74b5) were then redone stage by stage in the same clone, where make rebuilt only the stages
whose inputs had changed. No uninterrupted ``make signoff`` ran at commit 24a74b5. The record of runs R32 and R33
lists the five steps.

On that build the sign-off command gives SIGNOFF PASS for ``bank_partition`` (27 passed) and ``operand_store`` (28
passed) with ``--record`` (run R32), and the release runs give SIGNOFF PASS for ``bank_partition`` (28 passed) and
``operand_store`` (29 passed) (run R33). The top's first release run passed every check but DRC, whose KLayout
window 72 was ended by a stop signal sent by hand while the run went on, and a second release run of the top
passed. The hand-off views of revision 1.3 are listed with their sizes and checksums in the manifest kept in
``runs/handoff``.

CI, the README's test command in a fresh clone with an empty home folder, took 1,087 s (18.1 minutes) on commit
24a74b5 and passed all 13 checks, while the top's sign-off and release runs held most of the machine's cores. The
slowest checks were the function checks with their mutants (471 s) and the early checks (292 s).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target of revision 1.3
     - bound
     - revision 1.2 (R28)
     - revision 1.3 (R32)
   * - ``core_clk`` period in ``func``, both levels (``period_ns`` goal)
     - at most 0.833 ns
     - 1.0 ns
     - 0.833 ns
   * - flat setup at SS in ``func``, flat hold at SS and FF, both modes
     - met at 833 ps
     - +54.2 ps, +10.8 / +6.2 ps at 1,000 ps
     - +9.5 ps, +6.4 / +4.5 ps
   * - workload power at TT, top with its partitions (``power_mw``)
     - at most 257.5 mW
     - 199.9 mW at 1.0 GHz
     - 216.9 mW at 1.2 GHz
   * - placed cells, flat, tap and row-end cells left out (``make cell-classes``)
     - at most 163,945
     - 148,328
     - 152,738
   * - every other target of the specification, every sign-off check, both levels
     - met, SIGNOFF PASS
     - met, SIGNOFF PASS
     - met, SIGNOFF PASS

Sign-off timing in ``func`` (ps), with the 1.0 GHz grade on the same layouts (``make timing-1000``, run R32):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - revision 1.2 at 1,000 ps
     - revision 1.3 at 833 ps
     - revision 1.3 at 1,000 ps
   * - partition setup (SS) / hold (FF)
     - +13.3 / +4.9
     - +23.5 / +4.3
     - +190.6 / +4.3
   * - top setup (SS) / hold (FF)
     - +50.6 / +6.6
     - +3.8 / +6.6
     - +170.8 / +6.6
   * - flat setup (SS) / hold (SS, FF)
     - +54.2 / +10.8, +6.2
     - +9.5 / +6.4, +4.5
     - +176.5 / +6.4, +4.5

Workload power at TT by group (mW). Each partition's power is that of its own run, and the top's includes four
partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - group
     - partition 1.2 (1.0 GHz)
     - partition 1.3 (1.2 GHz)
     - top 1.2 (1.0 GHz)
     - top 1.3 (1.2 GHz)
   * - clock
     - 2.57
     - 2.88
     - 2.50
     - 3.17
   * - sequential
     - 4.49
     - 5.15
     - 6.96
     - 8.05
   * - combinational
     - 4.50
     - 5.60
     - 11.71
     - 14.30
   * - macros (SRAMs, at the top also the partitions)
     - 31.20
     - 32.03
     - 178.71
     - 191.36
   * - internal / switching / leakage
     - 12.18 / 5.50 / 1.08
     - 14.11 / 6.40 / 1.16
     - 14.37 / 12.14 / 0.30
     - 17.29 / 14.64 / 0.31
   * - total (``power_mw``)
     - 42.77
     - 45.66
     - 199.88
     - 216.9

Dynamic power follows the clock. The partition's internal and switching power rose by 16%, its clock, registers
and logic by 12% to 25% with the 681 more placed cells of the 1.2 GHz grade, and its SRAMs by 2.7%, since 24 mW of
their 32 mW are the specification's fixed 3 mW a macro. Leakage rose by 7% with the SLVT share (6.7% to 26.6% of
the partition's cells), because TT leakage is small beside the dynamic power. The top's own cells rose by 21% and
its total by 9%, mostly through the four partitions.

Release 1.2
===========

Revision 1.2 has the function of revision 1.1 and recovers area and power at both levels (*Tapaculo-RF design
plan*, section Revision 1.2). Revision 1.1's patches are folded into the RTL, the reference model, the testbench and
the cases, so the counters are built with the rest of the top, and ``make signoff`` builds the partition
``bank_partition`` and the top ``operand_store`` alone. The identification register keeps 0x5452_4602.

Changes
-------

The implementation changes by the causes that run R26 measured on revision 1.1:

* Each bank SRAM is clocked through a clock gate of its own, enabled by its chip enable. The SRAM's Liberty view
  charges its clock pin at every edge, enabled or not, 21.5 mW of each partition's 22.7 mW of SRAM power, while
  the workload enables an SRAM on a third of the cycles at most. This is the one RTL change.
* The partition's scan chains are stitched again once its clock tree is built, by leaf, because every scan hold
  buffer sat on a link between leaves of different clock-gate branches.
* The partition's request inputs get minimum input budgets from the earliest flat arrivals of the revision 1.2 top
  (*Tapaculo-RF design plan*, section Partition port budgets), so its hold repair no longer pads them against 0.
* Each request bit and merged read-data bit on the arm is driven by one planned chain of BUFx6f with one branch
  point, in place of the buffers that timing-driven placement heaped on it.
* The top's clock tree takes no delay cells and feeds each descriptor SRAM from one level above its nearest leaf,
  and the counters' flops are on the flow's own tree.
* The hand-off SDC keeps the project's port slacks. It takes off each output's clock reconvergence credit, which
  had cost ports up to 43.6 ps (*Integration notes*, section Constraints).

The causes are recorded in run R26, the builds fix by fix with the tries not kept in run R27, and the closing and
release runs in runs R28 and R29.

Build
-----

Revision 1.2 is commit 8fae1fa. ``make signoff`` ran there uninterrupted in a fresh clone with an empty build
folder (run R28) and gives SIGNOFF PASS at both levels, and so do the release runs on that build (run R29). It
rebuilds from its own commit with ``make signoff`` and then ``make handoff``. CI (``make test``) took 965 s on an
idle machine just after the fold (commit a0b8564, 10 of 10 checks).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - target of revision 1.2
     - bound
     - revision 1.1 (R24)
     - revision 1.2 (R28)
   * - placed cells, flat, tap and row-end cells left out (``make cell-classes``)
     - at most 152,000
     - 163,945
     - 148,328
   * - workload power at TT, top with its partitions (``power_mw``)
     - at most 257.5 mW
     - 265.1 mW
     - 199.9 mW
   * - every target of the specification, every sign-off check, both levels
     - met, SIGNOFF PASS
     - met, SIGNOFF PASS
     - met, SIGNOFF PASS

Placed cells by class (``make cell-classes``). The partition counts four times in the flat column.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - class
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
     - flat 1.1
     - flat 1.2
   * - logic from synthesis
     - 13,137
     - 13,596
     - 8,282
     - 8,434
     - 60,830
     - 62,818
   * - logic made by the flow
     - 2,221
     - 1,459
     - 1,351
     - 1,028
     - 10,235
     - 6,864
   * - scan flops
     - 8,191
     - 8,191
     - 5,816
     - 5,816
     - 38,580
     - 38,580
   * - clock gates
     - 115
     - 123
     - 89
     - 89
     - 549
     - 581
   * - tie cells
     - 0
     - 0
     - 10
     - 0
     - 10
     - 0
   * - clock tree buffers
     - 500
     - 584
     - 325
     - 270
     - 2,325
     - 2,606
   * - port buffers
     - 2,250
     - 2,254
     - 2,642
     - 2,630
     - 11,642
     - 11,646
   * - hold buffers
     - 3,988
     - 990
     - 3,329
     - 2,776
     - 19,281
     - 6,736
   * - setup repair buffers
     - 2,882
     - 2,869
     - 8,086
     - 2,001
     - 19,614
     - 13,477
   * - planned arm repeaters
     - 0
     - 0
     - 0
     - 3,980
     - 0
     - 3,980
   * - slew and load repair buffers
     - 14
     - 21
     - 823
     - 956
     - 879
     - 1,040
   * - placed cells
     - 33,298
     - 30,087
     - 30,753
     - 27,980
     - 163,945
     - 148,328

Power at TT on the workload, in mW (the sign-off command's figures; the top's macros hold its partitions' totals):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - partition 1.1
     - partition 1.2
     - top 1.1
     - top 1.2
   * - power_mw (total)
     - 59.03
     - 42.77
     - 265.15
     - 199.88
   * - clock network
     - 2.73
     - 2.57
     - 2.46
     - 2.50
   * - registers (sequential)
     - 4.68
     - 4.49
     - 7.37
     - 6.96
   * - combinational cells
     - 4.92
     - 4.50
     - 11.54
     - 11.71
   * - macros
     - 46.70
     - 31.20
     - 243.77
     - 178.71
   * - internal
     - 28.09
     - 12.18
     - 14.03
     - 14.37
   * - switching
     - 5.87
     - 5.50
     - 12.68
     - 12.14
   * - leakage
     - 1.07
     - 1.08
     - 0.31
     - 0.30

Timing, IR drop and shares:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - revision 1.1 (R24)
     - revision 1.2 (R28)
   * - partition setup, func, SS / TT / FF (ps)
     - +31.7 / +97.9 / +116.6
     - +13.3 / +100.3 / +117.3
   * - partition setup, shift, SS / TT / FF (ps)
     - +7,071.2 / +7,191.6 / +7,257.0
     - +7,086.0 / +7,203.0 / +7,262.6
   * - partition hold, both modes, SS / TT / FF (ps)
     - +14.8 / +10.0 / +4.9
     - +5.1 / +7.3 / +4.9
   * - top setup, func, SS / TT / FF (ps)
     - +60.6 / +180.6 / +240.6
     - +50.6 / +191.8 / +245.3
   * - top setup, shift, SS / TT / FF (ps)
     - +6,886.0 / +7,075.5 / +7,181.2
     - +6,932.1 / +7,086.0 / +7,169.7
   * - top hold, both modes, SS / TT / FF (ps)
     - +12.2 / +9.6 / +4.9
     - +16.5 / +12.2 / +6.6
   * - ``req_ready`` output setup, SS and FF (ps)
     - +113.2, +263.3
     - +156.0, +279.0
   * - flat setup SS func, hold SS and FF, inside a partition SS and FF (ps)
     - +53.5, +8.3 and +6.0, +20.0 and +6.0
     - +54.2, +10.8 and +6.2, +21.5 and +6.2
   * - flat clock insertion and skew, SS and FF (ps)
     - 485.4 and 67.8, 270.1 and 28.1
     - 449.7 and 33.3, 265.8 and 31.2
   * - cell area: partition, top, flat (um²)
     - 5,619.4, 4,125.3, 26,602.9
     - 5,393.3, 4,158.7, 25,732.1
   * - static IR drop VDD / VSS: partition, top, sum
     - 0.36% / 0.35%, 0.59% / 0.60%, 0.94% / 0.95%
     - 0.26% / 0.24%, 0.44% / 0.44%, 0.71% / 0.68%
   * - hold buffers, share of cell area: partition, top, flat
     - 5.41%, 6.27%, 5.55%
     - 1.44%, 5.28%, 2.06%
   * - SLVT, share of cells: partition, top, flat
     - 1.99%, 7.89%, 3.10%
     - 6.67%, 4.41%, 6.24%

The flat clock report of revision 1.2 by group, at SS (``make clock-report``, run R28, arrival from the die's
``core_clk`` pin in ps):

.. code-block:: text

   group                     sinks      min     mean      max   spread  late max
   u_partition0 flops         8191    385.3    398.2    405.8     20.5     437.0
   u_partition0 bank SRAMs       8    387.6    393.8    398.2     10.6     427.7
   u_partition1 flops         8191    391.2    404.1    411.7     20.5     443.5
   u_partition1 bank SRAMs       8    393.5    399.7    404.1     10.6     434.1
   u_partition2 flops         8191    385.3    398.2    405.8     20.5     437.0
   u_partition2 bank SRAMs       8    387.6    393.8    398.2     10.6     427.7
   u_partition3 flops         8191    391.5    404.4    412.1     20.5     443.9
   u_partition3 bank SRAMs       8    393.8    400.1    404.5     10.6     434.5
   descriptor SRAMs              2    385.9    386.1    386.3      0.4     413.7
   top flops                  5203    393.4    405.5    418.6     25.2     449.7
   stations                    530    396.7    404.7    410.0     13.4     440.6
   all core_clk sinks        38531    385.3             418.6     33.3     449.7

The partitions' SRAMs sit 4 ps before their flops and the descriptor SRAMs 19 ps before the top's flops. The flops
that revision 1.1's ECO hung on leaf buffer copies, about 40 ps late, are on the flow's tree.

Release 1.1
===========

Revision 1.1 added two request counters to the control registers, accepted requests at 0x03 and stall cycles at
0x04, 32 bits each, saturating, loaded by a write and cleared by core reset. The identification register reads
0x5452_4602 (*Operand store interface*, section Request counters). The counters were made as a functional ECO on
the routed top of release 1.0, with their RTL, model and testbench changes as patches (*Tapaculo-RF design plan*,
section Revision 1.1). The ECO's steps are recorded in run R23.

Revision 1.1 is commit 0b298d2. ``make signoff`` ran there uninterrupted in a fresh clone with an empty build
folder (run R24) and gives SIGNOFF PASS for ``bank_partition``, ``operand_store`` and ``operand_store_counters``,
and the release runs on that build give SIGNOFF PASS for ``bank_partition`` and ``operand_store_counters`` (run
R25). It rebuilds from its own commit with ``make signoff``, which builds release 1.0 and then the ECO of revision
1.1, and then ``make handoff``.

The top of revision 1.1 has +60.6 ps of setup at SS and +4.9 ps of hold at FF, 265.1 mW of workload power and
163,945 placed cells flat (run R24). Its other figures stand beside those of revision 1.2 under Release 1.2.

Release 1.0
===========

Release 1.0 is the first release of the operand store, at 1.0 GHz. Its RTL is that of the freeze at commit 684b4d1
with one later change, and its outlines are kept by every later release (*Tapaculo-RF design plan*, section Status).
A first release attempt on an earlier build (run R19) failed only the top's static IR drop, which the sign-off
command read as 2.11% (VDD) and 2.17% (VSS) against 1.5%. The top's grid was then laid at the macros' supply pins
(run R20, *Tapaculo-RF design plan*, section Power), which brought it to 0.59% and 0.60%.

Release 1.0 is commit 480162d. ``make signoff`` ran there uninterrupted in a fresh clone with an empty build folder
(run R21) and gives SIGNOFF PASS for ``bank_partition`` (28 passed) and ``operand_store`` (29 passed), with ``make
layout-checks`` and ``make ir-check`` passing. The release runs on that build give SIGNOFF PASS for
``bank_partition`` (29 passed) and ``operand_store`` (30 passed) (run R22). It rebuilds from its own commit with
``make signoff`` and then ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (run R21)
     - ``bank_partition``
     - ``operand_store``
   * - setup at SS, func / shift (ps)
     - +31.7 / +7,071
     - +60.6 / +6,886
   * - hold at FF, func / shift (ps)
     - +4.9 / +4.9
     - +4.9 / +4.9
   * - flat setup at SS func, flat hold at SS and FF (ps)
     - +53.5, +7.3 and +6.0 (inside a partition +20.0 and +6.0)
     -
   * - ``core_clk`` insertion and skew, flat, SS and FF (ps)
     - 471.3 and 51.8, 270.1 and 28.4
     -
   * - static IR drop, VDD / VSS
     - 0.36% / 0.35%
     - 0.59% / 0.60% (sum of the levels 0.94% / 0.95%)
   * - hold buffers, share of cell area
     - 5.41%
     - 6.38% (flat 5.56%)
   * - SLVT, share of cells
     - 1.99%
     - 7.22% (flat 2.96%)
   * - placed cells without taps
     - 33,298
     - 30,182 (flat 163,374)
   * - workload power (TT)
     - 59.0 mW
     - 265.9 mW

The hand-off SDC of release 1.0 resolved the port budgets to numbers, which cost ports up to 41.5 ps of setup
slack at SS against the project's SDC at the top and up to 29.2 ps in the partition (run R22). The hand-off SDC
of release 1.2 keeps the project's port slacks (section Release 1.2).
