export DESIGN_NAME = operand_store
export PLATFORM = asap7

TOP_FLOW = $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_ROOT = $(abspath $(TOP_FLOW)/../..)
PARTITION_RESULTS = $(PROJECT_ROOT)/build/flow/results/asap7/bank_partition/base

# inputs
# The partitions come as the abstract and slow-corner timing view of the placed bank_partition.
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/operand_store/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/operand_store.func.sdc
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PARTITION_RESULTS)/bank_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib $(PARTITION_RESULTS)/bank_partition_slow.lib

# floorplan
# Four 188.352 x 104.76 um partitions around a 90.18 um arm (334 rows) and an 11.97 um channel, inside a 1.08 um
# margin, give a die of 390.852 x 301.86 um (1.29:1). The core is a whole number of sites wide, 0.018 um wider than
# the partitions and the channel.
export DIE_AREA = 0 0 390.852 301.86
export CORE_AREA = 1.08 1.08 389.772 300.78
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pin_place.tcl

# placement
# Port buffers are LVT, to leave the SLVT share to timing repair.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# Repair after the tree waits for the SDC to be read against the built tree, since the port budgets follow it.
export SKIP_CTS_REPAIR_TIMING = 1

# routing
# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
