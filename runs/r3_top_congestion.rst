R3: top placement and first global route
========================================

The top was placed around the partitions' placed abstracts and taken through the stock clock tree to global route
(``make grt-operand_store``). Placement met timing but for one endpoint:

.. code-block:: text

   Startpoint: u_reset.u_core_sync.stage2 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: req_ready (output port clocked by core_clk)
   ...
                                521.92   data arrival time
                                475.00   data required time
                                -46.92   slack (VIOLATED)

The first global route overflowed by 6,805 tracks on 6,615 gcell edges, with M4 at 63% and M6 at 66%. The worst
spot was the south mouth of the vertical channel at (188, 106) um, at 108% of the routable tracks. After repair the
overflow rose to 25,939 tracks. The stock tree gave ``core_clk`` 475 to 772 ps of latency with 297 ps of skew, and
hold repair stopped at its buffer limit of about 14,000.

Two causes were found by tracing every net at the crossing of the arms to its source (R4):

- Synthesis built the merge of the four read-data buses as one OR4 a bit, and the placer put them in the west
  half, so both east partitions' 1,024-bit buses crossed the middle of the arm. Of the 3,709 nets there, 2,066 were
  east read data, against the 1,024 merged wires the arm was sized for.
- The router's repair also cures crosstalk, which no limit asks for, and it put about 30,000 buffers on nets into
  and over the partitions at global route.

The hotspot at the channel mouth was the request trees to both south partitions, the east read data and the
pass-through inputs, all squeezed along the south pin edge at the corner.

``runs/images/r3_first_route_congestion.png`` is the demand of this run's first global route over the estimated
tracks, drawn by ``scripts/congestion_heatmap.py`` from its route guides: the white band in the middle of the arm
is the edges over capacity where both east read-data buses cross.
