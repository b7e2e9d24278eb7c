R30: revision 1.2's layouts at 833 ps
=====================================

Revision 1.3 runs ``core_clk`` at 833 ps. Before any fix, the layouts of revision 1.2 (the build of run R28,
commit 8fae1fa, both levels' ``6_final`` files) were timed at that period with the constraints of commit bfc28b0,
which differ from revision 1.2's only in the core period, the crossing bound of one core period and the scan ports'
quarter of it (209 ps). The partition's port budgets were still those of 1,000 ps.

``make flat-paths FLAT_WORK=build/r30_paths`` (``scripts/flat_paths.tcl``, ``scripts/path_groups.py``) times the flat
design at SS in ``func`` as ``make flat-timing`` does, lists every setup end under 20 ps with its worst path, and
sorts the failing ends by path group. It took 21 s with 4 threads. The mean clock arrival at the flops, from which
the port budgets count, is 370.9 to 432.8 ps (early to late).

.. code-block:: text

   group                                              ends  worst ps  worst path
   descriptor SRAM into the error status                16    -112.8  u_descriptor.g_sram[1]...rd_out[0] -> u_control_core.error_status_warp[6]
   grant into the bank SRAMs and their gates          2052     -91.3  u_partition2/g_service_lane[4].stored_bank[0] -> ...g_bank[0].g_half[0].u_sram.u_macro/wd_in[5]
   response outputs                                    145     -74.2  u_merge.g_rsp_lane[5].u_rsp_lane.data_out[57] -> rsp_rdata[377]
   replay loop                                         156     -64.3  u_partition3/service_pending[15] -> u_partition3/service_pending[0]
   descriptor SRAM into the address stage               88     -63.3  u_descriptor.g_sram[1]...rd_out[0] -> u_address.u_d_header.data_out[21]
   pass-through                                         38     -59.0  pt_in_valid -> u_pass_through.g_first[1].u_data.u_gate.u_icg/ENA
   control port to req_ready                             1     -58.7  u_control_core.xack -> req_ready
   queue head into the conflict compare                612     -45.8  u_partition0/u_queue.count[1] -> ...g_pair[2].g_other[3].g_upper.stored_same_word
   arm crossing into the service register and queue     18     -35.0  u_address.g_d_lane[4].u_d_lane.data_out[64] -> u_partition1/...stored_same_word
   read return into the response register                4     -26.2  u_partition1/u_fifo.head_select[2][4] -> u_merge.g_rsp_lane[4].u_rsp_lane.data_out[28]
   request inputs                                       14     -25.5  req_valid -> u_input.g_in_lane[4].u_in_lane.u_gate.u_icg/ENA
   control port crossing                                 2     -24.6  u_control_cfg.u_field.data_out[34] -> u_control_core.u_accepted_counter.count[6]
   scan outputs                                          2     -24.0  u_partition2/u_queue.g_entry[0].g_lane[13].stored_wdata[2] -> scan_out[28]
   control port core side                                2      -3.5  u_control_core.xack -> u_control_core.u_accepted_counter.count[7]
   all                                                3150   (total -146,684 ps)

One path an end hides the paths that share an end, so the same run also gives the worst path through each
partition's pin groups. ``req_stall`` of ``u_partition1`` leaves its port buffer at 545.3 ps and misses
``req_ready`` by 34.0 ps. The request reaches ``u_partition1``'s ``req_row`` buffer at 938.0 ps, 538 ps after the
mean clock arrival, against the 600 ps that the partition's budget gave it at 1,000 ps, and its ``req_wdata`` at
1,005.4 ps. ``rsp_rdata`` leaves at 711.9 ps, ``rsp_valid`` at 590.7 ps, and ``rsp_pop`` arrives at 744.8 ps with
153.6 ps to spare.

Most of the shortfall is on paths that the flow never had to work on at 1,000 ps. The write data select into the
SRAMs' ``wd_in`` passes three repair buffers of 40 to 50 ps each, the response register drives ``rsp_rdata`` through
an HB1xp67 port buffer that hold repair placed (136 ps at SS), and the last link of a scan chain to ``scan_out``
passes two buffers of 100 and 146 ps. The structural groups are those that cross the arm. The control port's core
side, with ``xack`` and the error status, was placed at the east end beside the cfg side, 250 um from
``req_ready`` and from the address stage that feeds the error status. The request crosses the arm in 417 ps from
the dispatch register to ``u_partition1``'s pins.

Each level alone
----------------

The sign-off command's timing group on each level at 833 ps (``--only timing``, from copies of the configurations
that named SDC copies with the new period, the crossing bound of 833 ps and the scan ports still at 250 ps), in
``build/signoff/probe833_LEVEL``:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - level
     - item
     - worst
   * - ``bank_partition``
     - setup/func/SS
     - -153.7 ps, ``req_row[21]`` into ``stored_same_word``; 1,218 of 17,097 ends miss at the budgets of 1,000 ps
   * - ``bank_partition``
     - output_setup/func/SS
     - -101.7 ps, ``rsp_rdata[712]``; 1,026 of 1,034 ends miss
   * - ``operand_store``
     - setup/func/SS
     - -116.4 ps, descriptor SRAM into ``error_status_tag[4]``; 170 of 16,705 ends miss
   * - ``operand_store``
     - output_setup/func/SS
     - -11.0 ps, ``xack`` to ``req_ready``
   * - ``operand_store``
     - min_period/func/SS
     - -91.3 ps at each partition's ``core_clk`` pin: the partition's timing view gives a minimum period of 924 ps

Not run here: hold, which does not depend on the period, and the FF and TT corners of the flat design.
