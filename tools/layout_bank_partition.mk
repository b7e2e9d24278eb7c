# router settings of the partition, which its layout configuration includes

# Hold repair after the tree and at global route mends only the ends that miss. The clock tree hook sources the
# file ahead of its repair, and global route takes it as its first hook.
export HOLD_REPAIR_TCL = $(PROJECT_ROOT)/tools/layout_bank_partition_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(HOLD_REPAIR_TCL)
