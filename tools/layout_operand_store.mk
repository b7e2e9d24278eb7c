# router settings of the top level, which its layout configuration includes

# Repairs leave alone the nets into and over the partitions where no limit asks for a change, from the floorplan on.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/tools/layout_operand_store.tcl

# Hold repair after the tree and at global route mends only the ends that miss. The clock tree step sources the
# file itself, ahead of its repair, and global route takes it as its first hook.
export HOLD_REPAIR_TCL = $(PROJECT_ROOT)/tools/layout_operand_store_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HOLD_REPAIR_TCL)

# Setup repair goes on past the worst end and closes the ends within reach.
export PNR_CLOSE_REACHABLE = 1
