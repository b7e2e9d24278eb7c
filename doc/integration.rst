===================
Integration notes
===================

The operand store is delivered as one hard block, ``operand_store``, with its four ``bank_partition`` copies placed
inside it. This page gives what the core's integrator needs beyond *Operand store interface*.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` and fails if an input is missing. Both
levels are taken from the layouts of the revision that the checkout builds (revision 1.4 on main; revisions 1.3, 1.2, 1.1
and 1.0 from their release commits), from the final layouts that ``make signoff`` builds. Nothing of it is committed.
Each level's folder holds the files below, where ``LEVEL`` is ``bank_partition`` or ``operand_store``, ``CORNER`` is ``SS``, ``TT`` or ``FF`` and
``MODE`` is ``func`` or ``shift``. ``build/handoff/manifest.txt`` gives the size, SHA-256 and revision
of every file, and the layout that each level was taken from. The manifest and the check reports of revision 1.4's
closing build (runs R35 and R36) are kept in ``runs/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - file
     - view
     - made from
   * - ``LEVEL.gds``
     - layout, the top with its four partitions
     - the flow's final GDS, with the top's shared cells taken once
   * - ``LEVEL_gds.txt``
     - cell hierarchy and layers of the GDS
     - the GDS, read back
   * - ``LEVEL.lef``
     - abstract with supply pins
     - the final database (the partition's as its layout flow wrote it)
   * - ``LEVEL_CORNER.lib``
     - timing view of one corner
     - the final database and parasitics, one session a corner (the partition's as its layout flow wrote them)
   * - ``LEVEL_liberty.txt``
     - check of the three timing views
     - the timing views
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - netlist, and netlist with ``VDD`` and ``VSS``
     - the flow's final netlist, and the final database
   * - ``LEVEL_rcx_patterns.spef``
     - parasitics, for every corner
     - the flow's final extraction
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of one mode, standalone
     - the mode's constraints on the final database with parasitics
   * - ``LEVEL_sdc.txt``
     - check of the six SDC files
     - each SDC read alone, against the mode's constraints
   * - ``LEVEL_spares.rst``
     - spare clusters and revision bit cells, with their places and nets
     - the final layout

GDS
---

The top's GDS holds the whole block: its own cells and wires, the four partitions and both descriptor SRAMs. The
layout flow merges the partition's final GDS into the top's, but that merge adds the partition's copy of every cell
that both levels use (the kit's standard cells and vias) to the top's own copy, so each of those cells holds its
shapes twice. The hand-off keeps one copy of each, after checking that the two copies are the same. The partition's
GDS is its flow's final GDS as it stands.

The listing gives the cell hierarchy down to the SRAMs and the shapes on each layer. The target fails unless the
top holds four ``bank_partition`` instances with eight ``fakeram_256x64`` each, 34 SRAMs in all with the two
``fakeram7_64x28``, and unless the partition inside the top equals the partition's own GDS layer by layer. The
kit gives both SRAMs an abstract only, so their cells are empty, as in the flow's own merge. The integrator must
put the memories' layouts in their place.

Abstracts
---------

Each abstract blocks every layer that the level uses over its whole outline, and keeps the supply pins as the
layout has them: the M6 straps of the partition and the M9 straps of the top. The top uses every metal layer, M8
and M9 for its supply mesh, so the chip's grid must join the top's ``VDD`` and ``VSS`` pins on M9 and no chip
wiring crosses the block.

Timing views
------------

Each timing view is written in a session that loads only its own corner's libraries, because with several
corners loaded every view gets the slow corner's clock-to-output. The SRAMs have typical views only, which every
corner reads, and the top reads the partition's view of the same corner. The functional constraints are read with
``set_driving_cell`` turned off, because the model would count the driver into every arc of the ports, and the
scan enable is left free, so that each view also holds the checks of the shift mode. The partition's views are
written by its layout flow in the same way, and are copied.

``LEVEL_liberty.txt`` checks that each view carries its own library name and nominal supply, and that every
clocked output is faster at TT than at SS and faster at FF than at TT.

Netlists and parasitics
-----------------------

``LEVEL.v`` and ``LEVEL_rcx_patterns.spef`` are those that the layout tool writes at the end of each level's flow,
from the final database. The flow's own final timing and the flat timing read the same files, and the hand-off does
not depend on a run of the sign-off command, which empties its folder on each run. ``LEVEL.pg.v`` is written from
the final database with the supply connections. Taps, fillers and decaps have no timing view and stay out of both
netlists. The top's netlist holds the partitions as ``bank_partition`` instances (``u_partition0`` to
``u_partition3``), whose netlist and parasitics are the partition's, read under each instance.

The kit has one extraction corner. Its extraction rules are the one file ``rcx_patterns.rules`` of the ASAP7
platform, which holds a single model, and the PDK itself brings no extraction deck. Each level therefore has one
SPEF, named for those rules, which the timing views and the SDC check read at SS, TT and FF alike. The target fails
if a level's flow is set to other rules or the rules hold more than one model, since each corner would then need its
own extraction.

Constraints
-----------

Each SDC is written from the timer with the clock tree built: the mode's constraints from ``constraints/`` are
read on the final database with its parasitics, with the clocks propagated, and written out. The project's
constraints count port budgets from the register nearest the mean clock arrival, through a reference pin. In the
hand-off SDC each budget is a plain number from the clock edge at the clock port, with the reference register's
clock arrival at that corner added. A late input and an early output take the register's late arrival, and the
others its early arrival, as the timer does, so the numbers differ from one corner to the next and each corner has
its own file. The files need no script or procedure of this project.

The reference pin also earns every output path a reconvergence credit, because the timer removes the derates'
early and late spread on the part of the clock tree that the port's register shares with the reference register.
A number from the clock port shares no part of the tree, so each output's number carries its own credit as well.
The credit depends on where the register's clock path leaves the reference register's, and it is largest for the
registers on the reference register's own branch. Inputs earn no credit. Where the paths of one port earn
different credits, the port takes the credit that keeps its worst slack. Each of its paths then has at least that
slack, but a path with a smaller credit can show more slack than with the project's constraints, by at most the
difference. The credits on the layouts of run R24, for setup and hold alike unless two figures are given (setup,
then hold), are these:

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - level
     - output ports
     - credit at SS, ps
     - credit at FF, ps
   * - top
     - ``rsp_rdata``
     - 22.8 to 40.7
     - 13.7 to 23.1
   * - top
     - ``rsp_tag``
     - 35.2
     - 23.1
   * - top
     - ``rsp_valid``
     - 35.2
     - 20.2
   * - top
     - ``req_ready``
     - 15.5, 35.2
     - 11.0, 20.2
   * - top
     - ``pt_out_data``
     - 15.5 to 28.5
     - 9.3 to 16.5
   * - top
     - ``pt_out_tag``, ``pt_out_valid``
     - 28.5
     - 16.5
   * - top
     - ``cfg_ack``, ``cfg_rdata``
     - 11.8
     - 5.5
   * - top
     - ``scan_out``
     - 11.8 to 28.5
     - 5.5 to 16.5
   * - partition
     - ``rsp_rdata``
     - 6.3 to 15.3, 6.3 to 29.2
     - 3.1 to 11.3
   * - partition
     - ``rsp_valid``
     - 6.3
     - 11.3
   * - partition
     - ``req_stall``
     - 6.3
     - 8.8
   * - partition
     - ``scan_out``
     - 6.3 to 11.8
     - 3.1 to 8.8

Two port groups have paths of different credits. At the top, a hold path of ``req_ready`` can show up to 19.6 ps
(SS) and 10.9 ps (FF) more slack than with the project's constraints, and in the partition a path of ``rsp_rdata``
up to 17.4 ps (SS) and 4.6 ps (FF).

The bounded crossings ignore clock latency, so they take no credit. The crossing from the ``cfg_clk`` registers
to ``req_ready`` ends at a port with a resolved budget, and the hand-off SDC gives it the resolved insertion delay
and credit as extra slack (397 ps at SS in ``func`` on the layouts of run R24, where the project's constraints
give it 159 ps). No other crossing ends at a budgeted port.

The target checks every SDC file. A fresh session reads the hand-off netlist, the SPEF and the SDC alone, and its
worst and total slack in setup and hold, and the worst slack through every signal port, are compared with those of
the writing session. The check fails on a file that sources or names anything of the project's, on a reader's
warning, on a port that only one session times, and on a worst or port slack that differs from the writing
session's by more than 0.01 ps. Clock ports are left out, because their slack is that of the clock paths through
them. ``LEVEL_sdc.txt`` gives both sessions' worst slacks and the largest port loss for each mode and corner. On the
layouts of run R24 every port of both levels keeps its slack in every mode and corner, where the numbers without
the credit had cost outputs up to 40.7 ps at SS and 23.1 ps at FF at the top, and 29.2 ps at SS in the partition.

``make handoff-faults`` shows each check failing on a bad input: extraction rules with a second model, a partition
GDS short of one SRAM, the flow's own GDS of the top, the partition's SDC as the timer writes it (with its reference
pins) and without its input delays, and a fast timing view that carries the slow clock-to-output.
``make handoff-sdc-fault-credit`` fails the SDC check on the partition's SDC at SS with every output's credit taken
off again.

Source of the figures
=====================

The figures in the tables below are generated by ``make integration-figures`` into ``doc/integration_figures.rst``
from both levels' final layouts, their sign-off runs, the constraints and the locked limits, and the flat clock
report. The target runs after ``make signoff`` and fails on a missing input, a line that it cannot read, or
constraints other than those that the sign-off runs judged. The committed figures are those of revision 1.4's
closing build (run R35, commit d88da19), at 833 ps. The layouts and runs are these:

.. include:: integration_figures.rst
   :start-after: .. part sources
   :end-before: .. end of part sources

Outline and pins
================

The block is a rectangle with every signal pin within the horizontal arm or the vertical channel. Positions along an
edge are measured from the south-west corner of the die, in y on the west and east edges and in x on the south and
north edges.

.. include:: integration_figures.rst
   :start-after: .. part outline
   :end-before: .. end of part outline

.. include:: integration_figures.rst
   :start-after: .. part top-pins
   :end-before: .. end of part top-pins

The request and response pins share the west edge on the free M4 and M6 tracks, and each continues east on its own
track. The pass-through input and output lie within the 12 um vertical channel, so the tensor engine's bus can run
straight through the block from south to north. Signal routing stays on M1 to M7, and the abstract blocks every layer
over the whole outline, so no chip wiring crosses the block.

Supply
======

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps of the top's M8 and M9 mesh, which the
chip's grid must join along their length. The mesh reaches the partitions' M6 straps through M7, and the descriptor
SRAMs through M5 straps. The partitions' straps are their own supply pins.

.. include:: integration_figures.rst
   :start-after: .. part supply-pins
   :end-before: .. end of part supply-pins

The supply current follows from the power of the testbench's workload run on the final netlists, with each partition
carried at its own run's power and each SRAM at its typical view's power plus the specification's macro load.

.. include:: integration_figures.rst
   :start-after: .. part supply-current
   :end-before: .. end of part supply-current

The specification limits the static IR drop to 2.5% per rail. The drops of the two levels add, so the limit is
shared out as 1.5% for the top's grid, measured from the M9 pins to the partitions' supply pins and the top's own
cells, and 1.0% for each partition's grid behind its pins. Each rail is fed at the block's M9 pins as an ideal
source, so the chip's grid drop up to those pins comes on top of these figures and is the chip's own budget. The
last column gives what each level leaves of its share.

.. include:: integration_figures.rst
   :start-after: .. part ir-drop
   :end-before: .. end of part ir-drop

Operating conditions
====================

The timing views are written at three corners of the kit's cells. The SRAMs have a typical view only, which every
corner reads with a derate of 10% in place of the 5% that the cells and wires take.

.. include:: integration_figures.rst
   :start-after: .. part conditions
   :end-before: .. end of part conditions

Setup is signed off at SS and hold at SS and FF, each with extracted parasitics, the derates above and a clock
uncertainty of 25 ps for setup and 8 ps for hold. TT serves the power figures.

Clocks and modes
================

``core_clk`` (833 ps, or 1.0 ns for the 1.0 GHz grade) and ``cfg_clk`` (8.0 ns) are asynchronous to each other,
and both must run during a reset. Outside a reset either clock may stop and restart, and the store resumes where it
stopped. In the functional mode ``func`` the scan enable ``scan_en`` is held at 0. In the
scan shift mode ``shift`` it is held at 1 and both clocks run at 10 ns.

``core_clk`` enters at its pin on the east edge. The top's tree drives the top's flops, the pass-through stations,
the descriptor SRAMs and the four partitions' clock pins, behind each of which the partition's own tree drives its
flops and SRAMs. The block's published insertion delay is the mean clock arrival at the top's own flops, from which every
port budget of the top counts. The chip balances its clock at the ``core_clk`` pin against that delay, so that the
block's port registers take the edge at the time the chip's own registers do. The hand-off timing views carry the
insertion of both clocks as clock tree path arcs.

.. include:: integration_figures.rst
   :start-after: .. part insertion
   :end-before: .. end of part insertion

The specification allows at most 600 ps from the pin to any flop or SRAM and at most 100 ps of skew across
partitions, top flops, pass-through stations and SRAMs, both measured flat across both levels. The clock report
gives the mean and the range of arrival in each group of sinks, as means of early and late arrival.

.. include:: integration_figures.rst
   :start-after: .. part clock-report
   :end-before: .. end of part clock-report

Port budgets
============

Each budget is counted from the block's published insertion delay. An input may arrive at most the budget after
the clock edge, and an output leaves the block the budget before the next edge, which leaves the chip that time.
The inside column is what the block keeps of the period, after the budget and the 25 ps setup uncertainty. The
minimum delay of 0 means that an input may change right after the edge, and that no output changes before it. In
``shift`` every port has a quarter of the 10 ns period. Data inputs are timed as driven by ``BUFx2_ASAP7_75t_L``,
the clock pins by ``BUFx4_ASAP7_75t_L``, and every output drives 5 fF.

.. include:: integration_figures.rst
   :start-after: .. part top-budgets
   :end-before: .. end of part top-budgets

The reset ports and the paths between the two clocks have no budget. The resets enter only their synchronizers, and
the crossings of the control port pass through ``sync_cell`` or are held stable by the handshake, so each is bounded
instead.

.. include:: integration_figures.rst
   :start-after: .. part crossing-bounds
   :end-before: .. end of part crossing-bounds

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and may be asserted asynchronously, since each is synchronized in
its own domain. ``core_rst_n`` must stay low for at least five ``cfg_clk`` periods (40 ns) and ``cfg_rst_n`` for
at least three (24 ns), with both clocks running. The effects of each reset, alone and together, the reasons for
these lengths and the edges at which the core leaves reset are given in *Operand store interface*, section Resets.

Scan
====

The block has 40 scan chains with no chain mixing clocks, all shifted on the rising edge, so no chain has a lock-up
latch. Chains 0 to 6 hold the top's ``core_clk`` flops and chain 7 its ``cfg_clk`` flops. ASAP7's scan flop has an
inverted output only, so a chain of n flops delivers its input inverted n times. The order of the flops in every
chain is written to ``scan_chains.txt`` in each level's layout results.

.. include:: integration_figures.rst
   :start-after: .. part top-chains
   :end-before: .. end of part top-chains

Chains 8 to 39 run through the partitions, eight in each. Partition p takes ``scan_in[8 + 8p + k]`` as its chain k
and returns it on ``scan_out[8 + 8p + k]``.

.. include:: integration_figures.rst
   :start-after: .. part partition-chains
   :end-before: .. end of part partition-chains

.. include:: integration_figures.rst
   :start-after: .. part scan-total
   :end-before: .. end of part scan-total

Partitions
==========

The four ``bank_partition`` copies are placed R0 at NW (``u_partition0``), MY at NE (``u_partition1``), MX at SW
(``u_partition2``) and R180 at SE (``u_partition3``), so that every partition's pin edge faces the horizontal arm. In
its own frame the partition has all pins on its south edge:

.. include:: integration_figures.rst
   :start-after: .. part partition-pins
   :end-before: .. end of part partition-pins

The top owns the cycle between the partitions and splits it into partition port budgets, which the partition's own
constraints hold. They count from the mean clock arrival at the partition's flops.

.. include:: integration_figures.rst
   :start-after: .. part partition-budgets
   :end-before: .. end of part partition-budgets

Each partition builds its own clock tree and publishes its insertion delay, and the top's tree drives each
partition's clock pin early by that amount (``PARTITION_INSERTION`` in the top's layout settings). The table
compares the published figure with the partition's own run and with the flat clock report, where the delay behind
the pin is the mean arrival at the partition's flops less the arrival at its pin.

.. include:: integration_figures.rst
   :start-after: .. part partition-insertion
   :end-before: .. end of part partition-insertion

Spare cells and revision field
==============================

Both levels hold clusters of spare cells, so that a functional change found after the base layers are made can be
an ECO on the metal and via layers alone. Each cluster holds the 17 cells of *Tapaculo-RF design plan*, section
Spare cluster, named ``spare_cNNN_KIND`` after its number and the cell's kind. A partition's clusters are part of
the partition's own layout, so each of the four copies holds them, and in the top's netlist they are named
``u_partitionK/spare_cNNN_KIND``. A change to the partition's metal applies to all four copies.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - level
     - clusters
     - spare cells
     - revision bit cells
   * - ``bank_partition``
     - 20
     - 340
     - none
   * - ``operand_store``, its own
     - 59
     - 1,003
     - 16
   * - flat, with four partitions
     - 139
     - 2,363
     - 16

The figures are those of the revision 1.4 closing build (run R35, commit d88da19), whose layouts are those of the
work build of run R34. The place of every cluster and
of each of its cells, and the nets of the cluster, are listed in the tables *Spare cells of bank_partition* and
*Spare cells of operand_store*, which ``make spare-tables`` writes from the final layouts into
``build/handoff/LEVEL/LEVEL_spares.rst`` as part of the hand-off. Positions are in each level's own coordinates,
and the top's table gives the origin and orientation of each partition copy. The tables of the closing build are kept
in ``runs/handoff/``.

.. image:: images/operand_store_spares.png
   :width: 500
   :alt: the top's placed cells with its own 59 clusters framed yellow, the partitions' clusters green in each of
         the four copies, and the revision bit cells magenta in the arm


Every spare input is tied through its own cluster's tie cells, on ``spare_cNNN_high`` (``TIEHIx1``) or
``spare_cNNN_low`` (``TIELOx1``), and every spare output is left open. The spare clock gate has ``ENA`` and ``SE``
on the tie-low net and ``CLK`` on a leaf of the level's ``core_clk`` tree, which the table names. Its ``GCLK``
drives ``spare_cNNN_gclk`` to the ``CLK`` of the cluster's two spare flops, whose ``D``, ``SI`` and ``SE`` are tied
low and whose ``QN`` is open. The spare flops therefore never see an edge, and they stay out of every scan chain.
Every spare is a fixed cell that repair may not resize or remove.

The spares are ordinary kit cells in every view that holds cells. Both netlists (``LEVEL.v`` and ``LEVEL.pg.v``)
and the SPEF hold every spare instance, the SPEF with the parasitics of the tie, gated clock and gate clock nets,
and the GDS holds them as placed instances of the kit's cells. The abstract shows nothing of them, because it
blocks the whole outline. No spare is on a path to or from a port, so the timing views hold no data arc through
one.

The low byte of the identification register comes from eight bit cells at the top, one for each bit, as
*Operand store interface*, section Identification, defines it. Bit N is the pair
``u_control_core.u_revision.g_bit[N].u_bit.u_high`` (``TIEHIx1``) and ``...u_bit.u_low`` (``TIELOx1``), placed
side by side. The cell whose output net has a load drives the bit into the read multiplexer, and the other
cell's output is open. In revision 1.4 ``u_high`` drives bit 1 and ``u_low`` drives the other seven, so the
register reads 0x5452_4602. The top's spare table lists both cells of every bit, which of them drives it, and
the bit's net and loads. A bit is changed by moving its loads from the driving cell's output to the other cell's
output, on metal and via layers alone. The netlists hold all 16 bit cells, and the SPEF only the eight driving
ones, since the open cells' output nets have no load.

An ECO that brings a spare flop into service makes three metal changes beside its logic, as *Tapaculo-RF design
plan*, section Scan under Revision 1.4, gives them:

#. the spare gate's ``SE`` and the flop's ``SE`` move from the tie-low net to ``scan_en``, and the gate's ``ENA``
   to the new logic's enable or to the tie-high net
#. the flop's ``SI`` is stitched into a chain of its own clock, between two flops of that chain
#. that chain stays within 10% of the mean chain length

Estimates
=========

The SRAMs (``fakeram_256x64`` and ``fakeram7_64x28``) have a typical timing and power view only, which the SS and FF
analyses read with a 10% derate. These figures rest on it and are estimates:

* the setup and hold slack of every path into or out of an SRAM, at both levels and in the timing views' arcs that
  such paths feed;
* the clock arrival at the SRAMs' clock pins in the clock report, whose load comes from the typical view;
* the workload power, the supply current and the IR drop, in which the SRAMs' power is that of their typical view
  and the specification's macro loads.
