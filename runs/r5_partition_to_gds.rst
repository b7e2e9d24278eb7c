R5: partition from placement to GDS
===================================

The partition was taken from the floorplan to GDS, netlist, parasitics and the three corner views with
``make views-bank_partition`` on 8 cores (3.5 minutes), from the scripts of the commit that added the partition's
back end. Eight scan chains were stitched by location after global placement, seven of 1,024 flops and one of
1,023, all on the rising edge of ``core_clk``, so no lock-up latch is needed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold at FF (ps)
   * - clock tree, placement parasitics
     - +1.3
     - 0
     - +5.6
   * - global route
     - +16.9
     - 0
     - +5.3
   * - detailed route, the flow's extraction
     - +24.8
     - 0
     - +5.1

Global route ended with 112 tracks over the router's derated capacity on 106 gcell edges, none short of real
tracks, and the detailed router with 0 violations. The final layout has 33,927 cells and 5,682 um² of cell area
at 59% utilization; 5,001 of the cells are hold buffers (390 um², 6.9% of the area, about 60% of them on the scan
paths) and 2.7% of the cells are SLVT.

The clock tree arrives at the flops at a mean of 197.1 ps at SS (spread 25.3 ps) and 116.0 ps at FF (16.3 ps), and
at the SRAM clock pins 9 ps later. This is the partition's published insertion delay.

Three faults were found and fixed on the way:

- With the SRAM clock pin 42 um up a channel without rows, its slew at TT was 52 to 65 ps against the 60 ps limit.
  The SRAMs were turned north to south so that clock, enable and address sit at the channel mouth, and the slew
  fell to about 20 ps.
- Back-to-back SRAMs stood 0.020 um apart, and their obstructions need 0.072 um, which gave three M4 spacing
  violations. They now stand one site apart.
- The net after each scan-in buffer had the buffer's name, so the timer could not attach its parasitics, and hold
  on the scan inputs read -26 to -40 ps. The names are now distinct.

The sign-off command's timing checks on a routed database of this flow (``--only slack,clocks,electrical``) passed:

.. code-block:: text

   func SS setup   0.0323 slack (MET)    hold 0.0127 slack (MET)
   func FF setup   0.1172 slack (MET)    hold 0.0042 slack (MET)
   shift SS setup  7.0473 slack (MET)    hold 0.0127 slack (MET)
   clock skew 23.7 ps, port skew 13.4 ps, clock slew 30.1 ps

Not run here: the kit's DRC and LVS decks, and the scan shift simulation. Paths through the SRAMs rest on their
typical-only view with a 10% derate, so their slack is an estimate.
