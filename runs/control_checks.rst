Control checks at the core period and the SRAM clock gate
=========================================================

Revision 1.3 runs ``core_clk`` at 833 ps against ``cfg_clk`` at 8.0 ns, and the testbench's control run and
counters run then skip the error-status clear race and the counters' access edge (*Tapaculo-RF design plan*,
Control checks at the core period). These runs were made on the sources of commit bfc28b0 with the three checks
below added, with 4 threads for the sign-off command.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 30 34 14

   * - check
     - clocks
     - result
     - time (s)
   * - ``make bench-1000``
     - ``core_clk`` 1,000 ps, ``cfg_clk`` 8.0 ns
     - bench 15 of 15 items, 11 runs, none with a skipped check
     - 93
   * - ``make control-ratio``
     - ``core_clk`` 833 ps, ``cfg_clk`` 8.0 ns
     - clear_race and counter_edge pass, 1,666 checks each over 833 phases
     - 2.9
   * - ``make sram-gate``
     - 1,000 ps
     - pass, 4,000 cycles (1,521 clocked, 2,479 idle), 1,330 reads compared
     - 0.6

The counters run at 1,000 ps calibrates its access edge:

.. code-block:: text

   counters: a control access is performed 10 core edges after cfg_req rises

At 833 ps a control access acts 12 core edges after the reference edge (the ``core_clk`` edge before the
``cfg_clk`` edge set to the phase) for phases from 0 to 329 ps, and 13 edges from 330 ps on. The ``cfg_clk``
edge that samples ``cfg_req`` comes 8.0 ns later, 503 ps further into the core period, so at 330 ps it falls on a
``core_clk`` edge. The extra bench of the top's sign-off configuration, with 49 phases, gave the same split under
the sign-off command's simulator.

``make function-operand_store`` with the extra bench gives the same figures as without it: bench 15 of 15,
lines 100% (321 of 321), branches 100% (167 of 167), mutants 30 of 30 and 18 of 20 in control logic. The two
survivors are the output FIFO's full flags of partitions 1 and 3 stuck at 0, the same as in the run without it.
Each extra bench run took about a second. ``make function-bank_partition`` at 833 ps passes design and bench
(12 of 12).

Faults
------

Each check was seen to fail on a bad input. The RTL faults were made in copies of ``rtl/`` under the build folder
and run with ``scripts/own_bench.sh TOP RUN RTL_DIR PLUSARGS``, or in a copy of the project for the sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result
   * - ``scripts/check_skips.sh`` on the bench folder of ``make function-operand_store`` at 833 ps
     - fail: both skip lines found, ``the counters run did not calibrate the access edge``
   * - ``make bench-1000`` in a copy of the project whose error status lets a clear win over a new error at the
       same edge (``error_record = error_found & ~error_valid``)
     - fail: ``BENCH FAIL control: register 02 reads 00000000, expected 800005b1``
   * - the same copy, sign-off's bench at 833 ps
     - pass, with both skip lines, which is the gap these checks close
   * - the same copy, sign-off's coverage at 833 ps, which runs the extra bench
     - error: ``run test=clear_race,phases=49 of control_ratio_tb does not pass``, so ``make
       function-operand_store`` fails
   * - ``make control-ratio`` runs on the same error status
     - clear_race fails at every phase: ``error at the edge of the clear: read 00000000, expected 80000300``;
       counter_edge passes
   * - ``make control-ratio`` runs on a counter that drops the event reaching it at the load edge
       (``next = load ? load_value : ...``)
     - counter_edge fails: ``accepted requests at phase 0 ps: read 40000007, expected 40000008``; clear_race
       passes
   * - ``make sram-gate`` with the gate's enable tied to 1 in ``bank_sram.sv``
     - fail at the first idle cycle: ``cycle 0: 1 macro clock edges with chip enable 0 and scan enable 0``
   * - ``make sram-gate`` with ``clock_gate`` as an AND of clock and enable, without its latch
     - fail: ``cycle 1: 2 macro clock edges with chip enable 1 and scan enable 0``
   * - ``scripts/own_bench.sh`` with an RTL folder that does not exist, or a top that does not exist
     - fail, simulator exit 1

Not checked
-----------

The phases are set to the picosecond, so phases closer than 1 ps to a ``core_clk`` edge, and a synchronizer that
goes metastable, are not simulated. The rules are checked against the accepted-requests counter. The
stall-cycles counter is only read, at a value with no events near the read. The partition's own testbench was not
run at 1,000 ps, since the partition has no ``cfg_clk`` and that testbench has no check that depends on the
period.
