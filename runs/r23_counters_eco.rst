R23: revision 1.1 as an ECO on the routed top
=============================================

The ECO of the plan's section Revision 1.1 was built on the routed release-1.0 top of the build of R21 (its
``6_final.odb`` rebuilt, with the same SHA-1 as R21's). The new logic synthesized to 439 cells: 74 flops and 365
gates. Six builds of the variant ``counters`` were made, each in about two minutes, and judged by the flow's clock
report (core_clk arrival at the flops, mean of early and late) and its final timing. The sixth was judged by the
sign-off command's layout, logic and timing checks, without DRC and the function checks, whose testbench was not
ready.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 10 10 12 12

   * - build
     - change
     - cells added
     - setup SS (ps)
     - hold FF (ps)
     - flop arrival max, SS (ps)
     - spread, SS (ps)
   * - 1
     - first build: every new flop on the nearest start flop's leaf
     - 849
     - -
     - -
     - -
     - -
   * - 2
     - repair held off the start nets
     - 589
     - +59.2
     - -9.9
     - 565.8
     - 161.0
   * - 3
     - at most four new flops a leaf
     - 732
     - -21.7
     - -28.0
     - 692.7
     - 287.8
   * - 4
     - copies of the leaf buffer on the leaf's parent
     - 554
     - +50.6
     - +6.2
     - 517.4
     - 112.5
   * - 5
     - copies on the tree net whose arrival matches the leaf's flops
     - 580
     - +59.2
     - +6.3
     - 452.9
     - 48.0
   * - 6
     - the flow's barred cells also barred for the ECO's repair
     - 571
     - +59.2
     - +6.3
     - 452.9
     - 48.0

Release 1.0's flow report gives +59.2 ps setup, +7.9 ps hold at FF and a flop spread of 51.8 ps.

Build 1: hold repair on the start nets
--------------------------------------

The repair saw the start's nets through the estimates of global routing, not through their extracted wires, and
found hold misses on start paths that sign-off passes (``u_pass_through``, ``u_input`` scan inputs). It put 174 hold
buffers on them, and 1,204 nets were routed again. From build 2 on, the start's nets are held (dont_touch) during
repair except those that the new cells connect, so repair works on the new logic alone: 685 nets routed again.

Builds 2 to 5: the new flops' clock
-----------------------------------

In build 2, 60 of the 70 new ``core_clk`` flops were nearest to one start flop and took its leaf,
``clknet_leaf_74_core_clk``. The leaf came 100 ps late at the fast corner (336 ps against a mean of 234 ps), and
the flop after a counter in its chain, ``u_reset.u_cfg_to_core_sync.stage1`` (scan input), missed hold by 9.9 ps
at FF and 78.8 ps at SS.

Build 3 allowed four new flops a leaf, so most new flops went to leaves up to 60 um away, and their wires made them
later still (692.7 ps at SS).

Build 4 gave each group of up to 16 flops a copy of the leaf's buffer, fed from the leaf's parent net. That parent
was a ``BUFx2`` which then drove eight loads at a slew of 148 ps, so the copies' flops came 140 ps late (554 ps
against 414 ps).

Build 5 hangs each copy (``BUFx4f_ASAP7_75t_R``) on the tree net within 60 um whose slow-corner arrival, plus 45
ps for the copy, comes closest to that of the leaf's own flops. All five copies chose ``clknet_7_7__f_core_clk``
(409.5 ps against targets of 400.5 and 414.4 ps), and the flop spread came back to 48.0 ps.

Build 6: barred cells
---------------------

The ECO script reads its cell rules from the flow's settings, but the repair of build 5 had not been given the
flow's list of barred cells. It used ``NAND2xp5`` and R and SL scan flops, which the top's flow bars. The list is
now set before repair, and the build added 571 cells.

Sign-off checks of build 6
--------------------------

``signoff run signoff/operand_store_counters.toml --only ...`` (all checks but DRC, the function checks and the
project checks) on build 5 passed 19 checks. The frozen check failed on its clock tree item only:

.. code-block:: text

   FAIL  frozen       4 of 5 items passed, 305 s
           fail clock_tree: 79 changes: counters_clock_buffer_0 (added), counters_clock_buffer_1 (added),
           counters_clock_buffer_2 (added), counters_clock_buffer_3 (added), counters_clock_buffer_4 (added) and 74 more

Those are the five leaf buffer copies and the 74 new flops, which the configuration now lists under
``frozen.except`` with its reason. On build 6, equiv, frozen, electrical and slack passed (``--only
frozen,equiv,slack,electrical,clocks,goals``), with setup +60.6 ps (SS) and hold +4.9 ps (FF); goals failed only
on the figures that those checks do not measure (the workload's, the die area). Figures of build 5's run: setup +60.1 ps (SS), hold +4.9 ps (FF),
clock skew 47.8 ps, static IR drop 0.60% (4.19 mV), cells added 580, removed 0, resized 0, moved 0, nets rerouted
727. The ``req_ready`` output budget's setup slack at SS went from +126.3 ps (release 1.0, R22) to +115.8 ps; its
worst path starts at ``u_partition2/req_stall`` in both.

Not judged here: DRC, the function checks, gate-level simulation, the IR check of ``make ir-check`` and the
release bars. These are in the closing run of revision 1.1.
