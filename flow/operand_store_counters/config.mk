# revision 1.1: the routed release-1.0 top with the request counters, made by an ECO on its database
# Every setting of the top is kept. Its hooks are release 1.0's, and the ECO's own script runs in their place.
include $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/../operand_store/config.mk
TOP_FLOW = $(abspath $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/../operand_store)
export TOP_FLOW_START = $(TOP_FLOW)

# inputs of the ECO
# START_RESULTS holds the routed release-1.0 top and its scan chains, PATCH_CELLS the new cells as Tcl data.
START_RESULTS ?= $(PROJECT_ROOT)/build/flow/results/asap7/operand_store/base
export SCAN_CHAINS_START = $(START_RESULTS)/scan_chains.txt
export PATCH_CELLS ?= $(PROJECT_ROOT)/build/eco/layout_patch/patch_cells.tcl

# A copy of the tree's leaf buffer for each group of up to 16 new flops, and its delay at the slow corner with
# that load, by which its input is chosen earlier than the leaf's flops.
export COUNTERS_CLOCK_BUFFER = BUFx4f_ASAP7_75t_R
export COUNTERS_CLOCK_BUFFER_DELAY = 45
