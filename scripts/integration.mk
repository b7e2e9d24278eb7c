# figures of the integration notes, generated from both levels' final layouts, their sign-off runs and the flat
# clock report; included by the Makefile at the project root after tools/flat_timing.mk

INTEGRATION_FIGURES ?= doc/integration_figures.rst
INTEGRATION_PYTHON ?= python3
INTEGRATION_LEVELS = operand_store bank_partition

# The sign-off runs must be whole runs, or at least clocks, power and ir, of the same layouts.
INTEGRATION_SIGNOFF_operand_store ?= build/signoff/operand_store
INTEGRATION_SIGNOFF_bank_partition ?= build/signoff/bank_partition
INTEGRATION_DEF_operand_store ?= $(call flow_results,operand_store)/6_final.def
INTEGRATION_DEF_bank_partition ?= $(call flow_results,bank_partition)/6_final.def

# The constraints must be those that the sign-off runs judged, and the clock report reads them too.
INTEGRATION_SDC_DIR ?= $(FLAT_SDC_DIR)

integration_options = \
  $(foreach level,$(INTEGRATION_LEVELS),--def $(level)=$(INTEGRATION_DEF_$(level)) \
    --signoff $(level)=$(INTEGRATION_SIGNOFF_$(level)) --limits $(level)=signoff/$(level).limits.toml \
    --scan $(level)=$(call flow_results,$(level))/scan_chains.txt \
    $(foreach mode,func shift,--sdc $(level):$(mode)=$(INTEGRATION_SDC_DIR)/$(level).$(mode).sdc)) \
  $(foreach corner,$(FLAT_CORNERS),--clock-report $(corner)=$(FLAT_WORK)/clock_$(corner).txt) \
  $(foreach corner,$(INTEGRATION_CORNERS),--libraries $(corner)=$(FLAT_WORK)/libraries_$(corner).txt) \
  --top-config flow/operand_store/config.mk --top-rtl rtl/operand_store.sv

# The timing views are also written at TT, whose conditions the notes give beside those of SS and FF.
INTEGRATION_CORNERS = SS TT FF
flat_library_set_TT = TC

integration-figures:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory clock-report $(FLAT_WORK)/libraries_TT.txt FLAT_SDC_DIR=$(INTEGRATION_SDC_DIR) \
	  && $(INTEGRATION_PYTHON) scripts/integration_figures.py $(integration_options) --target integration-figures \
	    --out $(INTEGRATION_FIGURES) \
	  || { echo "make integration-figures failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
	echo "make integration-figures took $$(( $$(date +%s) - start )) s"

.PHONY: integration-figures

# Each bad input must stop the generator, with its own message: a line that the clock report cannot hold, an SDC
# command that it does not know, constraints that the sign-off run did not judge, a scan record one flop short, a
# sign-off run of another layout, and a missing run.
INTEGRATION_FAULTS ?= build/integration_faults
integration_sdc = $(INTEGRATION_SDC_DIR)/operand_store.func.sdc
integration_other_sdc = $(INTEGRATION_FAULTS)/other_constraints/operand_store.func.sdc
integration_scan = $(call flow_results,operand_store)/scan_chains.txt
integration_run = $(INTEGRATION_SIGNOFF_operand_store)

# arguments: name, input, its bad copy, text of the message
integration_fault = $(INTEGRATION_PYTHON) scripts/integration_figures.py $(subst $(2),$(3),$(integration_options)) \
  --target integration-figures --out $(INTEGRATION_FAULTS)/figures.rst > $(INTEGRATION_FAULTS)/$(1).log 2>&1 \
  && { echo "not stopped: $(1)"; exit 1; } || { grep -q '$(4)' $(INTEGRATION_FAULTS)/$(1).log \
  || { echo "stopped for another reason: $(1): $$(tail -n 1 $(INTEGRATION_FAULTS)/$(1).log)"; exit 1; }; } \
  && echo "stopped: $(1): $$(tail -n 1 $(INTEGRATION_FAULTS)/$(1).log)"

integration-figures-faults:
	rm -rf $(INTEGRATION_FAULTS)
	mkdir -p $(addprefix $(INTEGRATION_FAULTS)/,other_layout no_run other_constraints)
	{ cat $(FLAT_WORK)/clock_SS.txt; echo "core_clk insertion rose"; } > $(INTEGRATION_FAULTS)/clock_SS.txt
	{ cat $(integration_sdc); echo "set_input_transition 20 [all_inputs]"; } > $(INTEGRATION_FAULTS)/operand_store.func.sdc
	{ cat $(integration_sdc); echo "# edited after the run"; } > $(integration_other_sdc)
	sed '$$d' $(integration_scan) > $(INTEGRATION_FAULTS)/scan_chains.txt
	sed 's/"[0-9a-f]\{64\}"/"$(shell printf '0%.0s' $$(seq 64))"/g' $(integration_run)/report.json \
	  > $(INTEGRATION_FAULTS)/other_layout/report.json
	$(call integration_fault,clock_report,$(FLAT_WORK)/clock_SS.txt,$(INTEGRATION_FAULTS)/clock_SS.txt,unparsed line)
	$(call integration_fault,sdc,$(integration_sdc),$(INTEGRATION_FAULTS)/operand_store.func.sdc,unsupported command)
	$(call integration_fault,other_constraints,$(integration_sdc),$(integration_other_sdc),not the func constraints)
	$(call integration_fault,scan,$(integration_scan),$(INTEGRATION_FAULTS)/scan_chains.txt,flops for a length)
	$(call integration_fault,other_layout,$(integration_run),$(INTEGRATION_FAULTS)/other_layout,another layout)
	$(call integration_fault,no_run,$(integration_run),$(INTEGRATION_FAULTS)/no_run,missing sign-off report)

.PHONY: integration-figures-faults
