R34: builds of revision 1.4
===========================

Revision 1.4 adds the spare clusters and the revision field to the layouts of revision 1.3 (*Tapaculo-RF design
plan*, Revision 1.4). The builds were made one change at a time in the working checkout, each judged by the flow's
final report of the level (``6_final_summary.txt`` of the partition, the final report of the top) and the last one
of each level by the sign-off command's slack and electrical checks. The partition's synthesized netlist is that of
revision 1.3 (the same checksum), and the top's holds the 16 bit cells of the revision field.

Partition
---------

The first build placed 19 clusters and showed that the flow's repair splits a tie net that holds many pins: it
added 570 tie cells, nearly one a spare input. The cluster's two ties and their nets are now made dont-touch when
they are placed, and the repair leaves them (RSZ-9918, 38 tie outputs left as they are).

With the clusters in the rows, the queue's full flag, which drives ``req_stall`` through one inverter and the port
buffer, moved away from its pin in the south-east corner, and its leaf came late, since the corner is the far end
of the tree from the clock pin. The last build closed it with a region at the pin and a clock one buffer earlier.
Setup repair at global route then gave its 12 ps margin to several thousand cells by swaps to SLVT, and the SLVT
share rose from 25.8% after the tree to 32.7%, over the limit of 28%. Held to their threshold voltage from global
route on, the cells were sized and buffered instead.

.. list-table::
   :header-rows: 1
   :widths: 44 12 10 12 10 12

   * - partition build
     - setup SS
     - hold FF
     - placed cells
     - SLVT
     - worst end
   * - P1: 19 clusters, ties free
     - -
     - -
     - -
     - -
     - 570 ties added
   * - P2: ties dont-touch at insertion
     - +2.4 ps
     - +5.0 ps
     - 31,034
     - 28.9%
     - input data into the queue
   * - P3: clusters 4.32 um clear of the pin edge
     - -17.9 ps
     - +6.1 ps
     - 30,581
     - 25.1%
     - ``req_stall``, flag 33 um from its pin
   * - P4: region for the flag at the pin
     - -6.5 ps
     - +5.4 ps
     - 31,251
     - 29.0%
     - ``req_stall``, flag's clock 27 ps late
   * - P5: flag clocked one buffer earlier
     - +16.8 ps
     - +5.5 ps
     - 31,286
     - 32.7%
     - SLVT share
   * - P6: threshold voltage kept from global route on
     - +15.6 ps
     - +4.5 ps
     - 31,392
     - 23.8%
     - met

P6's sign-off slack check gave +21.2 ps of setup at SS and +5.4 ps of hold at SS (+5.6 ps at FF), against +23.5
and +3.0 ps in revision 1.3. Its spare check found 22,997 logic cells within 22.5 um of one of 20 whole clusters,
and the final netlist with the spares was proved equal to the RTL.

Top
---

The top's spare script placed 59 clusters, 52 on the grid and 7 where the channel and the handshake region left a
place farther than 24 um. The first top build met its flow's final report by +1.5 ps, but the sign-off command read
seven inputs of the pass-through's first station 8.2 ps short of setup at SS:

::

    fail setup/func/SS: -0.00817 ns (at least 0), pt_in_data[127] to
      u_pass_through.g_first[15].u_data.data_out[7]$_DFF_P_/D; 7 of 16733 endpoints miss, by 0.02041 ns in all

The same input had 26.2 ps of hold to spare at FF behind three delay cells, which take 140 ps at SS. Revision 1.3
padded these inputs to 12 ps more hold than the routed repair's own margin, which now took the station's whole
window (*Tapaculo-RF design plan*, Timing with the spares). The second build times the pass-through inputs from
each corner's own mean clock arrival, which came within 0.2 ps of the flow's single reference register at both
corners, and pads them 2 ps beyond the repair's margin.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - top build (sign-off slack check)
     - setup SS
     - hold
     - worst end
   * - T1: 59 clusters, pass-through inputs padded 12 ps more
     - -8.2 ps
     - +6.5 ps (FF)
     - ``pt_in_data[127]``, first station
   * - T2: pass-through inputs against each corner's mean, 2 ps more
     - +2.4 ps
     - +5.8 ps (FF)
     - ``pt_in_data[62]``, first station

On T2 the pass-through inputs have at least +9.0 ps of hold at FF.

Layout checks
-------------

``make layout-checks`` on P6 and T2 passed 14 of 14 checks:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - P6 and T2
   * - flat setup at SS in ``func``
     - +5.13 ps
   * - flat hold at SS and FF
     - +5.65 ps, +6.13 ps
   * - insertion and skew of ``core_clk``, flat, SS and FF
     - 472.4 and 276.5 ps, 61.1 and 47.8 ps
   * - placed cells flat, spares and bit cells included
     - 156,857 (4 x 31,392 + 31,289)
   * - spare cells flat, SLVT among them
     - 2,363, none
   * - hold buffers, share of cell area (partition, top, flat)
     - 2.26%, 6.24%, 2.93%
   * - SLVT, share of cells (partition, top, flat)
     - 23.79%, 7.90%, 20.62%
   * - spare reach, farthest logic cell (partition, top)
     - 22.5 um, 23.7 um

The clock report lists the 139 spare gates flat, all on the tree, and the 278 spare flops behind them apart from the
sinks, since their gates are closed. Flat timing lists the same 278 flops as unclocked and counts them outside its
constraint faults. The first run of both checks on T1 failed on these flops, before they were listed apart.

Not checked on these builds: power, IR drop, DRC, LVS and the other sign-off checks, which the closing build
takes.
