# timing of the hold chains at FF and of the nets that setup repair buffered at SS, one laypnr session a level,
# check and mode; included by the Makefile at the project root, with scripts/causes.mk

# The partition is timed alone with its SRAM view, the top with the partition's view of the corner in its place.
causes_libraries_bank_partition = grep -v fakeram7_64x28 $(FLAT_WORK)/libraries_$(1).txt
causes_libraries_operand_store = { grep -v fakeram_256x64 $(FLAT_WORK)/libraries_$(1).txt; \
  echo $(call causes_results,bank_partition)/bank_partition_$(1).lib; }

causes_level = $(word 1,$(subst -, ,$*))
causes_mode = $(word 2,$(subst -, ,$*))
causes_work = $(CAUSES_DIR)/$(causes_level)
causes_log = $(CAUSES_DIR)/$@.log

# arguments: corner, check, the table that the session reads, the table that it writes, its log
# A reader's warning means that part of an input was dropped, so it fails the session. Only the one that says no
# LEF was read is expected, and at the top the note that the case analysis on scan_en reaches the partitions' views.
causes_session = \
  for input in $(call causes_results,$(causes_level))/6_final.v $(call causes_results,$(causes_level))/6_final.spef \
    $(call causes_results,bank_partition)/bank_partition_$(1).lib $(3); do \
    test -s $$input || { echo "missing input $$input"; exit 1; }; done; \
  rm -f $(4); \
  CAUSES_THREADS=$(CAUSES_THREADS) CAUSES_MODE=$(causes_mode) CAUSES_TOP=$(causes_level) CAUSES_CHECK=$(2) \
    CAUSES_LIBS="$$($(call causes_libraries_$(causes_level),$(1)))" \
    CAUSES_NETLIST=$(call causes_results,$(causes_level))/6_final.v \
    CAUSES_SPEF=$(call causes_results,$(causes_level))/6_final.spef \
    CAUSES_CHAINS=$(3) CAUSES_GROUPS=$(3) CAUSES_REPORT=$(4) \
    laypnr -exit scripts/hold_causes.tcl > $(5) 2>&1; status=$$?; \
  warnings=$$(grep -h '^\[\(WARNING\|ERROR\)' $(5) | grep -v 'LPN-0068\|STA-3793'); \
  if [ -n "$$warnings" ]; then echo "$$warnings"; echo "FAIL: warnings of the readers"; status=1; fi; \
  grep -h -E '^(Error|[0-9]+ (chains|repaired)|worst (hold|setup))' $(5); \
  test $$status -eq 0 && test -s $(4)

causes-hold-%: $(FLAT_WORK)/libraries_FF.txt
	$(call causes_session,FF,hold,$(causes_work)_chains.tsv,$(causes_work)_$(causes_mode)_hold.tsv,$(causes_log))

causes-setup-%: $(FLAT_WORK)/libraries_SS.txt
	$(call causes_session,SS,setup,$(causes_work)_groups.tsv,$(causes_work)_$(causes_mode)_setup.tsv,$(causes_log))
