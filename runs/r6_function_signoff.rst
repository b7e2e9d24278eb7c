R6: function checks of the sign-off command
===========================================

``make function-operand_store`` runs the sign-off command's lock, design, bench, coverage and mutant checks on the
top, which holds the partitions' RTL too. The figures are from a fresh clone of the repository, run by ``.ci/run``.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 69 s
   PASS  coverage     lines 100 % (at least 90), 283 of 283 covered
                      branches 100 % (at least 90), 147 of 147 covered
   PASS  mutants      all 100 % (at least 85), 30 of 30 caught
                      control 90 % (at least 70), 18 of 20 caught
   figures: bench_access_rate_pct=100 bench_read_latency_cycles=7

The nine testbench runs take about 4 s together in the simulator. The partition's own configuration runs the same
testbench with the partition as ``dut.u_partition0`` and passes too.

Two earlier rounds of mutants left three other survivors, each answered by a better test:

- ``u_descriptor.fresh`` stuck at 1, which makes the address stage read the descriptor SRAM's output instead of its
  holding register. The SRAM models kept their read data through a write, so the hazard of design-review finding R3
  could not show. The models now put the old word on the read data at a write too, as the kit's model does, and the
  testbench's descriptor write during a stall catches the mutant.
- ``u_control_cfg.complete`` inverted, which loads ``cfg_rdata`` outside the completing cycle. The testbench now
  checks that ``cfg_rdata`` changes only with the acknowledge of a read.

The two survivors left are the output FIFO's full flag stuck at 0 in two partitions. At the top the lockstep merge
never lets a FIFO hold more than ``QUEUE_DEPTH`` + 1 entries, one short of its depth, which the pipeline Murphi model
confirms, so no test of the top can reach the flag. A testbench of the partition alone that withholds ``rsp_pop``
would reach it; none is written yet.
