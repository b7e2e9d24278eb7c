FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 6
OPENROAD ?= openroad

# The platform sets its own list of barred cells after the design's settings, so this one goes on the command line.
# Scan flops may be resized, but stay LVT like the plain flops of synthesis, and the flow makes no plain flops,
# latches or clock gates of its own.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

flow_results = $(FLOW_WORK)/results/asap7/$(1)/base

# The synthesized netlist and the SDC are handed to the flow as its synthesis results, which the flow is told never
# to remake. A new netlist, SDC, setting or script removes the flow's own results, so that every stage is run again.
define flow_make
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	mkdir -p $(FLOW_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc \
	  $(2)
endef

flow_scripts = $(wildcard $(FLOW_ROOT)/flow/$(1)/*) $(wildcard $(FLOW_ROOT)/flow/common/*)

# inputs named as the including Makefile names them, so that its own rules can make them
flow_relative = $(patsubst $(CURDIR)/%,%,$(1))

define flow_inputs
$(call flow_results,$(1))/1_2_yosys.v: $(call flow_relative,$(FLOW_ROOT)/build/synth/$(1)/synth.v) $(call flow_scripts,$(1))
	mkdir -p $$(dir $$@)
	rm -f $(call flow_results,$(1))/1_synth.* $(call flow_results,$(1))/[2-6]_*
	cp $$< $$@
	touch $$@

$(call flow_results,$(1))/1_2_yosys.sdc: $(call flow_relative,$(FLOW_ROOT)/constraints/$(1).func.sdc)
	mkdir -p $$(dir $$@)
	rm -f $(call flow_results,$(1))/1_synth.* $(call flow_results,$(1))/[2-6]_*
	cp $$< $$@

flow-inputs-$(1): $(call flow_results,$(1))/1_2_yosys.v $(call flow_results,$(1))/1_2_yosys.sdc
endef

$(eval $(call flow_inputs,bank_partition))
$(eval $(call flow_inputs,operand_store))

# stages
floorplan-%: flow-inputs-%
	$(call flow_make,$*,floorplan)

place-%: flow-inputs-%
	$(call flow_make,$*,place)

grt-%: flow-inputs-%
	$(call flow_make,$*,grt)

# The top reads the partition's views, written from its placement at the slow corner.
place-operand_store grt-operand_store floorplan-operand_store: abstract-bank_partition

abstract-bank_partition: place-bank_partition
	$(call flow_make,bank_partition,run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract ABSTRACT_SOURCE=3_place)

# layouts as DEF, for the sign-off command's early checks and for pictures
LAYOUT_STAGE ?= 3_place

def-%:
	$(call flow_make,$*,$(LAYOUT_STAGE).odb.def)

picture-%: def-%
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$*/config.mk WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  NUM_CORES=$(FLOW_CORES) RUN_LOG_NAME_STEM=picture_$(LAYOUT_STAGE) \
	  PICTURE_DEF=$(call flow_results,$*)/$(LAYOUT_STAGE).odb.def \
	  PICTURE_PNG=$(call flow_results,$*)/$(LAYOUT_STAGE).png \
	  run RUN_SCRIPT=$(FLOW_ROOT)/scripts/layout_picture.tcl

.PHONY: flow-inputs-bank_partition flow-inputs-operand_store abstract-bank_partition
