R2: partition floorplan and placement
=====================================

The partition was placed from the first synthesis with the floorplan scripts of ``flow/bank_partition``
(``make place-bank_partition``). The outline is 188.352 x 104.76 um, derived in its configuration from 54% of the
SRAM area (5,618 um²) and the cell area with the scan flops (about 4,660 um²). The eight SRAMs stand in four bank
pairs along the north edge, flush with the core, each pair's pins facing a 13 um channel that carries wires only.
The 2,264 signal pins are on M3 along the south edge, lanes 0 to 7 west of ``core_clk`` and 8 to 15 east of it,
with ``req_valid``, ``req_stall``, ``rsp_valid`` and ``rsp_pop`` at the east end.

.. list-table::
   :header-rows: 1

   * - stage
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - floorplan
     - 54%
     - -
     - -
   * - global placement
     - -
     - +31.6
     - 0
   * - detailed placement
     - 56%
     - +35.2
     - 0

The pins went on M3 because M6 runs east to west and cannot carry pins on a north or south edge, and a copy
mirrored east to west lands on the top's M3 tracks or its M5 tracks but never on both. The port buffers were set to
LVT ``BUFx2``, since the default SLVT buffers at 2,250 ports alone would have taken a tenth of the SLVT budget.

Not checked in this run: scan stitching (the SI pins were tied low), the clock tree and routing, which R5 takes up.
