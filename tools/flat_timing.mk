# flat timing of both levels and the clock report, run in laypnr; included by the Makefile at the project root

FLAT_WORK ?= build/flat_timing
FLAT_THREADS ?= 4
FLAT_CORNERS = SS FF
FLAT_MODES = func shift
FLAT_SDC_DIR ?= constraints
CLOCK_INSERTION_LIMIT ?= 600
CLOCK_SKEW_LIMIT ?= 100

# Both levels' final netlists and extracted parasitics. Until the top is routed, FLAT_TOP=estimate takes a netlist
# and parasitics estimated from a global-routed top (FLAT_ESTIMATE_ODB) instead.
FLAT_PARTITION_NETLIST ?= $(call flow_results,bank_partition)/6_final.v
FLAT_PARTITION_SPEF ?= $(call flow_results,bank_partition)/6_final.spef
FLAT_ESTIMATE_ODB ?= $(call flow_results,operand_store)/5_1_grt.odb
ifeq ($(FLAT_TOP),estimate)
FLAT_TOP_NETLIST ?= $(FLAT_WORK)/estimate/operand_store.v
FLAT_TOP_SPEF ?= $(FLAT_WORK)/estimate/operand_store.spef
else
FLAT_TOP_NETLIST ?= $(call flow_results,operand_store)/6_final.v
FLAT_TOP_SPEF ?= $(call flow_results,operand_store)/6_final.spef
endif
FLAT_INPUTS = $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
FLAT_MADE_INPUTS = $(FLAT_WORK)/libraries_SS.txt $(FLAT_WORK)/libraries_FF.txt \
  $(if $(filter estimate,$(FLAT_TOP)),$(FLAT_WORK)/estimate/operand_store.v)
flat_inputs_check = for input in $(FLAT_INPUTS); do test -s $$input || { echo "missing input $$input"; exit 1; }; done

# The libraries are those that the layout configurations list: the kit's cells of one corner (WC for SS, BC for
# FF) and both SRAMs' typical views.
flat_library_set_SS = WC
flat_library_set_FF = BC
flat_flow_value = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  print-$(2) | sed -n 's/^$(2): //p'

$(FLAT_WORK)/libraries_%.txt: flow/operand_store/config.mk flow/bank_partition/config.mk
	mkdir -p $(@D)
	{ $(call flat_flow_value,operand_store,$(flat_library_set_$*)_NLDM_LIB_FILES); \
	  $(call flat_flow_value,bank_partition,ADDITIONAL_LIBS); \
	  $(call flat_flow_value,operand_store,DESCRIPTOR_LIB); } | tr ' ' '\n' | sed '/^$$/d' > $@.new
	test $$(wc -l < $@.new) -eq 17 || { echo "expected 17 libraries at $*:"; cat $@.new; exit 1; }
	for library in $$(cat $@.new); do test -f $$library || { echo "missing library $$library"; exit 1; }; done
	mv $@.new $@

# the stand-in top, from a copy of the layout so that a running flow cannot change it under the session
$(FLAT_WORK)/estimate/operand_store.spef: $(FLAT_WORK)/estimate/operand_store.v

$(FLAT_WORK)/estimate/operand_store.v: $(FLAT_ESTIMATE_ODB) $(FLAT_WORK)/libraries_SS.txt scripts/estimated_views.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(FLAT_ESTIMATE_ODB) $(@D)/layout.odb
	VIEWS_THREADS=$(FLAT_THREADS) VIEWS_LIBS="$$(cat $(FLAT_WORK)/libraries_SS.txt)" VIEWS_ODB=$(@D)/layout.odb \
	  VIEWS_PREFIX=$(@D)/operand_store PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  laypnr -exit scripts/estimated_views.tcl > $(@D)/views.log 2>&1 || { tail -5 $(@D)/views.log; exit 1; }
	rm $(@D)/layout.odb

# one session for each corner and mode
flat_corner = $(word 1,$(subst -, ,$*))
flat_mode = $(word 2,$(subst -, ,$*))
flat_session = FLAT_THREADS=$(FLAT_THREADS) FLAT_CORNER=$(flat_corner) FLAT_MODE=$(1) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
  FLAT_LIBS="$$(cat $(FLAT_WORK)/libraries_$(flat_corner).txt)" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF)

