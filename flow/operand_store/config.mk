export DESIGN_NAME = operand_store
export PLATFORM = asap7

TOP_FLOW = $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_ROOT = $(abspath $(TOP_FLOW)/../..)
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/results/asap7/bank_partition/base

include $(PROJECT_ROOT)/tools/layout_operand_store.mk

# inputs
# The partitions come as the abstract and the timing views of the routed bank_partition, whose clock tree path arcs
# give its insertion delay, so that the tree drives each partition's clock pin early by that much.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/operand_store/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/operand_store.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
DESCRIPTOR_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PARTITION_VIEWS)/bank_partition.lef
export ADDITIONAL_LIBS = $(DESCRIPTOR_LIB) $(PARTITION_VIEWS)/bank_partition_SS.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds

# corners
# The descriptor SRAM has a typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DESCRIPTOR_LIB) $(PARTITION_VIEWS)/bank_partition_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DESCRIPTOR_LIB) $(PARTITION_VIEWS)/bank_partition_FF.lib

# floorplan
# Four 188.352 x 104.76 um partitions around a 90.18 um arm (334 rows) and an 11.97 um channel, inside a 1.08 um
# margin, give a die of 390.852 x 301.86 um (1.29:1). The core is a whole number of sites wide, 0.018 um wider than
# the partitions and the channel.
export DIE_AREA = 0 0 390.852 301.86
export CORE_AREA = 1.08 1.08 389.772 300.78
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl

# spare cells
# The grid is the partition's. The vertical channel keeps the pass-through stations and repeaters, and the handshake
# region its three flops, so both stay clear of clusters. The channel's cells between the partitions are left out of
# the reach, those where it crosses the arm are not. Revision 1.3's arm cells all lay within 23.1 um of the clusters
# that this gives.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/spare_cells.tcl
export SPARE_PITCH_UM = 22
export SPARE_REACH_UM = 24
export SPARE_KEEPOUTS_UM = 190.404 0 200.448 301.86
export SPARE_UNCOVERED_UM = 191.484 0 199.368 105.84 191.484 196.02 199.368 301.86

# placement
# Port buffers are LVT, to leave the SLVT share to timing repair.
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L
export BUFFER_PORTS_ARGS = -buffer_cell $(PORT_BUFFER_CELL)
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize_pre.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/revision_pairs.tcl

# arm repeaters
# Timing-driven placement buffers the request and read-data bits while its cells are still heaped, and the repairs
# after it add inverter pairs of their own, so a request tree carried about five cells. Before slew and load repair
# each such bit gets a planned chain instead. Segments of 150 um keep the slew on the placement estimate mostly
# under 200 ps with BUFx6f, and a segment above that stays open to the repairs. The others are kept through the
# repair after the tree and opened for the repairs on global routes, where one of them read 324 ps against the
# 320 ps limit.
export ARM_SEGMENT_UM = 150
export ARM_SLEW_PS = 200

# clock tree
# Repair after the tree waits for POST_CTS_TCL, which reads the SDC again against the built tree, since the port
# budgets follow it. PARTITION_INSERTION is the mean insertion delay of the partition's flops by corner, which the
# clock reports add to the arrival at its clock pin.
# The tree builder spends skew on the slack of the request paths unless a limit bounds it. Unbounded, it clocked
# the south-east partition 90 ps before the west ones, and the sinks spread over 136 ps at global route.
# The delay cells that hold repair may take are kept out of the tree: given the choice, the builder put seven
# HB1xp67 on branches, one of them ahead of a descriptor SRAM's clock with 110 ps of delay and 188 ps of slew.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
  BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS = -buf_list "$(CTS_BUF_LIST)" -max_skew 40
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export TOP_SDC = $(SDC_FILE)
export PARTITION_INSERTION ?= slow 195 fast 115

# repair
# Hold is repaired to 3 ps beyond the 8 ps uncertainty, at the ends that miss only (see the router's settings):
# padding the ends that met took the hold buffers over a tenth of the cell area, most of them behind the request
# inputs.
export HOLD_SLACK_MARGIN = 3

# routing
# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/eco.tcl
export ECO_HOLD_SLACK_MARGIN = 8
# Setup keeps a margin there too. Without one, hold padding on the pass-through inputs took their setup slack to
# +0.1 ps at SS, since the repair pads hold until setup has nothing left.
export ECO_SETUP_SLACK_MARGIN = 8
# The pass-through inputs are timed from each corner's own mean clock arrival after the tree and in the routed
# repair, as sign-off times them, with 2 ps more hold for the register that it picks near the mean.
export PASS_HOLD_MARGIN = 2

# final
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_post.tcl
