R16: the descriptor SRAMs' grid
===============================

With the partitions fed (R15), the command's ``ir`` check read its worst drop at the descriptor SRAMs, 16.5 mV
(2.35%), and ``make ir-check`` read 14.5 mV with their current spread along their M4 rails. The segment currents
showed the SRAMs' current rising from the rails through the core grid's 0.12 um M5 straps, one every 5.4 um, whose
vias to the arm's M6 straps have two cuts and carried up to 1.3 mA each.

The SRAMs' macro grid now crosses their rails with 0.408 um M5 straps every 1.08 um, joined to the arm's M6 straps
by vias of seven cuts. In the first build of it the north SRAM's lowest VSS rail lost its vias, because the two
SRAMs' halos of 2 um overlapped in the 1.97 um between them, and ``make ir-check`` read 17.9 mV on VSS there. With a
halo of 1 um the rail has its vias again. The top was built with each grid and checked with the sign-off command
(``--only ir,grid``, and ``routing`` on the last) and with ``make ir-check``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 250 s
   PASS  routing      5 of 5 items passed, 502 s
   OPEN  ir           0 of 2 items passed, 738 s
           fail drop/VDD: 2.1133 % (at most 1.5), 14.8 mV at u_descriptor.g_sram[0].u_sram.u_macro (32.395, 155.04)
           fail drop/VSS: 2.176 % (at most 1.5), 15.2 mV at u_partition3 (295.578, 55.647)

   pass VDD  partition drop  3.09 mV 0.441% (at most 1.5%) at macro_load_2013 (388.3540, 12.0630)
   FAIL VDD  macro     drop 11.15 mV 1.593% (at most 1.5%) at macro_load_2764 (30.8480, 157.7280)
   pass VDD  cell      drop  5.44 mV 0.777% (at most 1.5%) at input158 (191.7540, 31.5900)
   pass VSS  partition drop  4.18 mV 0.597% (at most 1.5%) at macro_load_681 (388.3740, 278.6130)
   FAIL VSS  macro     drop 10.94 mV 1.563% (at most 1.5%) at macro_load_2764 (30.8480, 157.3440)
   pass VSS  cell      drop  5.29 mV 0.756% (at most 1.5%) at input147 (191.7540, 31.3200)

.. list-table::
   :header-rows: 1

   * - figure
     - R15
     - wide M5, halo 2 um
     - wide M5, halo 1 um
   * - command, SRAM, VDD / VSS (mV)
     - 16.5 / 16.5
     - 14.9 / 15.6
     - 14.8 / 14.7
   * - command, partitions, VDD / VSS (mV)
     - 11.8 / 15.2
     - 11.8 / 15.2
     - 11.8 / 15.2
   * - ir-check, SRAM spread, VDD / VSS (mV)
     - 14.5 / 14.4
     - 11.3 / 17.9
     - 11.2 / 10.9
   * - ir-check, partitions spread, VDD / VSS (mV)
     - 3.1 / 4.2
     - 3.1 / 4.2
     - 3.1 / 4.2
   * - global route overflow, first route (after repair)
     - 57 (155)
     - 42 (137)
     - 42 (104)
   * - detailed route violations
     - 0
     - 0
     - 0
   * - setup WNS at SS, hold, flow's final report (ps)
     - +47.3, +9.9
     - +49.7, +8.4
     - +28.7, +8.7

The SRAMs stay above the top's share of 10.5 mV by about 0.6 mV in the check and 4.3 mV in the command. By the
summary of the check, the rest lies in the V5, V6 and V7 vias near the SRAMs (about 5.0, 2.7 and 2.1 mV on VDD),
which lead to the only two M7 straps of each supply over them. The overflow of the three builds of this grid, and
of a build of the main line in the same hours (59, after repair 79), lies at the west end of the arm and in the
channel, and differs from build to build by as much as between the grids.

Setup in the flow's final report fell by 21 ps between the last two builds, whose grids differ only around the
SRAMs. It was not traced, and timing at sign-off, antennas and LVS were not run on this grid. DRC runs on it in ``build/signoff/drc_4``.
