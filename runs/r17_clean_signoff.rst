R17: make signoff from a fresh clone
====================================

``make signoff SIGNOFF_JOBS=12 FLOW_CORES=8`` was run in a fresh clone of commit a443333 with an empty build
folder: synthesis and equivalence of both levels, the four-state check, the partition to GDS with its views, the
partition's sign-off run beside the top's layout, the project's layout checks and the top's sign-off run. It took
about 40 minutes to the top's run. The partition's netlist is the same file as in runs R5 and R8; its layout is
new, with the hold repair of run R14.

The partition passed:

.. code-block:: text

   SIGNOFF PASS bank_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5619.4 ... power_mw=59.032 period_ns=1 setup_slack_ns=0.031674 hold_slack_ns=0.0049

Two failures ended the run's use as the closing run. The layout checks failed one of nine: the cell-class check
found one response merge whose split east OR2 setup repair had rebuilt, which its rule did not allow for. That was
a fault of the check, fixed in commit e7f147c; on the same layout the check then passes (30,183 cells of the top
classified, none left over). The top's ``electrical`` check failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 218 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: pt_in_valid

Setup repair had rebuffered ``pt_in_valid`` and left the enable of a pass-through clock gate on the port's own net,
without its port buffer. The routed-database repair now gives any such port a buffer again before its hold repair
(commit c63e639), and a trial on this layout inserted exactly one, in front of that clock gate. The top's run was
stopped during its DRC, and ``make signoff`` was run again in the same clone (R18). Before the stop the top had
passed every other check that finished, with ``ir`` open as in run R16 (2.11% on VDD at a descriptor SRAM, 2.17%
on VSS at ``u_partition3``).
