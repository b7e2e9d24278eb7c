# hand-off views of both levels in build/handoff, from their final layouts; included by the Makefile at the project
# root after tools/handoff.mk, which holds the views that need the layout tool

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LEVELS = bank_partition operand_store
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_LAYER_NAMES ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# layout variant of both levels and the revision that it builds
handoff_variant_bank_partition = base
handoff_variant_operand_store = base
handoff_revision_base = revision 1.4
handoff_results = $(dir $(call flow_results,$(1)))$(handoff_variant_$(1))
handoff_revision = $(handoff_revision_$(handoff_variant_$(1)))

# The kit has one extraction corner, a single model in its one rules file, so each level has one SPEF, named for
# the rules, which every timing corner reads.
HANDOFF_EXTRACTION = rcx_patterns
handoff_spef = $(HANDOFF_DIR)/$(1)/$(1)_$(HANDOFF_EXTRACTION).spef

# the final layouts, and the partition's abstract and timing views, which the top's layout reads as well
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),\
    $(addprefix $(call handoff_results,$(level))/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef)) \
  $(call handoff_results,bank_partition)/bank_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_results,bank_partition)/bank_partition_$(corner).lib)

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-copy \
	  && $(MAKE) --no-print-directory handoff-gds handoff-netlists handoff-liberty handoff-sdc handoff-spares \
	  && $(MAKE) --no-print-directory handoff-manifest \
	  || { echo "make handoff failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "make handoff took $$(( $$(date +%s) - start )) s"

# The netlist and the parasitics are those that the layout tool wrote at the end of each flow.
handoff_copy_level = cp $(call handoff_results,$(1))/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v \
  && cp $(call handoff_results,$(1))/6_final.spef $(call handoff_spef,$(1))

# A level extracted with other rules, or rules of several models, needs a SPEF of each corner.
# arguments: rules file
handoff_extraction_check = test "$$(basename "$(1)" .rules)" = $(HANDOFF_EXTRACTION) \
  && test "$$(grep -c '^DensityModel' "$(1)")" -eq 1 \
  || { echo "$(1): not the one extraction corner of $(HANDOFF_EXTRACTION).rules"; exit 1; }

handoff-copy:
	for input in $(HANDOFF_INPUTS); do test -s $$input || { echo "missing $$input: make signoff builds it"; exit 1; }; done
	for level in $(HANDOFF_LEVELS); do \
	  rules=$$($(call handoff_flow_value,$$level,RCX_RULES)); \
	  $(call handoff_extraction_check,$$rules); \
	done
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS))
	cp $(call handoff_results,bank_partition)/6_final.gds $(HANDOFF_DIR)/bank_partition/bank_partition.gds
	$(call handoff_copy_level,bank_partition)
	$(call handoff_copy_level,operand_store)
	cp $(call handoff_results,bank_partition)/bank_partition.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_results,bank_partition)/bank_partition_$(corner).lib) \
	  $(HANDOFF_DIR)/bank_partition/

# cell hierarchy and layers of each GDS
# The kit's SRAMs have an abstract only, so their cells are empty, as in the flow's own merge.
HANDOFF_GDS_OPTIONS = --empty 'fakeram*' --layer-names $(HANDOFF_LAYER_NAMES)
HANDOFF_GDS_bank_partition = --top bank_partition --expect fakeram_256x64=8
HANDOFF_GDS_operand_store = --top operand_store --expect bank_partition=4 --expect bank_partition/fakeram_256x64=8 \
  --expect fakeram_256x64=32 --expect fakeram7_64x28=2 \
  --block bank_partition=$(HANDOFF_DIR)/bank_partition/bank_partition.gds

# The flow's GDS of the top holds the partitions, but its merge added the partition's copy of every cell that both
# levels use (the kit's cells and vias) to the top's own, so each of those holds its shapes twice. The top's hand-off
# GDS keeps one copy.
handoff-gds-operand_store: handoff-merge-operand_store

handoff-merge-operand_store:
	$(HANDOFF_PYTHON) scripts/handoff_gds.py merge $(call handoff_results,operand_store)/6_final.gds \
	  --block bank_partition=$(HANDOFF_DIR)/bank_partition/bank_partition.gds --out $(HANDOFF_DIR)/operand_store/operand_store.gds

