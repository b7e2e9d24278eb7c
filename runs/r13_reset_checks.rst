R13: gate-level runs from random starts, and the reset rule
===========================================================

Run R11 failed ``gatesim`` at the top in every run and every start. The partitions, simulated as their RTL inside
the top's netlist, fired their own checks at the first clock edge:

.. code-block:: text

   FAIL  gatesim      0 of 18 items passed, 1639 s
   rtl/partition_queue.sv:142: Assertion failed in operand_store_tb.dut.u_partition0.u_queue

Each partition's reset is the top's synchronized core reset, whose two synchronizer stages start at random
levels. For up to two edges after power-on the partitions can therefore see reset released while their state is
still random, and the queue's check that its full flag matches its count fails at once.

Two fixes were weighed. The first asserted each reset asynchronously through a synchronizer of two flops with
asynchronous set and reset (commit 842b78c), with a testbench that checks ``req_ready`` low from the fall of
``core_rst_n``. The tightened testbench failed three runs on the previous RTL and passed on the new one, and the
top's netlist was proved equal to its RTL. A review of the change against the requirements and the plan alone
then found that an asynchronously asserted reset reaches synchronous reset logic, clock-gate enables, SRAM enables
and the loads of registers without reset at any point of the cycle (*Design review*, cases T1 to T4). The change
was withdrawn (commit 5185167).

The fix that stands keeps the plain synchronizer, whose assertion is launched by a clock edge and timed, and starts
each module's RTL checks once reset has been seen at an edge (commit b682b65): a flag that simulation starts at 0
and the first edge with reset low sets. Every check stays as it was. The flag drives only the checks, so
synthesis removes it: the partition's netlist is the same file byte for byte, and the top's has the same 14,137
cells. Both netlists were proved equal to the RTL again.

The top was laid out again from that netlist (same flow, 30,011 cells, setup +53.4 ps at SS in the flow's final
report), and the three checks were run on it (``--only gatesim,crossings,structure``, ``build/signoff/os_gatesim_r13``):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 34 s
   PASS  crossings    8 of 8 items passed, 64 s
   FAIL  gatesim      18 of 19 items passed, 139 s
           fail pending/*: nothing fails under the pending row operand_store:gatesim: remove the row

All nine runs pass on the synthesized and on the final netlist from three random starts and from all ones. The
pending row was removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R11
     - R13
   * - gatesim items passed (runs x netlists)
     - 0 of 18
     - 18 of 18
   * - top cells at synthesis / final
     - 14,137 / 30,011
     - 14,137 / 30,011
