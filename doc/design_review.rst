===============
Design review
===============

The plan was reviewed before design work, against the requirements alone. Each case below was worked through the
plan and shown to fail, and the plan was fixed. No limit was relaxed. R1 to R12 come from the first review and S1 to
S4 from a second review of the fixed plan. T1 to T4 come from a review, against the requirements and the plan alone,
of a proposed change that asserted each reset asynchronously through a synchronizer built from flops with
asynchronous set and reset. The review found the change unsafe (T2, T3), so it was withdrawn and the RTL checks wait
for reset instead (see the plan, section Resets). E1 to E6 come from a review of revision 1.1, which adds the
request counters as a functional ECO, against the requirements and the released specification. P1 to P6 come from a
review of the plan's section Revision 1.2, which recovers area and power, against the requirements and the plan. G1
to G5 come from a review of the plan's section Revision 1.3, the 1.2 GHz speed grade, hunting failures at 1.2 GHz,
at mode changes and crossings, and against the budgets. K1 to K5 come from a review of the plan's section Revision
1.4, which adds spare cells and a metal-programmable revision field, hunting failures in operation, at mode changes
and in the tools' handling of tied pins and gated clocks, and against the budgets. The last column names the test
or run and says whether it passes; the runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With a toggle handshake on the control port, a core reset alone after one write made the core repeat it and
       the cfg side see an unasked acknowledge. A cfg reset alone made the core perform an access never issued.
     - high
     - Four-phase level handshake, idle in reset on both sides. Each synchronized reset crosses into the other
       domain, and both halves stay idle until both resets end. The cfg-side holding registers have no reset, and
       ``core_rst_n`` has a minimum length (see S3).
     - testbench run resets (two seeds, each reset alone in every cycle of a transfer), passes
   * - R2
     - ``req_stall`` reset to 0 left ``req_ready`` high through a core reset, so accepted requests got no response.
       Pass-through stations on the reset dropped results, though the bus has no ready.
     - high
     - ``req_ready`` is gated by a run flag that core reset clears (and by the reset itself, see S4). The
       pass-through stations have no reset and ungated valid flops.
     - testbench runs resets and passthrough, and the four-state check of the control outputs, pass
   * - R3
     - Warp 5 read at edge n, a stall held the stages at n + 1, a descriptor write to warp 9 took the SRAM at n + 1,
       and at n + 2 the address stage took warp 9's entry, so a write landed in warp 9's registers.
     - high
     - A 28-bit holding register keeps the SRAM output from the cycle after the read, and a held request never
       reads again. The loaded flag and ``SPLIT`` are sampled at the same read. The descriptor-write cycle holds
       the input register and ``req_ready``, so no request is dropped.
     - testbench run control, a descriptor write to another warp of the same SRAM during a stall, passes, and
       catches the mutant that bypasses the holding register (R6)
   * - R4
     - The hold did not reach the dispatch valid. While partition 0 stalled, partitions 1 to 3 took the held
       request twice, and every later response paired wrong entries.
     - high
     - Partitions see ``req_valid`` as dispatch valid and not hold. The stall OR and the merge AND sit at the
       crossing of the arms, and both round trips are split into partition port budgets.
     - Murphi dispatch model, passes and fails with the hold left off the dispatch valid; testbench run
       conflicts with stalls in one partition, passes; both round trips meet their budgets in the placed and
       routed partition (R5) and at the top's global route (R7)
   * - R5
     - Descriptor SRAMs are unknown after power-up. A request in the first cycle after reset spread X into lane
       masks, ``req_stall``, ``req_ready`` and ``rsp_valid``, and in silicon reached random rows without an error.
     - medium
     - 128 loaded flags, cleared by core reset and set by a descriptor write. Every masked-in lane of an unloaded
       warp is an error lane.
     - testbench run resets with an access in the first cycle after each reset, and the four-state check, pass
   * - R6
     - The checks wrapped. ``SPLIT`` 8, register base 500, size 20, offset row 15 reached row 515, wrapped to row 3
       in another warp's registers. Shared base 15, size 2, offset row 40 aliased row 264.
     - medium
     - The sum keeps its carries and is compared in full. A sum past 8,191 is out of region.
     - testbench run control with both cases, passes
   * - R7
     - About 5,500 ``core_clk`` flops and under 100 ``cfg_clk`` flops cannot form eight top chains within 10% of
       one mean without mixing clocks.
     - medium
     - The ``cfg_clk`` chain is exempt. The other seven top chains and each partition's eight are balanced against
       their own mean.
     - the floorplan check traces the chains in the layouts (runs R37 and R38, release 1.4's layouts): the partition's
       eight hold 1,023 to 1,024 flops placed and 1,006 to 1,040 final, the top's seven ``core_clk`` chains 819
       each and its ``cfg_clk`` chain 83, each on one clock and edge; all 40 pass the shift simulation (closed)
   * - R8
     - A 145 um west pin field put about 515 pins on each side of an 80 um arm against the west partitions, which
       block M1 to M6, while M7 runs only north-south.
     - high
     - All 2,300 west pins lie within the arm's span on free M4 and M6 tracks, each continuing east on its own
       track.
     - top global route with its congestion map (R4, R7): 51 tracks over at the end, none short of real tracks
   * - R9
     - The arm was sized for 2,300 wires at 30 per um. Its busiest cut carries 2,400 to 2,580 wires, and the 30 per
       um counted M2 tracks under the rails and M6 tracks under the straps, which leaves about 27.
     - medium
     - Pass-through pins lie in the vertical channels on M3, M5 and M7. The arm is sized at about 27 wires per um,
       about 90 um, and the die at about 377 x 290 um.
     - top global route (R4, R7): about 2,750 wires at the busiest cut, 57% of the free tracks; the floorplan
       check on the top's final layout holds pin sides, arm height and both vertical channels (runs R37 and R38: 2,990
       pins on their sides, arm 90.2 um, channels 11.97 um), passes
   * - R10
     - The kit's 256x64 model ORs a write into the old word, the 64x28 model is empty, and both drive X without chip
       enable, which an unmasked crossbar spreads into other lanes.
     - medium
     - The project simulates its own models of both macros. Unserved FIFO lanes are zeroed by mask.
     - testbench write, overwrite with fewer ones and read back, passes on the RTL; gate-level runs not done
       yet
   * - R11
     - After one 16-row conflict a queue entry stayed until the port idled, so later conflict-free reads took 8
       cycles or more, and a long conflict put one read at 22, on a design that meets the limit.
     - low
     - ``read_latency_cycles`` is measured in a conflict-free phase that starts with empty queues, and
       ``access_rate_pct`` in its own phase. A request waits for the extra rows of those ahead, so the model
       predicts exact counts.
     - testbench run workload, FIGURE lines 100 and 7 (R6)
   * - R12
     - With the allowed register in front of the SRAMs and ``QUEUE_DEPTH`` 1, a grant found four entries in use
       against three, so conflict-free traffic ran at 75% (400 requests in 531 cycles) and reads took 10 cycles.
     - medium
     - The output FIFO has ``QUEUE_DEPTH`` + 2 entries plus one for each register stage in front of the SRAMs, with
       its free space counted from registered state.
     - Murphi pipeline model, passes and fails with the FIFO one entry short; ``access_rate_pct`` 100 in the
       workload run (R6)
   * - S1
     - A core reset during a control read could let the cfg side acknowledge read data that the reset had cleared.
     - high
     - The core's read-data register has no reset and loads only when an access is performed. An access whose
       acknowledge the cfg side sees before the core reset is acknowledged with the data read before the reset;
       any other is performed again after the reset and acknowledged then (*Operand store interface*, section
       Control access and reset).
     - testbench run resets, a core reset in each cycle of a control read, passes
   * - S2
     - The top's IR-drop check has no load for the four partitions, because the specification's limits for the top
       give macro power only for the 64x28 SRAMs.
     - medium
     - None needed in the limits. At the top, the sign-off power and IR-drop checks add each hardened partition's
       power as measured in its own run, unless the configuration names another figure, and the project names
       none. Each partition then loads the mesh at its M6 supply pins.
     - the top's IR-drop check runs with the partitions' own power (R11 to R21) and sets each partition's
       current at the middles of its straps, where the top's grid now feeds it: 0.59% (VDD) and 0.60% (VSS) in
       the sign-off command, 0.50% at the partitions with that load and 0.22% with it spread as the partition
       draws it (R21, ``make ir-check``)
   * - S3
     - A core reset of three ``cfg_clk`` periods can end before the old control request level clears, so the core
       repeats the last write after the reset.
     - high
     - ``core_rst_n`` lasts at least five ``cfg_clk`` periods (40 ns).
     - testbench run resets at minimum length in every phase, passes
   * - S4
     - ``req_ready`` stays high in the first cycle of core reset, before the run flag clears, so a request accepted
       then is lost.
     - high
     - ``req_ready`` is gated directly by the synchronized core reset as well as the run flag.
     - testbench run resets, ``req_ready`` checked in every reset cycle, passes
   * - T1
     - With asynchronous stages, the reset ports reach the stages' set and reset pins, and the plan gives no
       recovery and removal constraint for them.
     - medium
     - Withdrawn with the change. The reset ports enter only the plain synchronizers' data pins, with a
       one-period bound and no hold check in both modes.
     - sign-off crossings and timing, run R18, pass
   * - T2
     - A reset that falls shortly before an edge reaches some flops before that edge and others after it, so the
       domain enters reset over two edges. A response may be delivered or lost depending on where it lands, and
       zero-delay simulation cannot show it.
     - medium
     - The change was withdrawn. The reset is asserted by the synchronizer's clock edge and timed to every flop,
       so the domain enters reset at one edge.
     - sign-off timing of the synchronized reset in both modes, run R18, passes
   * - T3
     - An asynchronously asserted reset that reaches an SRAM enable, a clock-gate enable or the load of a register
       without reset can change inside that cell's setup window, writing an SRAM word that reset must keep or
       clipping a gated clock.
     - medium
     - The change was withdrawn, for this reason.
     - sign-off timing of the synchronized reset in both modes, run R18, passes
   * - T4
     - A reset pulse shorter than the stages' minimum pulse width can leave a runt on the synchronized reset.
     - low
     - Withdrawn with the change. The plain synchronizer takes a short pulse as a full synchronous reset or not
       at all, and the interface gives each reset's minimum length.
     - testbench run resets at minimum length, passes
   * - E1
     - A write that only cleared left saturation 4.3 x 10^9 accepted requests away, beyond any testbench run, and
       only ``cfg_wdata[27:0]`` reached the core. A counter that wrapped, or an upper bit stuck at 0, passed the
       testbench, coverage and the mutants.
     - medium
     - A write loads all 32 bits, so a write of 0 clears. The control field register carries ``cfg_wdata[31:28]``
       as well.
     - testbench run counters, both counters loaded just below saturation and counted into it and past it, and
       loads whose counts carry into bits 28 and 31, passes; the mutants drawn in the counters are caught
   * - E2
     - The new identification and read terms change every D cone of the read-data register, the old multiplexer
       gates are swept and repair may resize start cells on touched nets, but the frozen table excepted only new
       clock sinks, so the frozen check failed.
     - medium
     - The patch is built in front of the changed registers' D pins where it can be. Every removed, resized or new
       clock cell is listed under the exceptions with a reason.
     - the frozen check of the ECO's sign-off run: 571 cells added, none removed, resized or moved, 724 nets
       rerouted, 79 clock tree changes excepted (run R24), passes
   * - E3
     - An event reaches its counter N edges after the port, so requests accepted at the N edges before a load are
       counted after it. A load rule stated at the port predicted 0 or 1 where the design gives up to N.
     - low
     - Reads and loads act at the counter. The interface gives N = 3, a window at the ports like that of the error
       status, and exact reads while the request port is idle.
     - testbench run counters, loads and reads in back-to-back traffic against the window and at the calibrated
       core edge, a request at each edge around a load and a read, and idle reads, passes
   * - E4
     - The ECO wrote only a GDS, so the hand-off held a revision 1.1 layout beside release 1.0 netlist, SPEF and
       Liberty. CI never applied the patch, so a broken patch first failed in ``make signoff``.
     - medium
     - The ECO is a flow variant that writes the database, DEF, GDS, netlist, SPEF and timing views, and the
       hand-off takes the top's views from it. CI applies the patch and runs the ECO's function checks, synthesis
       and equivalence.
     - the ``make handoff`` manifest names revision 1.1 for every top file (run R25); CI applies the patch, and a
       patch that does not apply exactly fails it; passes
   * - E5
     - With the counters beside the control port, the first event stage lay 330 um east of the request port, so
       ``req_ready``, the end of the worst port path, gained a long unregistered branch.
     - low
     - The first stage sits beside the request port and the later stages along the arm. Only the counters, their
       load decode and the read multiplexer sit beside the control port.
     - the ECO's timing at SS: the ``req_ready`` output setup slack from +126.3 ps (release 1.0) to +113.2 ps
       (run R24), passes
   * - E6
     - Whether the event stages are reset was not stated. With ``req_valid`` held through a core reset, the stall
       count afterwards is 1 with reset stages and N + 1 without.
     - low
     - The stages are reset by the synchronized core reset. The interface states which edge after a core reset
       counts.
     - testbench run counter_resets, a request held through a core reset, a cfg reset and both, an access in the
       first cycle after each, and idle reads that give exactly one stall cycle after a core reset, passes
   * - P1
     - A partition input hold budget taken from the request bus is wrong for the flow-control pins and for pins near
       the dispatch register. ``rsp_pop`` and ``req_valid`` come from the other partitions' flags through the gates
       at the crossing in about 45 ps at FF, and with tens of ps of skew between partitions a budget of 50 ps drops
       hold buffers that flat hold needs. One master serves four instances, and a top with fewer arm buffers brings
       arrivals earlier than the old top.
     - high
     - A pin's minimum budget is the least of its four instances' earliest flat arrivals at SS and FF in each mode,
       less a stated margin (5 ps), and no more than the least arrival without the top's buffers, measured on
       revision 1.2's own top. ``req_valid`` and ``rsp_pop`` keep 0.
     - the budgets' derivation from the closing build's arrivals (the plan, section Partition port budgets); flat
       timing at SS and FF in both modes on the closing build: hold +6.23 ps at FF inside a partition and +42.03 ps
       at its edge, +10.84 ps at SS (run R28), passes
   * - P2
     - Changing the partition's input budget edits a locked limit and relaxes its hold target.
     - -
     - Not a fault here: the locked partition limits hold clocks, IR share, layers, SRAM power and the outline, not
       port budgets. The budgets are the plan's split of the flat requirement, in the partition's own sign-off
       configuration and constraints.
     - -
   * - P3
     - A planned repeater tree on the arm's upper layers does not fit: M6 is the only upper east-west layer, with
       about 700 usable tracks across the arm against 1,266 request bits and the clock trunk.
     - medium
     - The tree keeps the floorplan's layers and saves by fewer, evenly spaced stages and one branch point. It is
       proven at global route before the budgets are taken from it.
     - global route of the top with and without the planned chains and the class table of setup repair buffers
       (run R27: 8,652 against 1,913 setup repair cells and 3,981 planned); the budgets taken on the top that has
       them (run R28), passes
   * - P4
     - Removing non-SLVT buffers could push the SLVT share over 28%.
     - -
     - Not a fault here: SLVT is 3.10% of cells flat in revision 1.1. The share stays in the targets.
     - ``make layout-checks`` shares on the closing build: 6.24% of cells flat (run R28), passes
   * - P5
     - The buffer bound can be met without removing buffers, by planned repeaters or renamed buffers outside the
       three named classes, and its start figure came from release 1.0.
     - medium
     - The bound is on every placed cell, flat: at most 152,000 against revision 1.1's 163,945. The class table
       only explains the saving.
     - ``make cell-classes`` on the closing build: 148,328 placed cells flat, the planned repeaters counted (run
       R28), passes
   * - P6
     - With the testbench locked, a mutant that survives in new power-saving RTL cannot get a better test.
     - low
     - Such a survivor is listed in ``tb/pending`` with its figure and reported. The mutant bars still apply.
     - sign-off mutants on the folded and changed RTL (run R28): top 30 of 30 and 18 of 20 (the two survivors are
       release 1.0's FIFO full flags), partition 30 of 30 and 20 of 20 with a stuck test enable of an SRAM's clock
       gate set aside by the command; no survivor in new RTL, passes. A gate enable stuck at 1 changes power only,
       so no functional test can catch it. ``make sram-gate`` counts the SRAM's clock edges against its chip enable
       instead, passes, and fails with the enable tied to 1 (``runs/control_checks.rst``).
   * - G1
     - At 833 ps the locked testbench skips two control-port checks and still passes. Its ``cfg_clk`` runs at 8.0 ns
       and the core period comes from its plus-argument, so the clocks run 9.6 to 1, and the error-status clear race
       and the counters' access-edge calibration, which need an 8 to 1 ratio, print a skip line and return.
       Coverage and mutants are then taken without them.
     - high
     - The locked testbench also runs in full at 1,000 ps in the test command, and a testbench of the project's own
       checks both rules at 833 ps against 8.0 ns. The skip in the sign-off runs is written down with its reason
       (the plan, section Verification).
     - ``make bench-1000`` (11 runs, none skipped) and ``make control-ratio`` (every phase, 1,666 checks a run), each
       seen to fail on a broken RTL copy (``runs/control_checks.rst``), pass
   * - G2
     - The replay-loop item named a loop that revision 1.2 no longer has. The arbiter stores each lane pair's row
       and bank match when its service register loads, and a request that enters a free service register from the
       arm is compared from the input pins, which is the partition's worst path at 1,000 ps.
     - high
     - The loop is named as it is, and the pin-to-flag compare belongs to the arm crossing group. The compare stays
       in the partition.
     - the timing of revision 1.2's layouts at 833 ps by path group (run R30) and the partition's budgets taken from
       it; the partition's own paths close in its repair at 833 ps (run R31), passes
   * - G3
     - The descriptor SRAM's delay was quoted as 218 ps with its derate. 218 ps is the Liberty value and 240 ps the
       derated one.
     - low
     - Figure corrected.
     - -
   * - G4
     - Useful skew was bounded by insertion alone. The specification also bounds skew at 100 ps across partitions,
       top flops, stations and macros, and the sign-off command holds registers on port paths within its window
       around the mean.
     - medium
     - The rule names all three bounds. The descriptor SRAMs, clocked two or three levels up the tree, spread the
       sinks over 146.2 and 126.7 ps and were put back one level up (run R31).
     - ``make clock-report`` on the closing build: skew 69.3 ps at SS and 38.6 ps at FF flat, insertion 449.4 ps;
       the sign-off clock check of the top, 16 of 16 items (run R32), passes
   * - G5
     - The control port's crossing into ``req_ready`` was missing from the groups. The SDC bounds the path from the
       ``cfg_clk`` field registers through the descriptor-write decode to ``req_ready`` by one core period.
     - medium
     - Added to the groups to examine first. On revision 1.2's layouts at 833 ps it had +12.6 ps flat.
     - the timing of revision 1.2's layouts at 833 ps (run R30); sign-off timing on the closing build, where the
       top's worst setup path is elsewhere (+3.8 ps at SS, run R32), passes
   * - K1
     - The 25 um reach cannot be met with the plan's own keep-outs. The pass-through port buffers stand in the
       vertical channel about 100 um from the arm, and a driver beside a far SRAM pin in a pin channel is more
       than 25 um from any cluster outside it.
     - high
     - The reach is measured over logic cells (synthesis and rebuilt logic, flops, clock gates) outside the SRAM pin
       channels and the vertical channel where it runs between the partitions. Port buffers, repeaters, tree, hold
       and repair buffers are not counted, and the cells beyond 25 um are listed by class with their distance.
     - the spare check in ``make layout-checks``, seen to fail on a layout copy with a cluster removed
       (record *Spare cell checks*); on the closing build (run R35: 22.5 um in the partition, 23.7 um at the top, 0 cells beyond), passes
   * - K2
     - Spare clock gates made dont-touch before the tree keep the tree builder off their clock pins, and left open
       until after it the spare gates and flops are unclocked through placement, which fails the CI flow.
     - high
     - The spare gate's clock pin is on ``core_clk`` from insertion. Only the cluster's ties and their nets are
       dont-touch before the tree (repair otherwise splits them); the other spares after it. Insertion and skew are
       measured with the spare gates connected. The spare flops behind their closed gates see no edge and are left
       out of insertion and skew, and the project's own timing lists them as such.
     - CI's placement checks and early checks of the partition with spares; ``make clock-report`` and the sign-off
       clock and constrained checks on the closing build (run R35: CI's placed partition with 0 unconstrained endpoint lines; 139 spare gates on the tree flat, insertion 472.4 ps and skew 61.1 ps at SS; clocks and constrained pass at both levels), passes
   * - K3
     - The share of about 1% of each level's cells is wrong at the top, whose sparse arm rows need far more
       clusters for a 25 um reach.
     - medium
     - The counts are derived from the rows: a staggered grid of 22 um, filled where a keep-out leaves a place
       beyond 24 um, gives 20 clusters in the partition and 59 at the top (plan, section Spare grid).
     - ``make cell-classes`` on the closing build (run R35: 340 spare cells in the partition, 1,003 at the top, 2,363 flat, none SLVT; 156,857 placed cells flat), passes
   * - K4
     - The meaning of the identification register's low byte moved from the register map's revision to the
       function's, so a metal fix that leaves the register map alone is ambiguous.
     - medium
     - The interface defines the byte once (*Operand store interface*, section Identification): it is raised by
       every release that changes what is seen at the ports or registers.
     - the locked testbench's identification check, 0x5452_4602 at revision 1.4 (sign-off bench of run R35), passes
   * - K5
     - Spare scan flops on no chain, with their gates' test enables tied low, fail a check that every scan flop is
       on a chain, and a spare flop brought into service by its gate's enable alone gets no clock in shift.
     - medium
     - Spare flops and gates are outside the full-scan count, and the scan checks list them. Bringing a spare flop
       into service moves its gate's test enable and its scan enable to ``scan_en`` and stitches its scan input
       into a chain of its own clock within the 10% balance (plan, section Scan under Revision 1.4).
     - the scan shift simulation on the closing build (run R35: 8 chains in the partition and 40 flat shifted),
       and the floorplan check's scan items on both final layouts (runs R37 and R38: every scan flop of the function on
       one chain, no spare flop on a chain, spare flops and gates listed outside full scan), pass

