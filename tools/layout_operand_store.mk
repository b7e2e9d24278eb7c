# router settings of the top level, which its layout configuration includes

# Repairs leave alone the nets into and over the partitions where no limit asks for a change, from the floorplan on.
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/tools/layout_operand_store.tcl
