R10: top to GDS, repair on the routed database
==============================================

The top of R9's third run was taken through detailed routing, fill and the final report
(``make final-operand_store``, 8 cores, about eight minutes from the netlist). Detailed routing ended with no
violation. Extracted, hold at FF fell to -10.8 ps (TNS -76 ps), because the routed clock and data wires differ from
the global-route estimates. The routed database is therefore extracted and repaired once inside the routing stage
(``flow/operand_store/eco.tcl``): new hold buffers are placed among locked cells, only the nets whose pins they
change lose their wires, and the router completes them. The final report of the flow stopped at first on the
supply mesh (M8 and M9 have no resistance in the platform), which now takes the extraction rules' sheet values.

Sign-off's timing group on that layout failed three items:

.. code-block:: text

   fail SS: 1024 of 35799 loaded nets have no or partial parasitics (unrouted or open?): _21272__east, ...
   fail output_setup/shift/SS: -1.7992 ns (at least 0), u_control_cfg.u_field.data_out[28]$_DFF_P_/QN to req_ready
   fail hold/func/FF: -0.000237 ns (at least 0), cfg_wdata[25] to u_control_cfg.u_field.data_out[25]$_DFF_P_/D

* The split merge named each east OR2 and its output net alike, which hides a net's parasitics from the SPEF
  reader. The nets are now named ``*_east_pair``.
* In shift, the crossing from the cfg-domain field registers through the descriptor-write decode into
  ``req_ready`` had the functional 1 ns bound, less than the 2.5 ns output budget of the shift mode. With
  ``scan_en`` held every crossing register loads from its chain, so the shift SDC now bounds crossings by one
  shift period.
* Sign-off takes each corner's own mean clock arrival for the port budgets, where the flow has one reference pin
  for both corners, so a control input met hold by 3.1 ps in the flow and missed by 0.2 ps at sign-off. The
  routed database now reads the SDC again against its extracted tree and is repaired to 8 ps.

.. list-table::
   :header-rows: 1

   * - figure, final
     - first route
     - after the fixes
   * - setup WNS at SS, flow / sign-off (ps)
     - +53.4 / -
     - +53.4 / +60.1
   * - hold WNS at FF, flow / sign-off (ps)
     - +3.1 / -0.2
     - +2.7 / +5.2
   * - repair on the routed database
     - 32 hold buffers, 64 nets
     - 181 hold buffers, 362 nets
   * - detailed route violations
     - 0
     - 0
   * - hold buffers, share of cell area
     - 5.65%
     - 5.85%
   * - cells, cell area (um²)
     - 29,862, 4,207
     - 30,011, 4,216

Sign-off's ``--only timing`` on the second layout (commit eac0dca): parasitics, electrical, slack (36 of 36
items), corners, clocks, constrained, exceptions and sdc all pass. The flat checks of the same layout are in
``flat_timing.rst``, and the scan shift through all 40 chains in ``scan_shift.rst``.