# A reader's warning means that part of an input was dropped (a SPEF net without its pin, a cell that is in no
# library), so it fails the run. Only the one that says no LEF was read is expected.
flat_warnings = warnings=$$(grep -h '^\[\(WARNING\|ERROR\)' $(1).log | grep -v 'LPN-0068'); \
  if [ -n "$$warnings" ]; then \
    { echo; echo "$$warnings"; echo "result: FAIL: warnings of the readers"; } | tee -a $(1).txt; \
    sed -i 's/ pass$$/ FAIL/' $(1).row 2>/dev/null; status=1; \
  fi

flat-run-%: $(FLAT_MADE_INPUTS)
	$(flat_inputs_check)
	rm -f $(FLAT_WORK)/$(flat_corner)_$(flat_mode).txt $(FLAT_WORK)/$(flat_corner)_$(flat_mode).row
	$(call flat_session,$(flat_mode)) FLAT_REPORT=$(FLAT_WORK)/$(flat_corner)_$(flat_mode) \
	  laypnr -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$(flat_corner)_$(flat_mode).log 2>&1; status=$$?; \
	$(call flat_warnings,$(FLAT_WORK)/$(flat_corner)_$(flat_mode)); \
	grep -h '^Error' $(FLAT_WORK)/$(flat_corner)_$(flat_mode).log; exit $$status

clock-run-%: $(FLAT_MADE_INPUTS)
	$(flat_inputs_check)
	rm -f $(FLAT_WORK)/clock_$*.txt $(FLAT_WORK)/clock_$*.row
	$(call flat_session,func) CLOCK_REPORT=$(FLAT_WORK)/clock_$* \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  laypnr -exit scripts/clock_report.tcl > $(FLAT_WORK)/clock_$*.log 2>&1; status=$$?; \
	$(call flat_warnings,$(FLAT_WORK)/clock_$*); \
	grep -h '^Error' $(FLAT_WORK)/clock_$*.log; exit $$status

# Every run goes on when another fails, so that the summary shows them all; the target then fails.
flat_every = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k
FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))

flat-timing:
	mkdir -p $(FLAT_WORK)
	$(flat_every) $(foreach run,$(FLAT_RUNS),flat-run-$(subst _,-,$(run))); status=$$?; \
	{ echo "flat timing of both levels, ps (written by make flat-timing)"; \
	  { echo corner mode setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends \
	      edge_setup inside_setup edge_hold inside_hold seconds result; \
	    for run in $(FLAT_RUNS); do \
	      cat $(FLAT_WORK)/$$run.row 2>/dev/null || echo "$$run no result" | tr _ ' '; \
	    done; } | awk '{ for (i = 1; i <= NF; i++) printf "%-13s", $$i; print "" }' | sed 's/ *$$//'; \
	} > $(FLAT_WORK)/summary.txt; \
	cat $(FLAT_WORK)/summary.txt; exit $$status

clock-report:
	mkdir -p $(FLAT_WORK)
	$(flat_every) $(foreach corner,$(FLAT_CORNERS),clock-run-$(corner)); status=$$?; \
	for corner in $(FLAT_CORNERS); do cat $(FLAT_WORK)/clock_$$corner.txt 2>/dev/null; echo; done; exit $$status

# the results as committed in runs/flat_timing
flat-timing-record:
	mkdir -p runs/flat_timing
	cp $(FLAT_WORK)/summary.txt $(foreach run,$(FLAT_RUNS),$(FLAT_WORK)/$(run).txt) \
	  $(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/clock_$(corner).txt) runs/flat_timing/

# earliest arrivals at the partition's input pins in the flat design, from which its minimum input budgets are taken
arrivals_report = $(FLAT_WORK)/arrivals_$(flat_corner)_$(flat_mode)

