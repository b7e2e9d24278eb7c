R9: top scan chains and hold repair at global route
===================================================

The top's flops were stitched into eight chains after global placement (``flow/operand_store/scan_stitch.tcl``),
and the scan enable was left free in the flow, as in the partition, so that the shift paths get hold repair. Each
run went from the synthesized netlist to global route in about six minutes on 8 cores, with the routed partition
views of R5.

The first run stitched seven ``core_clk`` chains of 809 flops and one ``cfg_clk`` chain of 79, and met the
stitching rules, but missed setup by 109 ps on the partitions' ``scan_en`` pins:

.. code-block:: text

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_partition1 (rising edge-triggered flip-flop clocked by core_clk)
                                928.90   data arrival time
                       -398.99  819.56   library setup time
                               -109.34   slack (VIOLATED)

Freed, the enable was timed as data at the functional period, against the 400 ps setup that the partition's view
gives its scan enable tree, and repair chained ten inverters on it. Both sign-off modes hold ``scan_en`` by case
analysis, so no setup check ever starts there. The flow now sets a false path for setup from ``scan_en`` alongside
the free enable. The second run met setup (+30.7 ps), but its hold buffers rose to 10.6% of the cell area:

.. code-block:: text

   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   ...
       final |      47 |    1783 |            0 |    +0.1% |   6.279 |   0.000 | ...
   [INFO RSZ-0032] Inserted 3833 hold buffers.
   cells 34016, 4505.5 um2; hold buffers 7102, 478.7 um2 (10.62% of the cell area)

The router's hold repair had padded ends that met, for the wires to come: 3,833 buffers for 8 ends that missed
by 5 ps at most. Three quarters of all hold buffers stood behind the request inputs, whose registers are clocked
up to 40 ps after the port reference at FF once the 5% derate of the early and late tree is counted. The third run
repairs only the ends that miss, to an explicit margin of 3 ps (``HOLD_SLACK_MARGIN``), after the tree and at
global route, and leaves the rest to a repair on the routed database (R10).

.. list-table::
   :header-rows: 1

   * - figure at global route
     - R7
     - R9, first
     - R9, second
     - R9, third
   * - setup WNS at SS (ps)
     - +3.2
     - -109.3
     - +30.7
     - +41.2
   * - hold WNS at FF (ps)
     - +13.4
     - +6.3
     - +5.6
     - +3.2
   * - hold buffers, share of cell area
     - 9.3%
     - 8.6%
     - 10.6%
     - 5.6%
   * - cells, cell area (um²)
     - 32,162, 4,040
     - 32,284, 4,271
     - 34,016, 4,506
     - 29,830, 4,206
   * - overflow (gcell edges short of tracks)
     - 51 (0)
     - 52 (3)
     - 55 (10)
     - 64 (2)

The overflow of the third run is over the router's adjusted capacity; the log reports free tracks on every such
edge but two, and detailed routing finished with no violation (R10). The scan chains' wire length from the
placement is 1.1 to 2.2 mm a ``core_clk`` chain and 0.5 mm for the ``cfg_clk`` chain, with single steps of up to
250 um between the arm and the channels, which the 10 ns shift period absorbs.
