# hold-buffer and SLVT shares of each level and of the flat design, the partition's starting utilization and the
# placed cells by class, read from the final layouts; included by the Makefile at the project root

SHARES_DIR ?= build/shares
SHARES_FLOW ?= $(or $(FLOW_WORK),build/flow)
shares_results = $(SHARES_FLOW)/results/asap7/$(1)/base

SHARES_DEF_bank_partition ?= $(call shares_results,bank_partition)/6_final.def
SHARES_DEF_operand_store ?= $(call shares_results,operand_store)/6_final.def

# cell sizes
SHARES_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
SHARES_LEFS_bank_partition = $(foreach vt,L R SL,$(SHARES_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SHARES_KIT_LEF)/fakeram_256x64.lef
SHARES_LEFS_operand_store = $(SHARES_LEFS_bank_partition) $(SHARES_KIT_LEF)/fakeram7_64x28.lef \
  $(call shares_results,bank_partition)/bank_partition.lef

# The top's figures are also given flat, with every placed partition opened into the cells of its own layout.
SHARES_PARTITIONS_operand_store = --partition bank_partition=$(SHARES_DEF_bank_partition)

# the specification's limits
HOLD_AREA_LIMIT_PCT ?= 10
SLVT_CELL_LIMIT_PCT ?= 28

SHARES_LEVELS = bank_partition operand_store

$(addprefix cell-shares-,$(SHARES_LEVELS)): cell-shares-%:
	python3 scripts/cell_shares.py $* $(SHARES_DEF_$*) $(addprefix --lef ,$(SHARES_LEFS_$*)) \
	  $(SHARES_PARTITIONS_$*) --hold-limit $(HOLD_AREA_LIMIT_PCT) --slvt-limit $(SLVT_CELL_LIMIT_PCT) \
	  --out $(SHARES_DIR)/cell_shares_$*.txt

# The outline moves in steps of 1.728 um in width, 0.9 points of utilization, so the start can lie up to half a
# step from the plan's figure.
UTILIZATION_START_PCT ?= 54
UTILIZATION_TOLERANCE ?= 0.5
UTILIZATION_NETLIST_bank_partition ?= $(call shares_results,bank_partition)/1_2_yosys.v

utilization-bank_partition:
	python3 scripts/utilization.py bank_partition --netlist $(UTILIZATION_NETLIST_bank_partition) \
	  --def $(SHARES_DEF_bank_partition) --config flow/bank_partition/config.mk \
	  $(addprefix --lef ,$(SHARES_LEFS_bank_partition)) --start $(UTILIZATION_START_PCT) \
	  --tolerance $(UTILIZATION_TOLERANCE) --out $(SHARES_DIR)/utilization_bank_partition.txt

# placed cells by class, checked against the netlist that each layout started from
CLASSES_NETLIST_bank_partition ?= $(call shares_results,bank_partition)/1_2_yosys.v
CLASSES_NETLIST_operand_store ?= $(call shares_results,operand_store)/1_2_yosys.v

$(addprefix cell-classes-,$(SHARES_LEVELS)): cell-classes-%:
	python3 scripts/cell_classes.py $* $(SHARES_DEF_$*) --netlist $(CLASSES_NETLIST_$*) \
	  $(addprefix --lef ,$(SHARES_LEFS_$*)) --out $(SHARES_DIR)/cell_classes_$*.txt

cell-classes: $(addprefix cell-classes-,$(SHARES_LEVELS))

shares-check: $(addprefix cell-shares-,$(SHARES_LEVELS)) utilization-bank_partition

.PHONY: $(addprefix cell-shares-,$(SHARES_LEVELS)) utilization-bank_partition shares-check \
  $(addprefix cell-classes-,$(SHARES_LEVELS)) cell-classes
