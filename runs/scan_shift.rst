Scan shift simulation of the final netlists
===========================================

Every scan chain of the final netlists was simulated in shift mode, from an unknown state, with the kit's
behavioural cell models and their specify blocks off. The testbench (``tb/scan_shift_tb.sv``) holds ``scan_en``
high and pulses ``core_clk`` and ``cfg_clk`` together with a 10 ns period. It drives an independent random bit
sequence into every ``scan_in`` at once for the longest chain's length plus 64 edges. After each edge it compares
every ``scan_out`` with the bit that entered that chain as many edges earlier as the chain is long, complemented
where the chain's inversion count is odd. Each flop is an SDFH cell with only a QN output, so a chain of 1,024
flops passes its data through unchanged and one of 1,023 inverts it. From the chain's length on, a wrong or
unknown bit fails the chain. With at least 65 random bits compared in each chain, a chain one flop longer or
shorter than its record passes by chance with a probability of 2^-65. For a failing chain the testbench also
prints the length and polarity at which its output does follow its input.

The expected lengths and inversion counts come from the chain records of the layout. The top's chains 0 to 7 are
taken from the top's record, and chains 8 + 8p to 15 + 8p from the partition's record for every partition p,
because the top connects those ports straight to the partitions through buffers.
``scripts/scan_shift.py`` reads the records and the netlist's port list and writes the chain table and the
instance of the design into the run folder. Functional inputs are tied low and outputs left open. Before that it
checks that every flop of each netlist is on a chain of its record. Spare flops and spare clock gates hold no
state of the function, so they stand outside the full-scan count on no chain, and are listed in
``outside_full_scan.txt`` of the run folder (runs in ``spare_checks.rst``).

Models
------

.. list-table::
   :header-rows: 1

   * - Part
     - Model
   * - Standard cells
     - the kit's behavioural models of the platform, copied at run time under the RVT, LVT and SLVT names
       (the kit has RVT names only)
   * - Clock gate ``ICGx2_ASAP7_75t_L``
     - ``tb/models/ICGx2_ASAP7_75t_L.sv``, which matches the kit's gate
   * - SRAMs
     - ``rtl/models``
   * - Partition inside the top
     - the partition's final netlist

The cells run with zero delay. A flop that is clocked through more buffers could in principle take its neighbour's
new value in the same time step. A first partition run with 10 ps added to every flop output gave the same result
as the zero-delay run, so the kit's models are used unchanged. Icarus Verilog 13 also passed the partition with the
same testbench and models (2 minutes against about a second).

Results
-------

Run by ``make scan-shift-bank_partition``, ``make scan-shift-operand_store`` and
``make scan-shift-operand_store-db`` with 4 threads and a 16 GB memory cap. The time and peak memory are those of
the simulator, compilation included.

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Chains
     - Flops
     - Shift edges
     - Result
     - Time (s)
     - Peak memory (MB)
   * - bank_partition
     - final (sha256 94758c68)
     - 8
     - 8,191
     - 1,088
     - pass
     - 1.1
     - 223
   * - operand_store
     - final of commit cefca00, with four partitions (sha256 e795c711)
     - 40
     - 38,506
     - 1,088
     - pass
     - 7.4
     - 656
   * - operand_store
     - written from the global-route database (``5_1_grt.odb``, sha256 03b1a046)
     - 40
     - 38,506
     - 1,088
     - pass
     - 6.1
     - 694
   * - operand_store
     - written from the routed database before its repair (``5_2_route_before_eco.odb``, sha256 f6e617c4)
     - 40
     - 38,506
     - 1,088
     - pass
     - 5.9
     - 671

The partition's lengths are 1,024 for chains 0 to 6 and 1,023 for chain 7. The top's own chains are 809 long,
but chain 7 (``cfg_clk``), which is 79 long. No ``scan_out`` was unknown after its chain's length in any run.
The partition also passed with seed 7.

The two rows from databases were taken from an earlier run of the same scan stitching, before the top's flow
gained its repair on the routed database. ``make scan-shift-operand_store-db`` writes the top's netlist from a copy of a database of the flow (``SCAN_SHIFT_TOP_DB``, by default
``5_1_grt.odb``) with ``scripts/scan_shift_netlist.tcl`` and simulates it in the same way.

Faults
------

``make scan-shift-fault`` copies the partition's netlist with the scan inputs of two flops of chain 2 exchanged
(positions 500 and 502), so that the chain skips two flops, and passes only when the check fails on it and finds
the shorter length:

.. code-block:: text

   scan_shift: chain 2, SI of u_queue.g_entry[1].g_lane[1].stored_wdata[17]$_DFF_P_ (net9982) and u_queue.g_entry[0].g_lane[1].stored_wdata[2]$_DFF_P_ (_05373_) exchanged, so the chain is 1022 flops long
   SCAN chain 1 length 1024 inverted 0: 65 bits out, all as shifted in
   SCAN chain 2 length 1024 inverted 0: 30 of 65 bits wrong (0 unknown), first after edge 1025
   SCAN chain 2 behaves as length 1022 inverted 0
   SCAN chain 3 length 1024 inverted 0: 65 bits out, all as shifted in
   ERROR: tb/scan_shift_tb.sv:114: SCAN FAIL 1 of 8 chains
   simulation: exit 1, 0.96 s, 218104 kB
   the faulty chain failed, as it must

The same check was seen to fail in these cases as well:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Copy of the partition's record with chain 3 at 1,025 flops (off by one)
     - fail: ``34 of 65 bits wrong``, ``behaves as length 1024 inverted 0``
   * - Top netlist with the scan inputs of positions 30 and 32 of chain 7 exchanged
     - fail: ``499 of 1010 bits wrong``, ``behaves as length 77 inverted 1``
   * - Partition netlist missing (``SCAN_SHIFT_PARTITION_NETLIST`` pointing nowhere)
     - error before the simulation: ``scan_shift: missing netlist``, make exits 2

Not checked
-----------

The simulation has no delays, so it shows the order of each chain and not its timing, which is left to the
timing checks of the shift mode. The capture cycle (``scan_en`` low between shifts) is not simulated.