handoff-gds-%:
	$(HANDOFF_PYTHON) scripts/handoff_gds.py list $(HANDOFF_DIR)/$*/$*.gds $(HANDOFF_GDS_$*) $(HANDOFF_GDS_OPTIONS) \
	  --out $(HANDOFF_DIR)/$*/$*_gds.txt

handoff-gds: $(addprefix handoff-gds-,$(HANDOFF_LEVELS))

handoff-netlists: $(addprefix handoff-netlist-,$(HANDOFF_LEVELS))

# timing views, each of its own corner
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)

handoff-liberty-check-%:
	python3 scripts/handoff_liberty_check.py $* $(call handoff_views,$*) --out $(HANDOFF_DIR)/$*/$*_liberty.txt

handoff-liberty: $(addprefix handoff-liberty-,$(HANDOFF_CORNERS))
	$(MAKE) --no-print-directory $(addprefix handoff-liberty-check-,$(HANDOFF_LEVELS))

# Every SDC run goes on when another fails, so that each level's summary shows them all; the target then fails.
HANDOFF_SDC_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))

handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/libraries_$(level)_$(corner).txt))
	$(MAKE) --no-print-directory -k $(addprefix handoff-sdc-run-,$(HANDOFF_SDC_RUNS)); status=$$?; \
	for level in $(HANDOFF_LEVELS); do \
	  { echo "$$level: each SDC read alone against the project's constraints, slack in ps (written by make handoff)"; \
	    { echo run setup_source setup_alone hold_source hold_alone port_setup_loss port_hold_loss result; \
	      for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	        run=$${level}_$${mode}_$$corner; cat $(HANDOFF_WORK)/$$run.row 2>/dev/null || echo "$$run - - - - - - missing"; \
	      done; done; } | awk '{ printf "%-24s", $$1; for (i = 2; i <= NF; i++) printf "%16s", $$i; print "" }' | sed 's/ *$$//'; \
	  } > $(HANDOFF_DIR)/$$level/$${level}_sdc.txt; \
	  cat $(HANDOFF_DIR)/$$level/$${level}_sdc.txt; \
	done; exit $$status

# spare clusters and revision bit cells of each level, with their places and nets, for a metal ECO
HANDOFF_CELL_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_SPARES_operand_store = --revision-bits 8 --block bank_partition

handoff-spares-%:
	python3 scripts/spare_table.py $* $(call handoff_results,$*)/6_final.def $(addprefix --lef ,$(HANDOFF_CELL_LEFS)) \
	  --spare-cluster $(SPARE_CLUSTER) $(HANDOFF_SPARES_$*) --out $(HANDOFF_DIR)/$*/$*_spares.rst

handoff-spares: $(addprefix handoff-spares-,$(HANDOFF_LEVELS))

spare-tables: handoff-spares

# size, checksum and revision of every file of the hand-off
handoff_release = $(lastword $(call handoff_revision,$(1)))

