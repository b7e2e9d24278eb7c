Flat timing of both levels and the clock report
================================================

The sign-off command times each level alone, the top with the partitions as their timing views. Setup and hold
across the partition edges, and the clock arrival at every sink of both levels, are therefore checked flat by two
scripts of the project, run by the router's timer (``tools/README.rst`` names it):

* ``scripts/flat_timing.tcl`` links the top's final netlist with the partition's final netlist, reads the
  partition's extracted SPEF four times (``read_spef -path u_partition0`` to ``u_partition3``) and the top's SPEF,
  and times one corner and one mode in each session. ``make flat-timing`` runs SS and FF in ``func`` and ``shift``
  (four sessions, which ``-j`` runs side by side) and writes ``build/flat_timing/CORNER_MODE.txt`` and
  ``summary.txt``.
* ``scripts/clock_report.tcl`` loads the same flat session in ``func`` and reports the ``core_clk`` arrival by
  group at SS and FF. ``make clock-report`` writes ``build/flat_timing/clock_CORNER.txt``.

``make flat-timing-record`` copies the summary and the six reports into ``runs/flat_timing/``. The targets stand in
``tools/flat_timing.mk``, with 4 threads a session (``FLAT_THREADS``).

Inputs and constraints
----------------------

The libraries are those that the layout configurations list: the kit's LVT, RVT and SLVT cells of one corner (SS
or FF, NLDM) and the typical views of ``fakeram_256x64`` and ``fakeram7_64x28``. The cell libraries are read first,
because they set the session's units.

The top's SDC of the mode is sourced after ``set ::clock_tree_built 1``, and every clock is propagated. Its port
budgets count from ``at_mean_arrival``, which flat takes the register nearest the mean of all registers of both
levels, the 32,764 partition flops included, and that register is a partition flop. The mean of all flops lies
9.9 ps before the mean of the top's own flops at SS and 1.5 ps after it at FF (clock report below). The sign-off
run of the top sees only its own flops, so its port paths are timed against a slightly different edge.

The partition's constraints add one exception inside it, the wider derate (0.90 early, 1.10 late) of its 256x64
SRAMs, which have a typical view only. The flat session sets it on the library cell. Its case analysis on
``scan_en`` follows from the top's, and its port budgets give way to the real paths, so nothing else is carried
over.

A run fails on any of the following:

.. list-table::
   :header-rows: 1

   * - fault
     - how it is found
   * - missing input
     - each netlist and SPEF must exist and be non-empty, and there must be 17 libraries
   * - unlinked cell or netlist
     - the link must find every cell in a library or a module, and ``u_partition0`` to ``u_partition3`` must be
       linked instances of ``bank_partition``
   * - dropped input
     - any warning of the readers (a SPEF net without its pin, an undriven net) fails the run
   * - incomplete parasitics
     - every driver with a load must be annotated in full. Drivers without loads (four unused ``cfg_wdata``
       inputs, spare outputs of adder cells) have no net in a SPEF and are only counted
   * - constraint gap
     - a register without a clock, a register on two clocks, a loop, or an unconstrained endpoint other than an
       unloaded input
   * - timing
     - any endpoint with negative setup or hold slack, at either corner, in either mode
   * - clock report
     - any ``core_clk`` sink above the insertion limit (600 ps), a skew above 100 ps, an empty group or a sink
       without a clock arrival (``CLOCK_INSERTION_LIMIT``, ``CLOCK_SKEW_LIMIT``)

Results
-------

The files in ``runs/flat_timing/`` are those of revision 1.3's closing build (run R32, commit 24a74b5), with
``core_clk`` at 833 ps, whose summary is:

.. code-block:: text

   corner  mode   setup_wns  hold_wns  edge_setup  inside_setup  edge_hold  inside_hold  result
   SS      func        9.47      6.37       46.11         35.43      61.94        19.17  pass
   SS      shift    6916.60      6.37     6930.15       9202.43      61.94        19.17  pass
   FF      func      114.97      4.47      139.14        294.53      32.63         5.75  pass
   FF      shift    7180.78      4.47     7180.78       9461.53      32.63         5.75  pass
   core_clk insertion 449.4 ps (SS), 258.8 ps (FF); skew 69.3 ps (SS), 38.6 ps (FF)

