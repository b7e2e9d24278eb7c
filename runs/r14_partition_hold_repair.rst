R14: partition hold repair at the ends that miss
=================================================

The partition's final layout of run R5 holds 5,001 hold buffers, 6.86% of its cell area. At global route the
stock repair added 923 of them for 131 ends that missed, because it also pads ends that already meet the
margin, for the wires to come. The top no longer does this (run R9). The partition now uses the same repair:
after the tree and at global route only the ends under ``HOLD_SLACK_MARGIN`` (5 ps) are repaired, and the routed
database is extracted and repaired once more inside the routing stage (``flow/bank_partition/eco.tcl``, to
``ECO_HOLD_SLACK_MARGIN``).

Each run went from the synthesized netlist, identical to that of R5, to the final report (``make
final-bank_partition FLOW_CORES=6``, three to four minutes). The first run used the settings before this change and gave
R5's final DEF again, byte for byte, so R8's sign-off figures stand for it.

Left unpadded, the ends reached routing right at the margin, and hold at FF ended at -0.8 ps (TNS -0.9 ps) in the
final report. The repair on the routed database takes it back:

.. code-block:: text

   worst slack min -2.3
   repair_timing -setup_margin 0 -hold_margin 5.5 -repair_tns 100 -hold_missed_only -verbose
   [INFO RSZ-0046] Found 167 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 163 hold buffers.
   routed database repair: 322 nets routed again

A repair to 8 ps, the top's value, took 1,549 buffers instead, and 5,208 in all, so the margin of the routed
repair is held close to what sign-off needs. At 5.5 ps the timing group of the sign-off command read hold
+4.67 ps at FF, 0.8 ps below the flow and just under R8's +4.70 ps, and setup +19.8 ps at SS against R8's
+31.6 ps. The worst setup path ran from ``req_row[85]`` into a conflict compare flop: global route's setup repair
had ended at +12.4 ps, where it ended at +17.0 ps with the padded hold. A setup margin of 12 ps after the tree and
at global route (``SETUP_SLACK_MARGIN``) and a routed repair to 6 ps give the committed settings.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - stock repair (R5, R8)
     - missed only, routed repair to 5.5 ps
     - committed: setup margin 12 ps, routed repair to 6 ps
   * - hold buffers after the tree, share of cell area
     - 4,078, 5.65%
     - 3,238, 4.60%
     - 3,194, 4.51%
   * - hold repair at global route
     - 131 ends, 923 buffers
     - 414 ends, 421 buffers
     - 528 ends, 512 buffers
   * - hold buffers at global route, share
     - 5,001, 6.86%
     - 3,659, 5.08%
     - 3,706, 5.14%
   * - WNS / TNS at SS, global route (ps)
     - +16.9 / 0
     - +12.3 / 0
     - +21.0 / 0
   * - hold at FF, global route (ps)
     - +5.3
     - +5.1
     - +5.0
   * - overflow at global route, first route in parentheses
     - 108 (112)
     - 114 (119)
     - 78 (100)
   * - repair on the routed database
     - -
     - 167 ends, 163 buffers, 322 nets
     - 274 ends, 282 buffers, 560 nets
   * - detailed route violations
     - 0
     - 0
     - 0
   * - hold buffers, final, share
     - 5,001, 6.86%
     - 3,822, 5.24%
     - 3,988, 5.41%
   * - WNS / TNS at SS, final (ps)
     - +24.8 / 0
     - +13.6 / 0
     - +25.0 / 0
   * - hold at FF, final (ps)
     - +5.1
     - +5.5
     - +6.0
   * - cells, cell area (um²)
     - 33,927, 5,681.7
     - 32,973, 5,596.1
     - 33,298, 5,619.4
   * - sign-off setup at SS, hold at FF, both modes (ps)
     - +31.6, +4.7
     - +19.8, +4.67
     - +31.7, +4.9

.. code-block:: text

   PASS  parasitics 3 of 3, electrical 13 of 13, slack 36 of 36, corners 11 of 11
   PASS  exceptions 3 of 3, clocks 10 of 10, constrained 19 of 19, sdc 20 of 20
   figures: period_ns=1 setup_slack_ns=0.031674 hold_slack_ns=0.0049 timed_endpoints=36246

With the committed settings the partition has 1,013 fewer hold buffers (3,988, 5.41% of the cell area, against
5,001 and 6.86%) and 62 um² less cell area, and sign-off reads setup and hold at least as good as R8's. The worst
setup path is again an input into a conflict compare flop (``req_row[45]``), and the worst hold path a scan step
between two flops.

The stage reports time the functional mode alone. Sign-off gives the same worst hold in ``func`` and ``shift``.
The figures of the last two columns come from ``signoff run signoff/bank_partition.toml --only timing -j 4``, in
``build/signoff/bp_timing_1`` and ``build/signoff/bp_timing_2``.

Not checked: the whole sign-off run, the views for the top (``make views-bank_partition``), the top against them,
and flat timing, where hold inside a partition is 4 to 6 ps worse than alone.