handoff-manifest:
	cd $(HANDOFF_DIR) && { \
	  echo "# sha256, bytes, revision and path of every file (written by make handoff)"; \
	  $(foreach level,$(HANDOFF_LEVELS),\
	    echo "# $(level): $(call handoff_revision,$(level)), layout $(call flow_relative,$(call handoff_results,$(level)))";) \
	  echo "# parasitics: one SPEF a level, the kit's one extraction corner ($(HANDOFF_EXTRACTION).rules), for every corner"; \
	  find . -type f ! -name manifest.txt | sed 's|^\./||' | sort | while read -r file; do \
	    case $$file in $(foreach level,$(HANDOFF_LEVELS),($(level)/*) release=$(call handoff_release,$(level));;) \
	      (*) release=-;; esac; \
	    echo "$$(sha256sum "$$file" | cut -d ' ' -f 1) $$(stat -c %s "$$file") $$release $$file"; \
	  done | awk '{ printf "%s %12d %4s %s\n", $$1, $$2, $$3, $$4 }'; \
	} > manifest.txt
	cat $(HANDOFF_DIR)/manifest.txt

# Each check must fail on a bad input: extraction rules of two corners, a partition GDS short of one SRAM, the
# flow's own GDS of the top, the partition's SDC as the timer wrote it, without its input delays and with every
# output's clock credit added back, and a fast view that carries the slow clock-to-output.
HANDOFF_FAULT = $(HANDOFF_WORK)/fault

handoff-faults:
	mkdir -p $(HANDOFF_FAULT)
	rules=$$($(call handoff_flow_value,operand_store,RCX_RULES)); \
	{ cat $$rules; printf 'DensityModel 1\nEND DensityModel 1\n'; } > $(HANDOFF_FAULT)/$(HANDOFF_EXTRACTION).rules
	if ( $(call handoff_extraction_check,$(HANDOFF_FAULT)/$(HANDOFF_EXTRACTION).rules) ); then \
	  echo "rules of two corners passed"; exit 1; fi
	if $(HANDOFF_PYTHON) scripts/handoff_gds.py list $(call handoff_results,operand_store)/6_final.gds \
	  $(HANDOFF_GDS_operand_store) $(HANDOFF_GDS_OPTIONS) --out $(HANDOFF_FAULT)/operand_store_gds.txt; then \
	  echo "the flow's GDS of the top passed"; exit 1; fi
	grep -q 'bank_partition differs from' $(HANDOFF_FAULT)/operand_store_gds.txt
	$(HANDOFF_PYTHON) scripts/handoff_gds.py fault $(HANDOFF_DIR)/bank_partition/bank_partition.gds \
	  --remove fakeram_256x64 --out $(HANDOFF_FAULT)/bank_partition.gds
	if $(HANDOFF_PYTHON) scripts/handoff_gds.py list $(HANDOFF_FAULT)/bank_partition.gds $(HANDOFF_GDS_bank_partition) \
	  $(HANDOFF_GDS_OPTIONS) --out $(HANDOFF_FAULT)/bank_partition_gds.txt; then echo "the faulty GDS passed"; exit 1; fi
	grep -q 'fakeram_256x64: 7 instances, not 8' $(HANDOFF_FAULT)/bank_partition_gds.txt
	if $(MAKE) --no-print-directory handoff-sdc-fault-reference; then echo "the unresolved SDC passed"; exit 1; fi
	grep -q 'is not standalone: -reference_pin' $(HANDOFF_WORK)/fault_reference.compare.txt
	if $(MAKE) --no-print-directory handoff-sdc-fault-inputs; then echo "the SDC without input delays passed"; exit 1; fi
	grep -q 'is timed in one session only' $(HANDOFF_WORK)/fault_inputs.compare.txt
	if $(MAKE) --no-print-directory handoff-sdc-fault-credit; then echo "the SDC without its credits passed"; exit 1; fi
	grep -q 'hold slack .* ps against' $(HANDOFF_WORK)/fault_credit.compare.txt
	sed -e 's/^library (bank_partition_SS)/library (bank_partition_FF)/' -e 's/nom_voltage : 0.63;/nom_voltage : 0.77;/' \
	  $(HANDOFF_DIR)/bank_partition/bank_partition_SS.lib > $(HANDOFF_FAULT)/bank_partition_FF.lib
	if python3 scripts/handoff_liberty_check.py bank_partition \
	  --view SS=$(HANDOFF_DIR)/bank_partition/bank_partition_SS.lib \
	  --view TT=$(HANDOFF_DIR)/bank_partition/bank_partition_TT.lib --view FF=$(HANDOFF_FAULT)/bank_partition_FF.lib \
	  --out $(HANDOFF_FAULT)/bank_partition_liberty.txt; then echo "the slow view as the fast one passed"; exit 1; fi
	grep -q 'outputs no faster at FF than at TT' $(HANDOFF_FAULT)/bank_partition_liberty.txt
	@echo "every check failed on its bad input, as it must"

.PHONY: handoff handoff-copy handoff-merge-operand_store handoff-gds handoff-netlists handoff-liberty handoff-sdc \
  handoff-spares spare-tables handoff-manifest handoff-faults