Release 1.0's closing run R21 (commit 480162d) had, at 1,000 ps:

.. code-block:: text

   corner  mode   setup_wns  hold_wns  edge_setup  inside_setup  edge_hold  inside_hold  result
   SS      func       53.50      7.31       81.49          53.5      85.89        19.95  pass
   SS      shift    6867.38      7.31     6867.38        9053.5      85.89        19.95  pass
   FF      func      241.34      6.04      254.09        431.16      45.46         6.04  pass
   FF      shift    7164.54      6.04     7164.54       9431.16      45.46         6.04  pass
   core_clk insertion 471.3 ps (SS), 270.1 ps (FF); skew 51.8 ps (SS), 28.4 ps (FF)

The tables below are of release 1.0's first whole run, on the top's final database written at 12:08 (netlist ``5cc6226991a7``, SPEF
``42bcd63b8d81``, the first 12 hex digits of their SHA-256) and the signed-off partition (netlist
``94758c688d2f``, SPEF ``3885bd8faeb4``). Slack is in ps. "Edge" paths pass a partition's pins, and "inside" paths
stay within one partition.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS
     - hold WNS / TNS
     - violating endpoints
     - setup edge / inside
     - hold edge / inside
     - run time
   * - SS, func
     - +46.01 / 0
     - +11.02 / 0
     - 0
     - +95.66 / +46.01
     - +75.44 / +16.18
     - 14 s
   * - SS, shift
     - +6891.43 / 0
     - +11.02 / 0
     - 0
     - +6891.43 / +9046.01
     - +75.44 / +16.18
     - 14 s
   * - FF, func
     - +250.44 / 0
     - +5.08 / 0
     - 0
     - +264.73 / +425.82
     - +37.60 / +5.08
     - 14 s
   * - FF, shift
     - +7137.81 / 0
     - +5.08 / 0
     - 0
     - +7137.81 / +9425.82
     - +37.60 / +5.08
     - 13 s

The worst setup path at SS runs inside every partition, from ``g_service_lane[3].stored_bank[1]`` to the write
data of ``g_bank[1].g_half[0].u_sram``. The worst hold path at SS is a pass-through input (``pt_in_data[52]`` to
its first station), and at FF a scan path inside the partitions, 0.4 ps above the partition's own sign-off figure
of +4.7 ps. The worst edge paths run from the partitions' output FIFOs into the response register: the head
select for setup, the head data for hold. Each partition gives the same inside figures, because they share one netlist and
one SPEF and their clock paths differ only above their pins.

.. list-table::
   :header-rows: 1

   * - group, arrival of ``core_clk`` (ps)
     - sinks
     - SS min / mean / max
     - FF min / mean / max
   * - flops of each partition
     - 8,191 each
     - 389.1 / 400.4 to 401.9 / 415.9
     - 228.7 / 234.8 to 235.6 / 245.7
   * - bank SRAMs of each partition
     - 8 each
     - 406.5 / 409.8 to 411.3 / 413.5
     - 240.9 / 243.9 to 244.7 / 246.0
   * - descriptor SRAMs
     - 2
     - 456.2 / 456.5 / 456.7
     - 249.2 / 249.4 / 249.5
   * - top flops, stations aside
     - 5,133
     - 398.9 / 413.7 / 446.5
     - 217.8 / 234.0 / 244.9
   * - pass-through stations
     - 530
     - 396.7 / 404.3 / 416.2
     - 223.4 / 227.4 / 230.5
   * - insertion (latest late arrival), skew
     - 38,461
     - 490.3, 67.7
     - 267.3, 31.7
   * - ``cfg_clk`` skew (informative)
     - 79
     - 7.4
     - 7.7