arrivals-run-%: $(FLAT_MADE_INPUTS)
	$(flat_inputs_check)
	rm -f $(arrivals_report).txt $(arrivals_report).tsv $(arrivals_report).pins.tsv
	$(call flat_session,$(flat_mode)) ARRIVALS_REPORT=$(arrivals_report) \
	  laypnr -exit scripts/partition_arrivals.tcl > $(arrivals_report).log 2>&1; status=$$?; \
	$(call flat_warnings,$(arrivals_report)); \
	grep -h '^Error' $(arrivals_report).log; test -s $(arrivals_report).tsv || status=1; exit $$status

# the least arrival of each pin group over the four instances, by corner and mode
arrivals_table = awk -F'\t' -v runs='$(FLAT_RUNS)' ' \
  BEGIN { count = split(runs, run, " ") } \
  !($$1 in seen) { seen[$$1] = 1; order[++groups] = $$1 } \
  $$5 == "constant" { held[$$1 " " $$3 "_" $$4] = 1; next } \
  { key = $$1 " " $$3 "_" $$4; if (!(key in least) || $$5 + 0 < least[key]) least[key] = $$5 + 0; \
    if (!($$1 in lowest) || $$5 + 0 < lowest[$$1]) { lowest[$$1] = $$5 + 0; where[$$1] = $$2 " " $$3 " " $$4 " " $$6 } \
    if (!($$1 in bare) || $$10 + 0 < bare[$$1]) bare[$$1] = $$10 + 0 } \
  END { printf "%-14s", "group"; for (r = 1; r <= count; r++) printf "%10s", run[r]; \
    printf "%8s %11s  %s\n", "least", "unbuffered", "at"; \
    for (g = 1; g <= groups; g++) { name = order[g]; printf "%-14s", name; \
      for (r = 1; r <= count; r++) { key = name " " run[r]; \
        if (key in least) printf "%10.1f", least[key]; else printf "%10s", (key in held) ? "constant" : "-" } \
      if (name in lowest) printf "%8.1f %11.1f  %s\n", lowest[name], bare[name], where[name]; \
      else printf "%8s %11s\n", "-", "-" } }'

partition-arrivals:
	mkdir -p $(FLAT_WORK)
	$(flat_every) $(foreach run,$(FLAT_RUNS),arrivals-run-$(subst _,-,$(run))); status=$$?; \
	for run in $(FLAT_RUNS); do test -s $(FLAT_WORK)/arrivals_$$run.tsv || status=1; done; \
	{ echo "earliest arrival at the partition pins after the mean clock arrival at the instance's flops, ps"; \
	  echo "top $(FLAT_TOP_NETLIST), partition $(FLAT_PARTITION_NETLIST) (written by make partition-arrivals)"; \
	  echo; cat $(foreach run,$(FLAT_RUNS),$(FLAT_WORK)/arrivals_$(run).tsv) 2>/dev/null | $(arrivals_table); \
	} > $(FLAT_WORK)/arrivals_summary.txt; \
	cat $(FLAT_WORK)/arrivals_summary.txt; exit $$status

.PHONY: flat-timing clock-report flat-timing-record partition-arrivals

# failing and nearly failing setup ends of the flat design at SS in func, by path group
PATHS_SLACK_PS ?= 20
paths_report = $(FLAT_WORK)/paths_SS_func

flat-paths: $(FLAT_MADE_INPUTS)
	$(flat_inputs_check)
	mkdir -p $(FLAT_WORK)
	rm -f $(paths_report).tsv $(paths_report).pins.tsv $(paths_report).txt
	FLAT_THREADS=$(FLAT_THREADS) FLAT_CORNER=SS FLAT_MODE=func FLAT_LIBS="$$(cat $(FLAT_WORK)/libraries_SS.txt)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  PATHS_SLACK_PS=$(PATHS_SLACK_PS) PATHS_REPORT=$(paths_report) laypnr -exit scripts/flat_paths.tcl > $(paths_report).log 2>&1; status=$$?; \
	$(call flat_warnings,$(paths_report)); \
	grep -h '^Error' $(paths_report).log; test $$status -eq 0 || exit 1; \
	python3 scripts/path_groups.py $(paths_report).tsv \
	  --title "failing setup ends at SS in func by path group (written by make flat-paths)" > $(paths_report).txt \
	  || exit 1; \
	cat $(paths_report).txt; exit $$status

.PHONY: flat-paths
