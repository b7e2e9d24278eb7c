R31: builds of revision 1.3
===========================

Revision 1.3 was built at 833 ps one fix at a time, each build judged by the flow's final report of the level it
changes (``6_final_summary.txt`` of the partition, the final report and clock summary of the top) and, for the top,
by ``make flat-paths`` and ``make flat-timing`` on both final layouts. Sign-off was not run on these builds; the
closing build is judged by it. Each top was built on the partition of the row above it unless the table says
otherwise.

Partition
---------

The first partition at 833 ps, synthesized and laid out at the new period with budgets taken from run R30, met its
own paths: the grant into the SRAMs, the replay loop and the queue head into the compare, which missed by up to
91.3 ps on revision 1.2's layout, all closed in the flow's repair. It missed only at ``req_stall``, whose budget
asked it to leave by 95 ps. With ``req_stall`` leaving by 108 ps and ``scan_out`` by 250 ps, ``req_valid`` missed the
queue's clock gates by 1.9 ps, whose clocks run ahead of their registers; 480 ps for ``req_valid`` closed it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 12 10 16

   * - partition build
     - setup SS
     - hold FF
     - placed cells
     - SLVT
     - hold buffers
   * - P1: budgets of R30, ``req_stall`` by 95 ps
     - -6.6 ps
     - +4.3 ps
     - 31,436
     - 22.1%
     - 1,677
   * - P2: ``req_stall`` by 108 ps, ``scan_out`` by 250 ps
     - -1.9 ps
     - +5.9 ps
     - 32,341
     - 22.8%
     - 1,991
   * - P3: ``req_valid`` at 480 ps (committed budgets)
     - +13.5 ps
     - +5.7 ps
     - 30,768
     - 26.6%
     - 1,421

Top
---

On the first partition, the top missed by 40.0 ps in its final report and flat timing found 21 ends under 0 at SS:
the descriptor SRAM read into the error status (-40.0 ps), two scan outputs whose last link left the partition
late (-32.4 ps), ``xack`` into ``req_ready`` (-28.6 ps) and the pass-through's first station (-4.5 ps), with flat
hold at SS 1.4 ps under 0 on three pass-through inputs.

.. list-table::
   :header-rows: 1
   :widths: 42 12 12 34

   * - top build
     - final report, setup SS
     - flat setup SS
     - what limited it
   * - T1: synthesis and layout at 833 ps, P1
     - -40.0 ps
     - -40.0 ps (21 ends)
     - descriptor read into the error status
   * - T2: region for the whole core side of the control port at the west end
     - stopped
     - -
     - global route: 28,767 tracks of overflow after 25 iterations at the descriptor SRAMs' pins; -37.4 ps at the
       clock tree
   * - T3: no region; descriptor SRAMs fed three levels above their leaf; repair closes the ends within reach; P2
     - -14.3 ps
     - -39.7 ps (3 ends)
     - ``xack`` into ``req_ready``; the SRAMs were clocked 116 ps before the flops, and all sinks spread over
       126.7 ps at SS against the 100 ps limit
   * - T4: region for the core side in the west half of the arm; SRAMs two levels above their leaf
     - -26.1 ps
     - -41.9 ps (1 end)
     - ``xack`` into ``req_ready``; the tree builder clocked the region's registers 55 ps late, and all sinks
       spread over 146.2 ps
   * - T5: top synthesized with 60 ps more setup margin; region for the handshake's three flops; SRAMs one level
       above their leaf, as in revision 1.2; P3
     - -3.3 ps
     - +3.05 ps (0 ends)
     - ``pt_in_valid`` into the first station's clock gates (54 ps of enable setup against a gate clock 157 ps
       ahead of the reference register)
   * - T6: T5 with a BUFx4f ahead of each first-station gate clock
     - -11.4 ps
     - -
     - the station's data inputs, whose hold padding grew with the later clock (four delay cells, 200 ps at SS)
   * - T7: first station with a load enable on its data inputs (RTL)
     - -0.1 ps
     - +13.98 ps; hold at SS -5.25 ps (30 ends)
     - ``pt_in_valid``'s fan-out of 265 selects through eight stages; flat hold at SS on the station's inputs
   * - T8: T7 with a setup repair margin of 10 ps
     - -3.1 ps
     - +10.13 ps; hold at SS -5.68 ps (57 ends)
     - as T7
   * - T9: first station gated a byte at a time (RTL), 33 gates of eight registers
     - +0.1 ps
     - +5.46 ps; hold +14.67 / +5.75 ps
     - the station's data inputs, whose hold padding the routed repair added until setup had nothing left
   * - T10: T9 with 8 ps of setup kept in the routed-database repair (committed)
     - +3.5 ps
     - +5.46 ps; hold +10.83 / +4.08 ps
     - the station's data inputs, +3.5 ps of setup at SS and +2.5 ps of hold at FF in the final report
   * - T11: T10 with the first station held in a region at the crossing of the arms
     - -10.1 ps
     - -17.53 ps; hold -8.82 / -1.11 ps
     - a different clock tree: every flop 30 ps later, the descriptor SRAMs no longer ahead, ``xack`` into
       ``req_ready`` again

Flat hold figures are at SS / FF. T8 and T11 were not kept, T6 neither. The partition of T5 to T11 is P3, whose
netlist and layout did not change when its budgets' comments did (the same 30,768 cells).

Causes and fixes
----------------

The descriptor SRAM read into the error status is logic, not wire. With the control port's core side in a region
next to the address stage (T2, T4) the path was still 37 ps short at the clock tree: 240 ps of SRAM read and
fourteen levels of compare and select, mapped as a ripple compare. Synthesizing the top with 60 ps more setup
uncertainty (85 ps) mapped the compare 65 ps faster by synthesis's own estimate, for 17 cells. Clocking the SRAMs
earlier serves too, but at three levels above their leaf the sinks spread over 126.7 ps and at two over 146.2 ps,
beyond the 100 ps that the specification allows across flops, stations and macros, so the SRAMs stay one level up
as in revision 1.2.

``req_ready`` is driven by the acknowledge and the synchronized request of the control port through the
descriptor-write decode. A region for the whole core side either overflowed global routing at the descriptor
SRAMs' pins (T2) or was clocked 55 ps late by the tree builder (T4). A region for the three flops alone (T5) put
them 130 um from the west edge and met ``req_ready`` in flat timing.

The first pass-through station takes ``pt_in_valid`` straight from its port, and its 258 ps inside the block hold
both the enable of its clock gates and the hold padding of its inputs. With four gates of 64 registers the gate's
clock ran 157 ps ahead of the reference register and its enable missed by 3.3 ps (T5). A delay ahead of the gates
moved their registers too, whose inputs then needed more hold padding (T6), and a load enable in place of the gates
gave ``pt_in_valid`` a fan-out of 265 (T7). Gates of eight registers each drive their registers directly, and their
enable met with over 100 ps to spare (T9). What remains is the station's inputs, whose setup at SS and hold at FF
share a window of about 7 ps, since their hold padding is delay cells that take about 2.5 times as long at SS as at
FF. The routed repair now keeps 8 ps of setup while it pads hold (T10). Holding the station at the crossing, where
the wire would give some of the hold delay, changed the whole clock tree and was not kept (T11).

Not run on these builds: sign-off, the top's IR drop, DRC and the layout checks other than flat timing.
