export DESIGN_NAME = bank_partition
export PLATFORM = asap7

PARTITION_FLOW = $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_ROOT = $(abspath $(PARTITION_FLOW)/../..)

include $(PROJECT_ROOT)/tools/layout_bank_partition.mk

# inputs
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/bank_partition/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/bank_partition.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
# The SRAM has a typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PARTITION_FLOW)/parasitics.tcl

# floorplan
# The core holds 54% of the SRAMs' 5,618 um2 and about 4,660 um2 of cells (synthesis plus the scan flops), 19,000
# um2. Its width and height give the top die its ratio of 1.3 around a 90 um arm and a 12 um channel.
# The width is a multiple of 1.728 um, the common pitch of the sites and of the M3 to M6 tracks, so mirrored copies
# stay on the top's tracks. The height is a whole number of row pairs that leaves the SRAMs, flush with the top of
# the core, on the M4 track grid.
export DIE_AREA = 0 0 188.352 104.76
export CORE_AREA = 1.08 1.08 187.272 103.68
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PARTITION_FLOW)/tapcell.tcl
export PDN_TCL = $(PARTITION_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PARTITION_FLOW)/pin_place.tcl

# spare cells
# Clusters stand on a staggered grid of 22 um, which puts every row within 22 um of one (Manhattan), and any place
# left farther than 24 um takes one more. The 16 rows along the pin edge hold the port buffers and the hold-padded
# input paths, so clusters keep 4.32 um away from it.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/spare_cells.tcl
export SPARE_PITCH_UM = 22
export SPARE_REACH_UM = 24
export SPARE_KEEPOUTS_UM = 0 0 188.352 4.32

# placement
# Port buffers are LVT, to leave the SLVT share to timing repair.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PARTITION_FLOW)/scan_enable_free.tcl

# clock tree
# The partition builds its own tree of BUFx12f (LVT). Each SRAM is clocked through its own clock gate, behind which
# the tree builder balances it with the flops. Repair waits for POST_CTS_TCL, which reads the SDC again against the
# built tree, because the port budgets follow it.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# The tree builder spends skew on the slack of the paths that it times unless a limit bounds it. Without one the
# flops' clock arrivals spread over 38 ps at the slow corner after routing, against 25 ps with this limit.
export CTS_ARGS = -buf_list $(CTS_BUF_LIST) -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PARTITION_FLOW)/cts_post.tcl
export PARTITION_SDC = $(SDC_FILE)

# repair
# Hold is repaired at the fast corner to 5 ps beyond the 8 ps uncertainty, at the ends that miss only (see the
# router's settings). A margin of 10 ps took 6,000 hold buffers after the tree, against 3,700 at 5 ps, most of them
# on the scan paths.
export HOLD_SLACK_MARGIN = 5

# Without a setup margin the worst input path into the conflict compare ended 11 ps shorter once hold was no longer
# padded (13.6 ps at the final report, 19.8 ps at sign-off). The margin after the tree and at global route keeps the
# final setup slack where it was.
export SETUP_SLACK_MARGIN = 12

# Slews met their limit on the estimates by a few picoseconds and missed it by up to 10 ps once routed, so repair
# keeps a tenth of the limit in hand.
export SLEW_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(PARTITION_FLOW)/grt_post.tcl

# The routed database is repaired to 6 ps, because sign-off read hold 0.8 ps below the flow at a margin of 5.5 ps,
# and the partition must keep the 4.7 ps that it had before the ends that meet were left unpadded.
export POST_DETAIL_ROUTE_TCL = $(PARTITION_FLOW)/eco.tcl
export ECO_HOLD_SLACK_MARGIN = 6
# Setup keeps a margin there too: the hold buffers of this repair and the routes of their nets took an input path
# into the conflict compare 2.7 ps under 0 once the database was routed again with a setup margin of 0.
export ECO_SETUP_SLACK_MARGIN = 8

# antennas
# ASAP7 has no antenna rules, so one round each finds nothing and costs little.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# final
export POST_FINAL_REPORT_TCL = $(PARTITION_FLOW)/final_post.tcl
