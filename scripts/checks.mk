# hold-buffer and SLVT shares of each level and of the flat design, the partition's starting utilization, the
# placed cells by class and the spare clusters, read from the final layouts; included by the Makefile at the
# project root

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
SPARE_CLUSTER = flow/common/spare_cluster.txt
CLASSES_NETLIST_bank_partition ?= $(call shares_results,bank_partition)/1_2_yosys.v
CLASSES_NETLIST_operand_store ?= $(call shares_results,operand_store)/1_2_yosys.v

$(addprefix cell-classes-,$(SHARES_LEVELS)): cell-classes-%:
	python3 scripts/cell_classes.py $* $(SHARES_DEF_$*) --netlist $(CLASSES_NETLIST_$*) $(CLASSES_OPTIONS_$*) \
	  $(addprefix --lef ,$(SHARES_LEFS_$*)) --spare-cluster $(SPARE_CLUSTER) --out $(SHARES_DIR)/cell_classes_$*.txt

# spare clusters of the final layouts, and the top's also flat with the partition's layout opened in each copy
SPARE_REACH_UM ?= 25
SPARE_CHAINS_bank_partition ?= $(call shares_results,bank_partition)/scan_chains.txt
SPARE_CHAINS_operand_store ?= $(call shares_results,operand_store)/scan_chains.txt
SPARE_FLAT_operand_store = --partition bank_partition $(SHARES_DEF_bank_partition) $(CLASSES_NETLIST_bank_partition)

$(addprefix spare-check-,$(SHARES_LEVELS)): spare-check-%:
	python3 scripts/spare_check.py $* $(SHARES_DEF_$*) --netlist $(CLASSES_NETLIST_$*) \
	  $(addprefix --lef ,$(SHARES_LEFS_$*)) --spare-cluster $(SPARE_CLUSTER) --scan-chains $(SPARE_CHAINS_$*) \
	  $(SPARE_FLAT_$*) --reach $(SPARE_REACH_UM) --out $(SHARES_DIR)/spare_check_$*.txt

# The bound is on every placed cell of the flat block, the four partitions and the top, so that no buffer escapes it
# by its class. A miss is open only while signoff/pending holds a row with the key placed_cells_flat. Revision 1.3
# may spend on the 1.2 GHz grade at most the cells that revision 1.2 recovered, back to revision 1.1's count.
PLACED_CELLS_FLAT_MAX ?= 163945

cell-bound: $(addprefix cell-classes-,$(SHARES_LEVELS))
	python3 scripts/cell_bound.py --partition $(SHARES_DIR)/cell_classes_bank_partition.txt \
	  --top $(SHARES_DIR)/cell_classes_operand_store.txt --top-def $(SHARES_DEF_operand_store) \
	  --max $(PLACED_CELLS_FLAT_MAX) --pending signoff/pending --out $(SHARES_DIR)/placed_cells_flat.txt

cell-classes: cell-bound

shares-check: $(addprefix cell-shares-,$(SHARES_LEVELS)) utilization-bank_partition

.PHONY: $(addprefix cell-shares-,$(SHARES_LEVELS)) utilization-bank_partition shares-check \
  $(addprefix cell-classes-,$(SHARES_LEVELS)) cell-classes cell-bound $(addprefix spare-check-,$(SHARES_LEVELS))

# static drop of the top with each partition's current where its own analysis draws it
# The sign-off command loads a macro at the mean place of its pin shapes, which sets a partition's whole current on
# the middles of its M6 straps. This check spreads it over the straps as the partition's own run found it, and
# each descriptor SRAM's evenly along its rails, on the layout, power and resistances of the sign-off run.
IR_DIR ?= build/ir
IR_SIGNOFF_TOP ?= build/signoff/operand_store
IR_SIGNOFF_PARTITION ?= build/signoff/bank_partition
IR_LIMIT_PCT ?= 1.5
IR_LOAD ?= spread
# Sheet resistances are the extraction settings' ohms per um at each layer's least width, with M8 and M9 at M7's,
# and cut resistances are per cut, as the sign-off run takes them.
IR_OHMS = M1=1.268,M2=0.832,M3=0.654,M4=0.487,M5=0.463,M6=0.380,M7=0.401,M8=0.401,M9=0.401,V1=17.2,V2=17.2,V3=17.2,V4=11.8,V5=11.8,V6=8.2,V7=8.2,V8=6.3
IR_NETS = VDD VSS
ir_volts_VDD = 0.7
ir_volts_VSS = 0

$(addprefix ir-,$(IR_NETS)): ir-%:
	mkdir -p $(IR_DIR)/$(IR_LOAD)
	rm -f $(IR_DIR)/$(IR_LOAD)/$*.summary.txt
	IR_NET=$* IR_OUT=$(IR_DIR)/$(IR_LOAD) IR_LOAD=$(IR_LOAD) IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_OHMS=$(IR_OHMS) \
	  IR_SUPPLY_V=$(ir_volts_VDD) \
	  IR_LAYOUT=$(IR_SIGNOFF_TOP)/layout/final.odb IR_POWER=$(IR_SIGNOFF_TOP)/power/instances.tsv \
	  IR_PARTITION_REPORT=$(IR_SIGNOFF_PARTITION)/report.json IR_PARTITION_IR=$(IR_SIGNOFF_PARTITION)/ir \
	  IR_MACRO_MW="fakeram7_64x28 1.0" IR_SPREAD_MACROS=fakeram7_64x28 \
	  $(OPENROAD) -no_splash -no_init -threads 1 -exit scripts/ir_spread.tcl > $(IR_DIR)/$(IR_LOAD)/$*.log 2>&1; \
	  status=$$?; \
	  test -s $(IR_DIR)/$(IR_LOAD)/$*.summary.txt || { tail -n 20 $(IR_DIR)/$(IR_LOAD)/$*.log; exit 1; }; \
	  cat $(IR_DIR)/$(IR_LOAD)/$*.summary.txt; \
	  python3 scripts/ir_summary.py $(IR_DIR)/$(IR_LOAD) --net $* --volts $(ir_volts_$*) \
	    --def $(IR_SIGNOFF_TOP)/layout/final.def --ohms $(IR_OHMS) --pin-width M6=0.288 --pin-width M4=0.096 \
	    --partition-size 188.352,104.76 --out $(IR_DIR)/$(IR_LOAD)/$*.layers.txt > /dev/null || exit 1; \
	  exit $$status

ir-check: $(addprefix ir-,$(IR_NETS))

.PHONY: $(addprefix ir-,$(IR_NETS)) ir-check
