===================
Integration notes
===================

The operand store is delivered as one hard block, ``operand_store``, with its four ``bank_partition`` copies placed
inside it. This page gives what the core's integrator needs beyond *Operand store interface*.

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/`` from the final layouts that ``make
signoff`` builds, and fails if one of them is missing. Nothing of it is committed. Each level's folder holds the
files below, where ``LEVEL`` is ``bank_partition`` or ``operand_store``, ``CORNER`` is ``SS``, ``TT`` or ``FF``
and ``MODE`` is ``func`` or ``shift``. ``build/handoff/manifest.txt`` gives the size and SHA-256 of every file.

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
   * - ``LEVEL_CORNER.spef``
     - parasitics
     - the flow's final extraction
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of one mode, standalone
     - the mode's constraints on the final database with parasitics
   * - ``LEVEL_sdc.txt``
     - check of the six SDC files
     - each SDC read alone, against the mode's constraints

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

``LEVEL.v`` and ``LEVEL_CORNER.spef`` are those that the layout tool writes at the end of each level's flow, from
the final database, with the kit's extraction rules. The flow's own final timing and the flat timing read the same
files, and the hand-off does not depend on a run of the sign-off command, which empties its folder on each run.
The kit has one set of extraction rules, so the three corners' files hold the same extraction. ``LEVEL.pg.v`` is
written from the final database with the supply connections. Taps, fillers and decaps have no timing view and
stay out of both netlists. The top's netlist holds the partitions as ``bank_partition`` instances
(``u_partition0`` to ``u_partition3``), whose netlist and parasitics are the partition's, read under each instance.

Constraints
-----------

Each SDC is written from the timer with the clock tree built: the mode's constraints from ``constraints/`` are
read on the final database with its parasitics, with the clocks propagated, and written out. The project's
constraints count port budgets from the register nearest the mean clock arrival, through a reference pin. In the
hand-off SDC each budget is a plain number from the clock edge at the clock port, with the reference register's
clock arrival at that corner added. A late input and an early output take the register's late arrival, and the
others its early arrival, as the timer does, so the numbers differ from one corner to the next and each corner has
its own file. The files need no script or procedure of this project.

A number can't carry the credit for the clock path that the reference register shares with a port's own register,
which the timer gives the reference pin form. A port's slack with the hand-off SDC is therefore the same as with
the project's constraints, or lower by at most the reference register's spread of early and late arrival, and
never higher. Inputs come out the same, outputs lower.

The target checks every SDC file. A fresh session reads the hand-off netlist, the SPEF of the corner and the SDC alone,
and its worst and total slack in setup and hold, and the worst slack through every signal port, are compared with
those of the writing session. The check fails on a file that sources or names anything of the project's, on a
reader's warning, on a port that only one session times, and on a slack outside the bound above. Clock ports are
left out, because their slack is that of the clock paths through them. ``LEVEL_sdc.txt`` gives both sessions'
worst slacks and the largest port loss for each mode and corner.

``make handoff-faults`` shows each check failing on a bad input: a partition GDS short of one SRAM, the flow's own
GDS of the top, the partition's SDC as the timer writes it (with its reference pins) and without its input delays,
and a fast timing view that carries the slow clock-to-output.

Outline and pins
================

The die is 390.852 x 301.86 um. The request and response ports are on the west edge within the arm's span, on M4
and M6. The pass-through input is on the south edge and its output on the north edge, within the 12 um vertical
channel on M3, M5 and M7. The control port, both clocks, both resets and the scan ports are on the east edge. Signal
routing stays on M1 to M7; M8 and M9 carry the supply mesh (``VDD``, ``VSS``), whose M9 straps are the block's
supply pins.

Clocks and resets
=================

``core_clk`` (1.0 ns) and ``cfg_clk`` (8.0 ns) are asynchronous to each other and both must run during a reset.
Port budgets count from the mean clock arrival at the registers, so the integrator's clock arrives at the block pin
and the block's insertion delay is its own: at global route of the top (run R4) it is at most 511 ps at SS.
``core_rst_n`` must be held low for at least five ``cfg_clk`` periods and ``cfg_rst_n`` for at least three; both may
be asserted asynchronously and are synchronized inside.

Scan
====

There are 40 chains. Chains 0 to 7 are the top's, and chain 7 holds the ``cfg_clk`` flops; chains 8 + 8p to
15 + 8p are partition p's. ASAP7's scan flop has an inverted output only, so every flop inverts: a chain of n flops
delivers its input inverted n times. The partition's chain order is written to ``scan_chains.txt`` in its results.
The top's chain order is written to ``scan_chains.txt`` in the top's results: chains 0 to 6 hold 809 ``core_clk``
flops each and chain 7 the 79 ``cfg_clk`` flops, all on the rising edge, so no chain has a lock-up latch.
