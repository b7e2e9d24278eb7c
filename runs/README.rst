====
Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is at the slow corner
(SS) with the 5% derates and 25 ps of setup uncertainty, hold at the fast corner (FF) with 8 ps. Overflow is the
global router's count of tracks over capacity after its last iteration, with the first-route figure in
parentheses where it was the point of the run. Area is standard-cell area without macros. A dash means that the
run did not reach or did not measure the figure. Every run is recorded in its own page below.

.. list-table::
   :header-rows: 1
   :widths: 6 14 12 10 10 10 12 10 6 10

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um²)
   * - R1
     - bank_partition
     - synthesis
     - +0.3 (estimate)
     - 0
     - -
     - -
     - -
     - 23,094
     - 4,063
   * - R1
     - operand_store
     - synthesis
     - +2.9 (estimate)
     - 0
     - -
     - -
     - -
     - 14,137
     - 2,265
   * - R2
     - bank_partition
     - placement
     - +35.2
     - 0
     - -
     - -
     - -
     - -
     - -
   * - R3
     - operand_store
     - global route
     - -46.9 (placed)
     - -46.9
     - -
     - 25,939 (6,805)
     - -
     - -
     - -
   * - R4
     - operand_store
     - global route
     - +32.1
     - 0
     - +11.2
     - 44 (44)
     - -
     - -
     - 3,969
   * - R5
     - bank_partition
     - GDS
     - +24.8
     - 0
     - +5.1
     - 112
     - 0 (router)
     - 33,927
     - 5,682
   * - R6
     - operand_store
     - function sign-off
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R7
     - operand_store
     - global route
     - +3.2
     - 0
     - +13.4
     - 51
     - -
     - 32,162
     - 4,040
   * - R8
     - bank_partition
     - whole sign-off
     - +31.6
     - 0
     - +4.7
     - -
     - 0
     - 33,927
     - 5,682
   * - R9
     - operand_store
     - global route
     - +41.2
     - 0
     - +3.2
     - 64
     - -
     - 29,830
     - 4,206
   * - R10
     - operand_store
     - GDS
     - +53.4
     - 0
     - +2.7
     - -
     - 0 (router)
     - 30,011
     - 4,216
   * - R11
     - operand_store
     - whole sign-off
     - +60.1
     - 0
     - +5.2
     - -
     - 0
     - 30,011
     - 4,216
   * - R12
     - operand_store
     - global route, three settings
     - +41.2, +26.1, +19.6
     - 0
     - +3.2, -1.5, +2.1
     - 64, 338, 71
     - -
     - 29,830, 30,626, 29,894
     - 4,206, 4,258, 4,235
   * - R13
     - operand_store
     - gate-level runs from random starts
     - +53.4 (flow)
     - 0
     - -
     - -
     - -
     - 30,011
     - 4,216
   * - R14
     - bank_partition
     - GDS, sign-off timing
     - +25.0
     - 0
     - +6.0
     - 78
     - 0 (router)
     - 33,298
     - 5,619
   * - R15
     - operand_store
     - GDS, ir
     - +47.3 (flow)
     - 0
     - +9.9 (flow)
     - 155 (57)
     - 0 (router)
     - -
     - -
   * - R16
     - operand_store
     - GDS, ir, routing
     - +28.7 (flow)
     - 0
     - +8.7 (flow)
     - 104 (42)
     - 0 (router)
     - -
     - -
   * - R17
     - both
     - make signoff, fresh clone
     - +31.7 (partition)
     - 0
     - +4.9 (partition)
     - -
     - 0
     - 33,298 (partition)
     - 5,619 (partition)
   * - R18
     - bank_partition
     - make signoff, SIGNOFF PASS
     - +31.7
     - 0
     - +4.9
     - -
     - 0
     - 33,298
     - 5,619
   * - R18
     - operand_store
     - make signoff, SIGNOFF OPEN (ir)
     - +69.4
     - 0
     - +6.6
     - -
     - 0
     - 30,184
     - 4,182
   * - R19
     - both
     - release runs; partition PASS, top FAIL (ir)
     - +31.7, +69.4
     - 0
     - +4.9, +6.6
     - -
     - 0
     - 33,298, 30,184
     - 5,619, 4,182
   * - R20
     - operand_store
     - grid at the macros' pins; whole sign-off, all checks pass but record
     - +60.6
     - 0
     - +4.9
     - (53)
     - 0
     - 30,182
     - 4,051
   * - R21
     - bank_partition
     - make signoff, fresh clone, SIGNOFF PASS
     - +31.7
     - 0
     - +4.9
     - (53)
     - 0
     - 33,298
     - 5,619
   * - R21
     - operand_store
     - make signoff, fresh clone, SIGNOFF PASS
     - +60.6
     - 0
     - +4.9
     - (53)
     - 0
     - 30,182
     - 4,051
   * - R22
     - both
     - release runs; SIGNOFF PASS at both levels
     - +31.7, +60.6
     - 0
     - +4.9, +4.9
     - (53)
     - 0
     - 33,298, 30,182
     - 5,619, 4,051
   * - R23
     - operand_store_counters
     - revision 1.1 ECO on the routed top, six builds; sign-off checks without DRC and function
     - +60.6
     - 0
     - +4.9
     - -
     - -
     - 30,753
     - 4,125
   * - R24
     - all three
     - make signoff of revision 1.1, fresh clone, SIGNOFF PASS at all three
     - +31.7, +60.6, +60.6
     - 0
     - +4.9, +4.9, +4.9
     - (53)
     - 0
     - 33,298, 30,182, 30,753
     - 5,619, 4,051, 4,125
   * - R25
     - bank_partition, operand_store_counters
     - release runs; SIGNOFF PASS at both
     - +31.7, +60.6
     - 0
     - +4.9, +4.9
     - (53)
     - 0
     - 33,298, 30,753
     - 5,619, 4,125
   * - R26
     - both
     - layout buffers and workload power of revision 1.1 by cause; no flow step
     - -
     - -
     - -
     - -
     - -
     - 33,298, 30,753
     - 5,619, 4,125
   * - R27
     - both
     - revision 1.2 fix by fix, to the flow's final report; last build before the closing run
     - +5.6, +54.2 (flow)
     - 0
     - +6.2, +8.1 (flow)
     - -
     - -
     - 30,087, 27,980
     - 5,393, 4,159
   * - R28
     - both
     - make signoff of revision 1.2, fresh clone, SIGNOFF PASS at both
     - +13.3, +50.6
     - 0
     - +4.9, +6.6
     - -
     - 0
     - 30,087, 27,980
     - 5,393, 4,159
   * - R29
     - both
     - release runs; SIGNOFF PASS at both
     - +13.3, +50.6
     - 0
     - +4.9, +6.6
     - -
     - 0
     - 30,087, 27,980
     - 5,393, 4,159
   * - R30
     - flat
     - revision 1.2's layouts timed at 833 ps
     - -112.8
     - -146,684 (3,150 ends)
     - -
     - -
     - -
     - 148,328
     - -
   * - R31
     - both
     - builds of revision 1.3, to GDS (T10, committed)
     - +13.5, +3.5
     - 0
     - +5.7, +2.5
     - -
     - -
     - 30,768, 29,525
     - 5,533, 4,294
   * - R32
     - both
     - closing build at 833 ps, split into five steps in one clone, sign-off with ``--record``; ``make timing-1000``
     - +23.5, +3.8
     - 0
     - +4.3, +6.6
     - -
     - 0
     - 30,768, 29,666
     - 5,533, 4,321
   * - R33
     - both
     - release runs; SIGNOFF PASS at both (the top's second run; its first failed on a DRC window stopped by hand)
     - +23.5, +3.8
     - 0
     - +4.3, +6.6
     - -
     - 0
     - 30,768, 29,666
     - 5,533, 4,321
   * - R34
     - both
     - builds of revision 1.4 with spare cells, to sign-off's slack and electrical checks; ``make layout-checks``
     - +21.2, +2.4
     - 0
     - +5.6, +5.8
     - -
     - -
     - 31,392, 31,289
     - 5,596, 4,521
   * - R35
     - both
     - closing build of revision 1.4, one uninterrupted ``make signoff`` in a fresh clone, sign-off with ``--record``
     - +21.2, +2.4
     - 0
     - +5.6, +5.8
     - -
     - 0
     - 31,392, 31,289
     - 5,596, 4,521
   * - R36
     - both
     - release runs of revision 1.4 on the build of R35; SIGNOFF PASS at both levels
     - +21.2, +2.4
     - 0
     - +5.6, +5.8
     - -
     - 0
     - 31,392, 31,289
     - 5,596, 4,521
   * - R37
     - both
     - GDS: release 1.4's layouts rebuilt from d88da19 (DEF checksums of R35), floorplan and scan checks with the
       chains traced; every item passes
     - -
     - -
     - -
     - -
     - -
     - 31,392, 31,289
     - -
   * - R38
     - both
     - closing build at d9ceccd, one uninterrupted ``make signoff`` in a fresh clone with the restored floorplan
       and scan checks; SIGNOFF PASS at both levels, release 1.4's layouts
     - +21.2, +2.4
     - 0
     - +5.6, +5.8
     - -
     - 0
     - 31,392, 31,289
     - 5,596, 4,521

Records: R1 ``r1_first_synthesis.rst``, R2 ``r2_partition_placement.rst``, R3 ``r3_top_congestion.rst``, R4
``r4_top_paired_merge.rst``, R5 ``r5_partition_to_gds.rst``, R6 ``r6_function_signoff.rst``, R7
``r7_top_from_commit.rst``, R8 ``r8_partition_signoff.rst``, R9 ``r9_top_scan_and_hold.rst``, R10
``r10_top_to_gds.rst``, R11 ``r11_top_signoff.rst``, R12 ``r12_top_repair_buffers.rst``, R13
``r13_reset_checks.rst``, R14 ``r14_partition_hold_repair.rst``, R15 ``r15_top_partition_grid.rst``, R16
``r16_top_sram_grid.rst``, R17 ``r17_clean_signoff.rst``, R18 ``r18_closing_signoff.rst``, R19 ``r19_release.rst``, R20
``r20_top_grid_at_pins.rst``, R21 ``r21_closing_signoff.rst``, R22 ``r22_release.rst``, R23 ``r23_counters_eco.rst``, R24 and R25
``r24_counters_closing.rst``, R26 ``r26_recovery_causes.rst``, R27 ``r27_recovery_builds.rst``, R28 and R29
``r28_closing.rst``, R30 ``r30_period_shortfall.rst``, R31
``r31_speed_grade_builds.rst``, R32 and R33 ``r32_closing.rst``, R34 ``r34_spare_builds.rst``, R35 and R36 ``r35_closing.rst``, R37
``r37_floorplan_checks.rst``, R38 ``r38_closing.rst``. The project's own checks on the routed layouts are recorded in
``scan_shift.rst``, ``flat_timing.rst``, ``cell_shares.rst`` and ``cell_classes.rst``, the control checks at the
core period and the bank SRAM clock gate check in ``control_checks.rst``, and the spare cell checks in
``spare_checks.rst``. Pictures of the runs are in
``runs/images``.
