# hand-off views written in laypnr sessions, one level, corner and mode a session; included by the Makefile at the
# project root, with scripts/handoff.mk, which holds the rest of make handoff

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 3

# the kit's library set of each corner
handoff_kit_SS = WC
handoff_kit_TT = TC
handoff_kit_FF = BC
handoff_flow_value = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk print-$(2) | sed -n 's/^$(2): //p'

# The kit's cells come first, because they set the session's units and the SRAM views are in ns. The SRAMs have
# typical views only, which every corner reads, and the top reads the partition's view of the same corner.
# arguments: level, corner, the other libraries' commands, their count
define handoff_libraries
	mkdir -p $(@D)
	{ $(call handoff_flow_value,$(1),$(handoff_kit_$(2))_NLDM_LIB_FILES); $(3); } | tr ' ' '\n' | sed '/^$$/d' > $@.new
	test $$(wc -l < $@.new) -eq $(4) || { echo "expected $(4) libraries at $(2):"; cat $@.new; exit 1; }
	for library in $$(cat $@.new); do test -f $$library || { echo "missing library $$library"; exit 1; }; done
	mv $@.new $@
endef

$(HANDOFF_WORK)/libraries_bank_partition_%.txt:
	$(call handoff_libraries,bank_partition,$*,$(call handoff_flow_value,bank_partition,ADDITIONAL_LIBS),16)

$(HANDOFF_WORK)/libraries_operand_store_%.txt:
	$(call handoff_libraries,operand_store,$*,$(call handoff_flow_value,operand_store,DESCRIPTOR_LIB); \
	  echo $(HANDOFF_DIR)/bank_partition/bank_partition_$*.lib,17)

# arguments: level, corner
handoff_libraries_of = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_LIBS="$$(cat $(HANDOFF_WORK)/libraries_$(1)_$(2).txt)"
handoff_session = $(call handoff_libraries_of,$(1),$(2)) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_ODB=$(call handoff_results,$(1))/6_final.odb HANDOFF_SPEF=$(call handoff_results,$(1))/6_final.spef

# arguments: script, log
handoff_run = laypnr -exit $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# netlist with supply pins of each level, and the top's abstract
handoff-netlist-%:
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_ODB=$(call handoff_results,$*)/6_final.odb \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$*/$*.pg.v $(if $(filter operand_store,$*),HANDOFF_LEF=$(HANDOFF_DIR)/$*/$*.lef) \
	  $(call handoff_run,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist_$*.log)

# timing view of the top at one corner; the partition's views are copied from its layout results
handoff-liberty-%: $(HANDOFF_WORK)/libraries_operand_store_%.txt
	$(call handoff_session,operand_store,$*) HANDOFF_SDC=constraints/operand_store.func.sdc \
	  HANDOFF_OUT=$(HANDOFF_DIR)/operand_store/operand_store_$*.lib \
	  $(call handoff_run,scripts/handoff_liberty.tcl,$(HANDOFF_WORK)/liberty_operand_store_$*.log)

# A mode's SDC at one corner: one session writes it from the project's constraints on the final database, a fresh
# one reads it alone with the hand-off netlist and parasitics, and the two sessions' slacks are compared.
# A reader's warning in the second means that part of the file matched nothing, so it fails the run. Only the one
# that says no LEF was read, and the top's note on the partitions' tied scan enables, are expected.
# arguments: level, mode, corner, SDC, name of the results
define handoff_sdc_check
	$(call handoff_libraries_of,$(1),$(3)) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  HANDOFF_SPEF=$(call handoff_spef,$(1)) HANDOFF_SDC=$(4) HANDOFF_FIGURES=$(HANDOFF_WORK)/$(5).alone.txt \
	  $(call handoff_run,scripts/handoff_sdc_check.tcl,$(HANDOFF_WORK)/$(5).check.log)
	python3 scripts/handoff_sdc_compare.py --name "$(1) $(2) $(3)" --sdc $(4) \
	  --source $(HANDOFF_WORK)/$(1)_$(2)_$(3).source.txt --standalone $(HANDOFF_WORK)/$(5).alone.txt \
	  --warnings $(HANDOFF_WORK)/$(5).check.log --expected-warnings LPN-0068,STA-3793 \
	  --out $(HANDOFF_WORK)/$(5).compare.txt --row $(HANDOFF_WORK)/$(5).row
endef

handoff_level = $(word 1,$(subst -, ,$*))
handoff_mode = $(word 2,$(subst -, ,$*))
handoff_corner = $(word 3,$(subst -, ,$*))
handoff_name = $(handoff_level)_$(handoff_mode)_$(handoff_corner)
handoff_sdc = $(HANDOFF_DIR)/$(handoff_level)/$(handoff_name).sdc

handoff-sdc-run-%:
	rm -f $(HANDOFF_WORK)/$(handoff_name).row
	$(call handoff_session,$(handoff_level),$(handoff_corner)) HANDOFF_MODE=$(handoff_mode) \
	  HANDOFF_SOURCE_FIGURES=$(HANDOFF_WORK)/$(handoff_name).source.txt \
	  HANDOFF_OUT=$(handoff_sdc) \
	  $(call handoff_run,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(handoff_name).write.log)
	$(call handoff_sdc_check,$(handoff_level),$(handoff_mode),$(handoff_corner),$(handoff_sdc),$(handoff_name))

# bad inputs of the check, each of which must fail it: the partition's SDC as the timer wrote it, with its
# reference pins, the resolved one without its input delays, and the resolved one with every output's
# reconvergence credit taken off again
handoff-sdc-fault-reference:
	$(call handoff_sdc_check,bank_partition,func,SS,$(HANDOFF_WORK)/bank_partition_func_SS.written.sdc,fault_reference)

handoff-sdc-fault-inputs:
	grep -v '^set_input_delay' $(HANDOFF_DIR)/bank_partition/bank_partition_func_SS.sdc > $(HANDOFF_WORK)/fault_inputs.sdc
	$(call handoff_sdc_check,bank_partition,func,SS,$(HANDOFF_WORK)/fault_inputs.sdc,fault_inputs)

handoff-sdc-fault-credit:
	awk 'FNR == NR { if ($$1 == "credit") credit[$$2 " " $$3] = $$4; next } \
	  /^set_output_delay/ && match($$0, /get_ports \{[^}]*\}/) { \
	    side = / -max / ? "max" : "min"; port = substr($$0, RSTART + 11, RLENGTH - 12); \
	    $$2 = sprintf("%.4f", $$2 + credit[port " " side]) } 1' \
	  $(HANDOFF_WORK)/bank_partition_func_SS.source.txt $(HANDOFF_DIR)/bank_partition/bank_partition_func_SS.sdc \
	  > $(HANDOFF_WORK)/fault_credit.sdc
	$(call handoff_sdc_check,bank_partition,func,SS,$(HANDOFF_WORK)/fault_credit.sdc,fault_credit)

.PHONY: handoff-sdc-fault-reference handoff-sdc-fault-inputs handoff-sdc-fault-credit
