# timing of both levels' final layouts at the 1.0 GHz grade; included by the Makefile at the project root after
# tools/flat_timing.mk

GRADE_1000_DIR ?= build/grade_1000
GRADE_1000_FLAT ?= build/flat_timing_1000
GRADE_1000_JOBS ?= 4
GRADE_1000_LEVELS = bank_partition operand_store

# The sign-off command's timing group on each level and flat timing at SS and FF in both modes, each in a folder of
# its own. Every run goes on when another fails, so that the summary shows them all; the target then fails.
timing-1000:
	@start=$$(date +%s); status=0; \
	python3 scripts/grade_1000.py files --out $(GRADE_1000_DIR) || exit 1; \
	for level in $(GRADE_1000_LEVELS); do signoff validate $(GRADE_1000_DIR)/$$level.toml || exit 1; done; \
	for level in $(GRADE_1000_LEVELS); do \
	  signoff run $(GRADE_1000_DIR)/$$level.toml --only timing -j $(GRADE_1000_JOBS) \
	    --out build/signoff/timing_1000_$$level > $(GRADE_1000_DIR)/signoff_$$level.log 2>&1 || status=1; \
	  tail -n 1 $(GRADE_1000_DIR)/signoff_$$level.log; \
	done; \
	$(MAKE) --no-print-directory flat-timing FLAT_WORK=$(GRADE_1000_FLAT) FLAT_SDC_DIR=$(GRADE_1000_DIR) || status=1; \
	python3 scripts/grade_1000.py summary \
	  $(foreach level,$(GRADE_1000_LEVELS),--signoff $(level)=build/signoff/timing_1000_$(level)) \
	  --flat $(GRADE_1000_FLAT)/summary.txt --out $(GRADE_1000_DIR)/summary.txt || status=1; \
	echo "make timing-1000 took $$(( $$(date +%s) - start )) s"; exit $$status

# The generator must stop on constraints that lack a line it changes: here the crossing bound of the top.
GRADE_1000_FAULT ?= build/grade_1000_fault

timing-1000-fault:
	rm -rf $(GRADE_1000_FAULT)
	mkdir -p $(GRADE_1000_FAULT)/constraints
	cp constraints/*.sdc $(GRADE_1000_FAULT)/constraints/
	sed -i '/^set crossing_bound /d' $(GRADE_1000_FAULT)/constraints/operand_store.func.sdc
	if python3 scripts/grade_1000.py files --constraints $(GRADE_1000_FAULT)/constraints --out $(GRADE_1000_FAULT)/out \
	  > $(GRADE_1000_FAULT)/files.log 2>&1; then echo "not stopped: constraints without the crossing bound"; exit 1; fi
	grep -q "'set crossing_bound 833' found 0 times" $(GRADE_1000_FAULT)/files.log
	@echo "stopped: $$(tail -n 1 $(GRADE_1000_FAULT)/files.log)"

.PHONY: timing-1000 timing-1000-fault