An arrival is the mean of the early and late arrival, so that the 5% derates do not count as skew. The insertion
is judged on the latest late arrival, with the derates. The skew at SS runs from a partition flop to the
descriptor SRAMs, which the top's tree clocks 43 ps after the mean of its flops. The partitions' flops arrive
about 10 ps before what the top's own clock report assumes (the pin arrival plus the published 195 ps at SS),
because the partition's tree is now 185 ps deep there.

The whole ``make flat-timing`` took 14 s with ``-j 4`` and ``make clock-report`` 12 s with ``-j 2``, each session
at about 1.4 GB. The five SPEF files are read in about 3 s (2.2 s for the four partition copies, 0.9 s for the
top's 149 MB).

Failures seen
-------------

Each check was made to fail on a bad input, on copies of the same final files. The lines are those of the
reports.

.. list-table::
   :header-rows: 1

   * - input
     - command
     - result
   * - missing SPEF
     - ``make flat-run-SS-func FLAT_PARTITION_SPEF=build/flat_timing/bad/none.spef``
     - ``missing input build/flat_timing/bad/none.spef``, exit 2
   * - top netlist without the input buffer ``input1607``
     - ``make flat-run-SS-func FLAT_TOP_NETLIST=build/flat_timing/bad/final_cell_removed.v``
     - ``constraint faults 1`` (``u_partition2/u_queue.g_entry[0].g_lane[6].stored_wdata[59]$_DFF_P_/SI``
       unconstrained), the SPEF's warnings on ``net1607``, ``result: FAIL: constraint faults``, exit 2
   * - top netlist with a cell of no library (``BUFx2_ASAP7_75t_X``)
     - ``make flat-run-SS-func FLAT_TOP_NETLIST=build/flat_timing/bad/final_unknown_cell.v``
     - ``the netlists do not link: a cell is in no library and no module``, exit 2
   * - top SPEF without its last 200 nets
     - ``make flat-run-SS-func FLAT_TOP_SPEF=build/flat_timing/bad/final_short.spef``
     - ``parasitics 200 loaded drivers unannotated``, ``result: FAIL: parasitics incomplete``, exit 2 (its slack
       was unchanged, which is why coverage is checked)
   * - tight limits
     - ``make clock-report CLOCK_INSERTION_LIMIT=450 CLOCK_SKEW_LIMIT=50``
     - SS ``result: FAIL: insertion over the limit, skew over the limit``, FF pass, exit 2

The timing check also failed on a real fault. On the top's final database of 11:35, both ``shift`` runs missed
setup by 1,797.56 ps (SS) and 1,670.76 ps (FF) on one path, from the ``cfg_clk`` field register
``u_control_cfg.u_field.data_out[28]`` through the descriptor write decode to ``req_ready``. The shift constraints
bounded the crossing at 1 ns, which is less than that output's 2.5 ns budget. The shift constraints were then
given a crossing bound of one shift period (10 ns), and the runs above pass with it.

The scripts were first tried on a stand-in top, a netlist and SPEF estimated from the global-routed top
(``FLAT_TOP=estimate``, ``scripts/estimated_views.tcl``). There hold failed at SS by up to 14.80 ps (16 endpoints,
pass-through inputs into their first stations), which the routed and repaired top no longer shows.

Open points
-----------

* The SPEF files are the flow's own extraction. The sign-off command extracts afresh, so its slack can differ by a
  few ps (the partition's inside hold at FF is +5.08 ps here, against +4.7 ps at its sign-off).
* The port reference flat is a partition flop (see above). The worst port path is a pass-through input with
  +11.02 ps of hold at SS, so the 9.9 ps difference between the two references matters there, and it is judged
  flat against the earlier edge.
* Hold is also checked at the scan inputs (``SI``) in ``func``, because the case analysis on ``scan_en`` does not
  remove those checks. The worst hold at FF is such a path.
* The SRAMs' views have no internal clock latency, so their insertion is the arrival at their ``clk`` pin.
* The reports read the files under ``build/flow`` while they may be rewritten by a running flow, which the
  checksums above make visible but do not prevent.
