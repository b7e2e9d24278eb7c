# revision 1.1 as an ECO on the routed release-1.0 top, included by the Makefile at the project root after
# scripts/eco.mk

COUNTERS_START = $(call flow_results,operand_store)
COUNTERS_RESULTS = $(FLOW_WORK)/results/asap7/operand_store/counters
COUNTERS_PATCH = build/eco/layout_patch
FLOW_DONT_USE_operand_store_counters = $(FLOW_DONT_USE_operand_store)

# the new logic alone, synthesized with the project's cells and register policy, as Tcl data for the ECO script
$(COUNTERS_PATCH).inputs: FORCE | $(ECO_COPY)/applied
	mkdir -p $(@D)
	sha256sum tools/eco_patch_synth.tcl flow/operand_store_counters/patch.sdc eco/request_counters/layout_patch.sv \
	  scripts/patch_cells.py $(addprefix $(ECO_COPY)/rtl/,operand_store_pkg.sv request_events.sv request_counter.sv) \
	  > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COUNTERS_PATCH)/patch_cells.tcl: $(COUNTERS_PATCH).inputs
	rm -rf $(@D)
	mkdir -p $(@D)
	gatesyn tools/eco_patch_synth.tcl "$(addprefix $(ECO_COPY)/rtl/,operand_store_pkg.sv request_events.sv \
	  request_counter.sv) eco/request_counters/layout_patch.sv" flow/operand_store_counters/patch.sdc $(@D) \
	  $(SYNTH_THREADS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(@D)/synth.log
	python3 scripts/patch_cells.py $(@D)/patch.v --prefix counters_ --out $@

# The ECO is run again when the content of the start, the patch or a script changes. Its script writes the filled
# database, and the flow's final report and GDS merge take it from there.
$(FLOW_WORK)/operand_store_counters.inputs: FORCE | $(COUNTERS_PATCH)/patch_cells.tcl
	mkdir -p $(@D)
	sha256sum $(COUNTERS_PATCH)/patch_cells.tcl $(addprefix $(COUNTERS_START)/,6_final.odb 6_final.sdc scan_chains.txt) \
	  tools/counters_layout.mk $(call flow_scripts,operand_store_counters) $(call flow_scripts,operand_store) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

counters_make = $(call flow_make,operand_store_counters,FLOW_VARIANT=counters $(1))

$(COUNTERS_RESULTS)/6_final.odb: $(FLOW_WORK)/operand_store_counters.inputs
	rm -rf $(COUNTERS_RESULTS)
	mkdir -p $(COUNTERS_RESULTS)
	cp $(COUNTERS_START)/6_final.odb $(COUNTERS_RESULTS)/6_0_start.odb
	cp $(COUNTERS_START)/6_final.sdc $(COUNTERS_RESULTS)/6_0_start.sdc
	$(call counters_make,run RUN_SCRIPT=$(FLOW_ROOT)/flow/operand_store_counters/eco.tcl RUN_LOG_NAME_STEM=6_0_eco)
	cp $(COUNTERS_RESULTS)/6_0_start.sdc $(COUNTERS_RESULTS)/6_1_fill.sdc
	cp $(COUNTERS_RESULTS)/6_0_start.sdc $(COUNTERS_RESULTS)/6_final.sdc
	$(call counters_make,do-6_report do-gds)

final-operand_store_counters: final-operand_store
	$(MAKE) --no-print-directory $(COUNTERS_RESULTS)/6_final.odb

.NOTINTERMEDIATE: $(COUNTERS_PATCH).inputs $(COUNTERS_PATCH)/patch_cells.tcl $(FLOW_WORK)/operand_store_counters.inputs
.PHONY: final-operand_store_counters
