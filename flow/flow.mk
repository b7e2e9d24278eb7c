FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 6
OPENROAD ?= openroad

# The platform sets its own list of barred cells after the design's settings, so this one goes on the command line.
# Scan flops may be resized, but stay LVT like the plain flops of synthesis, and the flow makes no plain flops,
# latches or clock gates of its own.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

# The top's hold repair may also take the platform's delay cells (HB1xp67 to HB4xp67), which *xp* bars with the
# other small cells. Most of its hold buffers sit behind input ports, where the fast corner asks for the most.
FLOW_DONT_USE_operand_store = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
  AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* \
  ICG* DFF* DHL* DLL* SDFL* SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL

flow_results = $(FLOW_WORK)/results/asap7/$(1)/base

# The synthesized netlist and the SDC are handed to the flow as its synthesis results, which the flow is told never
# to remake. A new netlist, SDC, setting or script removes the flow's own results, so that every stage is run again.
define flow_make
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set"; exit 1; }
	mkdir -p $(FLOW_WORK)
	$(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_WORK) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(or $(FLOW_DONT_USE_$(1)),$(FLOW_DONT_USE))' \
	  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc \
	  $(2)
endef

flow_scripts = $(wildcard $(FLOW_ROOT)/flow/$(1)/*) $(wildcard $(FLOW_ROOT)/flow/common/*) \
  $(wildcard $(FLOW_ROOT)/tools/layout_$(1).* $(FLOW_ROOT)/tools/layout_$(1)_*)

# inputs named as the including Makefile names them, so that its own rules can make them
flow_relative = $(patsubst $(CURDIR)/%,%,$(1))

# A level's stages are run again when the content of its inputs changes, not their dates: the stamp holds their
# checksums and is rewritten only when one differs. A new netlist, SDC, setting or script then removes the flow's
# own results, so that every stage is run again.
define flow_inputs
$(FLOW_WORK)/$(1).inputs: FORCE | $(call flow_relative,$(FLOW_ROOT)/build/synth/$(1)/synth.v)
	mkdir -p $$(@D)
	sha256sum $(call flow_relative,$(FLOW_ROOT)/build/synth/$(1)/synth.v $(FLOW_ROOT)/constraints/$(1).func.sdc \
	  $(call flow_scripts,$(1))) > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call flow_results,$(1))/1_2_yosys.v: $(FLOW_WORK)/$(1).inputs
	mkdir -p $$(dir $$@)
	rm -f $(call flow_results,$(1))/1_synth.* $(call flow_results,$(1))/[2-6]_*
	cp $(call flow_relative,$(FLOW_ROOT)/build/synth/$(1)/synth.v) $$@
	cp $(call flow_relative,$(FLOW_ROOT)/constraints/$(1).func.sdc) $(call flow_results,$(1))/1_2_yosys.sdc
	touch $$@

flow-inputs-$(1): $(call flow_results,$(1))/1_2_yosys.v
endef
$(eval $(call flow_inputs,bank_partition))
$(eval $(call flow_inputs,operand_store))

# stages
floorplan-%: flow-inputs-%
	$(call flow_make,$*,floorplan)

place-%: flow-inputs-%
	$(call flow_make,$*,place)

cts-%: flow-inputs-%
	$(call flow_make,$*,cts)

grt-%: flow-inputs-%
	$(call flow_make,$*,grt)

route-%: flow-inputs-%
	$(call flow_make,$*,route)

final-%: flow-inputs-%
	$(call flow_make,$*,finish)

# The top reads the routed partition's abstract and timing views. With PARTITION_VIEWS set to a folder that holds
# copies of them, it reads those and leaves the partition alone.
ifeq ($(PARTITION_VIEWS),)
place-operand_store cts-operand_store grt-operand_store floorplan-operand_store: views-bank_partition
endif


# views of the routed partition for the top, one corner a session
views_make = $(call flow_make,bank_partition,run RUN_SCRIPT=$(FLOW_ROOT)/flow/bank_partition/write_views.tcl \
  RUN_LOG_NAME_STEM=views_$(1) CORNER=$(1))

views-bank_partition: final-bank_partition
	$(call views_make,WC)
	$(call views_make,TC)
	$(call views_make,BC)

# layouts as DEF, for the sign-off command's early checks and for pictures
LAYOUT_STAGE ?= 3_place
PICTURE_NAME ?= $(LAYOUT_STAGE)

def-%:
	$(call flow_make,$*,$(LAYOUT_STAGE).odb.def)

picture-%: def-%
	QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$*/config.mk WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  NUM_CORES=$(FLOW_CORES) RUN_LOG_NAME_STEM=picture_$(LAYOUT_STAGE) \
	  PICTURE_DEF=$(call flow_results,$*)/$(LAYOUT_STAGE).odb.def \
	  PICTURE_PNG=$(call flow_results,$*)/$(PICTURE_NAME).png \
	  run RUN_SCRIPT=$(FLOW_ROOT)/scripts/layout_picture.tcl

.NOTINTERMEDIATE: $(FLOW_WORK)/bank_partition.inputs $(FLOW_WORK)/operand_store.inputs
.PHONY: flow-inputs-bank_partition flow-inputs-operand_store views-bank_partition

# the placed database against the rules that stop the flow
place-check-%: place-%
	$(call flow_make,$*,run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/placement_checks.tcl RUN_LOG_NAME_STEM=placement_checks)
