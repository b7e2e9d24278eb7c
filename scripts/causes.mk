# hold and setup repair buffers by cause and workload power by group, read from the final layouts, the flow's
# parasitics and the sign-off runs; included by the Makefile at the project root

CAUSES_DIR ?= build/causes
CAUSES_FLOW ?= $(or $(FLOW_WORK),build/flow)
CAUSES_SIGNOFF ?= build/signoff
CAUSES_THREADS ?= 3
CAUSES_MODES = func shift
causes_results = $(CAUSES_FLOW)/results/asap7/$(1)/base

CAUSES_LEVELS = bank_partition operand_store
CAUSES_DEF_bank_partition ?= $(call causes_results,bank_partition)/6_final.def
CAUSES_DEF_operand_store ?= $(call causes_results,operand_store)/6_final.def
CAUSES_POWER_RUN_bank_partition ?= $(CAUSES_SIGNOFF)/bank_partition
CAUSES_POWER_RUN_operand_store ?= $(CAUSES_SIGNOFF)/operand_store

# cell sizes and output pins
CAUSES_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CAUSES_LEFS_bank_partition = $(foreach vt,L R SL,$(CAUSES_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CAUSES_KIT_LEF)/fakeram_256x64.lef
CAUSES_LEFS_operand_store = $(CAUSES_LEFS_bank_partition) $(CAUSES_KIT_LEF)/fakeram7_64x28.lef \
  $(call causes_results,bank_partition)/bank_partition.lef

# The top counts each partition with the power_mw of the partition's own run, which the composition must give back.
causes_partition_mw = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
  $(CAUSES_POWER_RUN_bank_partition)/report.json)
CAUSES_POWER_OPTIONS_operand_store = --partition-mw $(causes_partition_mw)

causes_classify = python3 scripts/layout_causes.py $(1) --def $(CAUSES_DEF_$(1)) \
  $(addprefix --lef ,$(CAUSES_LEFS_$(1)))

# Hold chains are also counted against the margin of the level's routed hold repair.
causes_margin = $(shell sed -n 's/^export ECO_HOLD_SLACK_MARGIN = //p' flow/$(1)/config.mk)

# chains and repaired nets first, then their timing (hold at FF in each mode, setup at SS), then the tables with
# the power run
$(addprefix layout-causes-,$(CAUSES_LEVELS)): layout-causes-%:
	mkdir -p $(CAUSES_DIR)
	rm -f $(CAUSES_DIR)/$*.txt $(CAUSES_DIR)/$*_chains.tsv $(CAUSES_DIR)/$*_groups.tsv
	$(call causes_classify,$*) --chains $(CAUSES_DIR)/$*_chains.tsv --groups $(CAUSES_DIR)/$*_groups.tsv \
	  --out $(CAUSES_DIR)/$*_chains.txt > /dev/null || { cat $(CAUSES_DIR)/$*_chains.txt; exit 1; }
	$(MAKE) --no-print-directory $(foreach mode,$(CAUSES_MODES),causes-hold-$*-$(mode)) causes-setup-$*-func
	$(call causes_classify,$*) $(foreach mode,$(CAUSES_MODES),--timing $(CAUSES_DIR)/$*_$(mode)_hold.tsv) \
	  --setup-timing $(CAUSES_DIR)/$*_func_setup.tsv --margin $(call causes_margin,$*) \
	  --instances $(CAUSES_POWER_RUN_$*)/power/instances.tsv --report $(CAUSES_POWER_RUN_$*)/report.json \
	  --limits signoff/$*.limits.toml $(CAUSES_POWER_OPTIONS_$*) --out $(CAUSES_DIR)/$*.txt

layout-causes: $(addprefix layout-causes-,$(CAUSES_LEVELS))

.PHONY: layout-causes $(addprefix layout-causes-,$(CAUSES_LEVELS))
