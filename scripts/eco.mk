# revision 1.1 (request counters) as a functional ECO on the release top, included by the Makefile at the project root

ECO_FOLDER = eco/request_counters
ECO_PATCHES = $(sort $(wildcard $(ECO_FOLDER)/*.patch))
ECO_COPY = build/eco/request_counters
ECO_SOURCES = rtl tb model tests constraints
ECO_LEVEL = operand_store_counters
ECO_SYNTH = build/synth/$(ECO_LEVEL)
ECO_LAYOUT ?= build/flow/results/asap7/operand_store/counters

# The copy is remade when the content of the release sources or of a patch changes, not their dates: the stamp
# holds their checksums and is rewritten only when one differs.
build/eco/request_counters.inputs: FORCE
	mkdir -p $(@D)
	find $(ECO_SOURCES) $(ECO_FOLDER) -type f -not -path '*/__pycache__/*' -not -name '*.pyc' | LC_ALL=C sort \
	  | xargs sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# release sources with every patch applied
# A hunk must apply with its full context, so a patch that needs fuzz fails like one that is rejected. When a patch
# changes the reference model, the cases are written again from the patched model, as make cases does.
$(ECO_COPY)/applied: build/eco/request_counters.inputs
	test -n "$(ECO_PATCHES)" || { echo "no patch in $(ECO_FOLDER)"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)
	cp -r $(ECO_SOURCES) $(ECO_COPY)/
	find $(ECO_COPY) -name __pycache__ -prune -exec rm -rf {} +
	for file in $(ECO_PATCHES); do \
	  echo "applying $$file"; \
	  patch -d $(ECO_COPY) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$file \
	    || { echo "$$file does not apply to the release sources"; exit 1; }; \
	done
	if grep -q '^+++ [^/ ]*/model/' $(ECO_PATCHES); then \
	  echo "cases written from the patched model"; \
	  cd $(ECO_COPY) && PYTHONDONTWRITEBYTECODE=1 python3 model/generate_cases.py --out tests/cases; \
	fi
	sha256sum $(ECO_PATCHES) > $@

eco-source: $(ECO_COPY)/applied

# function checks and the four-state check of the patched sources
function-$(ECO_LEVEL): $(ECO_COPY)/applied
	signoff run signoff/$(ECO_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function_$(ECO_LEVEL)

xcheck-$(ECO_LEVEL): $(ECO_COPY)/applied
	sh scripts/xcheck.sh $(CURDIR)/$(ECO_COPY)/rtl

# synthesis and equivalence of the patched top
synth-$(ECO_LEVEL): $(ECO_SYNTH)/synth.v

equiv-$(ECO_LEVEL): build/equivalence/$(ECO_LEVEL)/passed

early-$(ECO_LEVEL): $(ECO_SYNTH)/synth.v
	signoff run signoff/$(ECO_LEVEL).toml --early $(ECO_SYNTH)/synth.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/early_$(ECO_LEVEL)

# the project's own checks on the ECO's layout
# The partition is the release's, so only the checks that read the top are run again, each on the ECO's files and
# in folders of its own.
scan-shift-$(ECO_LEVEL):
	$(MAKE) --no-print-directory scan-shift-operand_store SCAN_SHIFT_TOP=$(ECO_LAYOUT) \
	  SCAN_SHIFT_WORK=build/scan_shift/$(ECO_LEVEL)

flat-timing-$(ECO_LEVEL):
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(ECO_LAYOUT)/6_final.v \
	  FLAT_TOP_SPEF=$(ECO_LAYOUT)/6_final.spef FLAT_WORK=build/flat_timing/$(ECO_LEVEL)

clock-report-$(ECO_LEVEL):
	$(MAKE) --no-print-directory clock-report FLAT_TOP_NETLIST=$(ECO_LAYOUT)/6_final.v \
	  FLAT_TOP_SPEF=$(ECO_LAYOUT)/6_final.spef FLAT_WORK=build/flat_timing/$(ECO_LEVEL)

cell-shares-$(ECO_LEVEL):
	$(MAKE) --no-print-directory cell-shares-operand_store SHARES_DEF_operand_store=$(ECO_LAYOUT)/6_final.def \
	  SHARES_DIR=build/shares/$(ECO_LEVEL)

# The ECO's layout holds the release's synthesized cells and those of the new logic, which the ECO names with its
# prefix.
cell-classes-$(ECO_LEVEL):
	$(MAKE) --no-print-directory cell-classes-operand_store SHARES_DEF_operand_store=$(ECO_LAYOUT)/6_final.def \
	  CLASSES_OPTIONS_operand_store="--patch $(COUNTERS_PATCH)/patch.v counters_" SHARES_DIR=build/shares/$(ECO_LEVEL)

layout-checks-$(ECO_LEVEL):
	scripts/run_checks.sh scan-shift-$(ECO_LEVEL) flat-timing-$(ECO_LEVEL) clock-report-$(ECO_LEVEL) \
	  cell-shares-$(ECO_LEVEL) cell-classes-$(ECO_LEVEL)

ir-check-$(ECO_LEVEL):
	$(MAKE) --no-print-directory -k ir-check IR_SIGNOFF_TOP=build/signoff/$(ECO_LEVEL) IR_DIR=build/ir/$(ECO_LEVEL)

# the ECO from the release's routed top to its sign-off run, after the release itself is rebuilt
# Like the release levels, the sign-off run and the own checks are all judged when one of them fails.
signoff-eco:
	$(MAKE) synth-$(ECO_LEVEL) equiv-$(ECO_LEVEL) xcheck-$(ECO_LEVEL)
	$(MAKE) final-$(ECO_LEVEL)
	status=0; \
	$(MAKE) layout-checks-$(ECO_LEVEL) || status=1; \
	signoff run signoff/$(ECO_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(ECO_LEVEL) \
	  || status=1; \
	$(MAKE) ir-check-$(ECO_LEVEL) || status=1; \
	exit $$status

.NOTINTERMEDIATE: build/eco/request_counters.inputs $(ECO_COPY)/applied
.PHONY: eco-source function-$(ECO_LEVEL) xcheck-$(ECO_LEVEL) synth-$(ECO_LEVEL) equiv-$(ECO_LEVEL) \
  early-$(ECO_LEVEL) scan-shift-$(ECO_LEVEL) flat-timing-$(ECO_LEVEL) clock-report-$(ECO_LEVEL) \
  cell-shares-$(ECO_LEVEL) cell-classes-$(ECO_LEVEL) layout-checks-$(ECO_LEVEL) ir-check-$(ECO_LEVEL) signoff-eco
