R4: paired merge and the top's clock tree
=========================================

Two changes followed R3. After the floorplan, each merge OR4 is split into an OR2 of the east pair of partitions,
which the placer puts beside their pins, and an OR3 of that with the west pair, so one merged bus crosses the
middle (the script stops unless exactly 1,024 are split). The router's crosstalk buffering was turned off at the
top. The clock tree now drives each partition's clock pin early by the insertion delay that the routed partition's
views give, hangs the descriptor SRAMs on the register tree, and bounds skew at 40 ps. The partitions were the
routed views of R5, copied to a folder of the run's own.

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4
   * - overflow at the first global route
     - 6,805
     - 44
   * - overflow at the end of global route
     - 25,939
     - 143
   * - M2 / M4 / M6 use
     - 58 / 63 / 66%
     - 43 / 52 / 53%
   * - WNS after placement (ps)
     - -46.9
     - +35.8
   * - WNS / TNS at global route (ps)
     - -
     - +32.1 / 0
   * - hold at global route, SS / FF (ps)
     - -
     - +27.0 / +11.2
   * - hold buffers, share of cell area
     - about 14,600, at the limit
     - 4,311, 7.8%

The busiest cut now carries about 2,750 nets (1,416 request, 1,026 merged read data and about 300 others), 30 wires
per um of the 90 um arm, or about 57% of the free tracks on M2, M4 and M6. At the west pin field M4 is 71% used and
M6 63%. The arm and the west pin field are therefore proved at global route, with one track over on each of about
40 gcell edges on the M5 strap columns at the west end, where the rail via stacks take M2 and M4 capacity.

Clock arrivals at global route, SS: top flops 453 to 495 ps, pass-through stations 455 to 486 ps, descriptor SRAMs
511 ps, partition clock pins 263 to 274 ps, partition flops (pin plus 195 ps) 458 to 469 ps. The largest insertion
is 511 ps against the 600 ps limit, and the spread across all of them 58.4 ps against 100 ps. At FF the largest
insertion is 298 ps and the spread 37.8 ps.

Not done in this run: detailed routing, scan stitching at the top (which has two clocks), the equivalence check of
the layout netlist with the split merge, and flat timing across the partitions.
