R7: top to global route from the committed scripts
==================================================

The top was run again to global route from the committed scripts, with the routed partition views of R5
(``make -f flow/flow.mk grt-operand_store PARTITION_VIEWS=...``, 4 cores, 3 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R7
   * - WNS after detailed placement (ps)
     - +35.8
     - +37.1
   * - WNS / TNS at global route, SS (ps)
     - +32.1 / 0
     - +3.2 / 0
   * - hold at global route, FF / SS (ps)
     - +11.2 / +27.0
     - +13.4 / +24.7
   * - overflow at the end of global route
     - 143
     - 51
   * - hold buffers, share of cell area
     - 7.8%
     - 9.3% (5,433 cells, 377 um²)
   * - cells, cell area
     - -
     - 32,162, 4,040 um²

Clock arrivals at global route, measured at every sink:

.. code-block:: text

   slow corner, partition flops at the pin + 195 ps
     flops               5133 pins  mean  493.7  min  458.1  max  518.6  spread  60.5 ps
     stations             530 pins  mean  488.3  min  476.0  max  500.1  spread  24.2 ps
     srams                  2 pins  mean  523.9  min  523.9  max  524.0  spread   0.1 ps
     partition_flops        4 pins  mean  471.7  min  460.7  max  479.6  spread  18.8 ps
     all clocked sinks   5669 pins  mean  493.2  min  458.1  max  524.0  spread  65.8 ps
   fast corner, partition flops at the pin + 115 ps
     all clocked sinks   5669 pins  mean  290.9  min  254.9  max  308.8  spread  53.8 ps

The largest insertion is 524 ps against the 600 ps limit, and the spread 65.8 ps against 100 ps. The worst setup
margin fell from R4 because the routed partition views of R5 replaced earlier ones. The hold-buffer share rose
close to its 10% limit, most of it behind the request and pass-through inputs, whose minimum input delay is 0.

With four partitions of 33,927 cells (R5) the placed design has about 167,900 cells, 39% over the planned 121,000.
The partitions' hold buffers (5,001 each) and the top's (5,433) are a quarter of the excess.

``runs/images/r7_first_route_congestion.png`` is this run's demand over the estimated tracks, drawn the same way as
R3's: one merged read-data bus crosses the middle, and no band of edges over capacity is left.
