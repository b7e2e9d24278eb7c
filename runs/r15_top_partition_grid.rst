R15: the top's grid over the partitions
=======================================

The ``ir`` check of R11 failed at the middle of the south-west partition:

.. code-block:: text

   fail drop/VDD: 4.1064 % (at most 1.5), 28.7 mV at u_partition2 (95.256, 55.263)
   fail drop/VSS: 4.0703 % (at most 1.5), 28.5 mV at u_partition2 (95.256, 55.647)

The point is the middle of the partition's M6 strap nearest its centre. The command's analysis gives each macro one
load node at the mean place of its supply pins, tied without resistance to the middle of every pin shape. A
partition's 59.2 mW (84.5 mA a rail) therefore enters the top's grid at the middles of its 19 M6 straps, 4.45 mA at
each. The segment currents of R11 show it: 2.38 mA and 2.09 mA leave that point along the strap to the M7 straps
at 90.28 and 101.08 um, and the 5 um of 0.288 um M6 between them drops 15.6 mV of the 28.7 mV. In the partition the
same current leaves the straps at 665 M5-M6 vias spread over its whole area, as the partition's own analysis (R8)
shows, so no grid over the partition could spread the command's load. The analysis also reported the descriptor
SRAMs at 20.9 mV, hidden behind the partitions.

``make ir-check`` runs the same analysis on the sign-off run's layout and power, with each partition's current
spread over its straps as R8's M5-M6 via currents draw it and each descriptor SRAM's along its M4 rails. With the
command's load instead (``IR_LOAD=pins``) it gives the command's own 28.74 and 28.49 mV on the R11 layout. With the
spread load the R11 grid drops 10.8 mV on VDD and 14.0 mV on VSS at the partitions, at their corners on the die
edge, where M7 straps 10.8 um apart and M8 straps 21.6 um apart feed the straps' ends.

The partition's macro grid now puts M7 straps over the partitions at 5.4 um, in place of the core grid's, and M8
runs at 10.8 um over the whole die (the plan's power section gives the derivation). The top was built again with
the partition's views of R5 and its netlist of R10, and the sign-off command's ``ir`` and ``grid`` checks were run
on it (``build/signoff/ir_2``):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 212 s
   OPEN  ir           0 of 2 items passed, 482 s
           fail drop/VDD: 2.3523 % (at most 1.5), 16.5 mV at u_descriptor.g_sram[0].u_sram.u_macro (32.395, 155.04)
           fail drop/VSS: 2.3529 % (at most 1.5), 16.5 mV at u_descriptor.g_sram[1].u_sram.u_macro (32.395, 146.688)

.. list-table::
   :header-rows: 1

   * - figure
     - R11 grid
     - this grid
   * - command, at the partitions, VDD / VSS (mV)
     - 28.7 / 28.5
     - 11.8 / 15.2
   * - ir-check, partitions spread, VDD / VSS (mV)
     - 10.8 / 14.0
     - 3.1 / 4.2
   * - command, descriptor SRAM (mV)
     - 20.9
     - 16.5
   * - ir-check, SRAM spread, VDD / VSS (mV)
     - 18.4 / 17.6
     - 14.5 / 14.4
   * - ir-check, top's cells, VDD / VSS (mV)
     - 7.9 / 7.9
     - 5.1 / 4.8
   * - global route overflow, first route (after repair)
     - 54 (54)
     - 57 (155)
   * - detailed route violations
     - 0
     - 0
   * - setup WNS at SS, hold, flow's final report (ps)
     - +53.4, +2.7
     - +47.3, +9.9

The partitions now lie well inside the top's share. The descriptor SRAMs do not: their current reaches the arm's M7
straps, 10.8 um apart, along 0.288 um M6 straps, through two-cut V5 vias from the 0.12 um M5 straps over them.
The higher overflow after repair lies at the west end of the arm and at the channel, where R10 had its own, and
detailed routing cleared it.

The check stops with an error on a missing input and on a cut-off segment file, and its summary on an unreadable
row, both seen once on such inputs.

A first run of the two checks (``build/signoff/ir_1``) on the same layout read the SRAMs alone: with no
sign-off run of the partition under ``build/signoff``, the command loaded the partitions with nothing, and said so
nowhere in the ``ir`` check. The run above had the partition's R8 report in place.
