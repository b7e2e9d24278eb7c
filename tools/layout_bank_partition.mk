# router settings of the partition, which its layout configuration includes

# Hold repair after the tree and at global route mends only the ends that miss. The clock tree hook sources the
# file ahead of its repair, and the global route hook sources it before it holds the cells to their Vt.
export HOLD_REPAIR_TCL = $(PROJECT_ROOT)/tools/layout_bank_partition_repair.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/bank_partition/grt_pre.tcl
