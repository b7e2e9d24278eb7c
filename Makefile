# every result is rebuilt from the committed files by these targets; build/ may be a link to a scratch disk
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

include tools/tools.mk
include tools/equiv_layout.mk
include flow/flow.mk
include scripts/checks.mk
include tools/scan_shift.mk
include tools/flat_timing.mk
include scripts/causes.mk
include tools/causes.mk
include tools/handoff.mk
include scripts/handoff.mk
include scripts/pictures.mk
include scripts/integration.mk
include scripts/grade_1000.mk

LEVELS := bank_partition operand_store
RTL := rtl/operand_store_pkg.sv $(filter-out rtl/operand_store_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS := $(wildcard rtl/models/*.sv) $(wildcard tb/models/*.sv)
BENCH := $(sort $(wildcard tb/*_pkg.sv)) tb/operand_store_tb.sv

help:
	@echo "make test            the checks that CI runs"
	@echo "make lint            lint of the RTL"
	@echo "make cases           regenerate tests/cases from the reference model"
	@echo "make bench           every testbench run on the RTL"
	@echo "make xcheck          four-state check of the control outputs after reset"
	@echo "make model           Murphi models of the dispatch and pipeline rules (not in CI)"
	@echo "make synth           synthesis of both levels"
	@echo "make place-LEVEL     floorplan and global placement"
	@echo "make grt-LEVEL       global route"
	@echo "make final-LEVEL     the level to GDS, with its final reports"
	@echo "make equiv           equivalence of both levels' netlists with the RTL"
	@echo "make equiv-final-LEVEL   equivalence of the level's final layout netlist with the RTL, after make final-LEVEL"
	@echo "make equiv-placed-bank_partition  equivalence of the partition's placed netlist with the RTL, after make place-bank_partition"
	@echo "make function-LEVEL  the sign-off command's function checks of one level"
	@echo "make bench-1000      the testbench at 1,000 ps, with no check skipped"
	@echo "make control-ratio   the control port's edge rules at the core period against cfg_clk at 8.0 ns"
	@echo "make sram-gate       the bank SRAM's clock gate against its chip enable"
	@echo "make early           sign-off's early checks of both levels"
	@echo "make floorplan-check floorplan and scan targets on the placed partition"
	@echo "make floorplan-final-LEVEL  floorplan and scan targets on the level's final layout, after make final-LEVEL"
	@echo "make floorplan-check-test   the floorplan check on good and bad copies of layouts"
	@echo "make signoff         every level from a clean checkout to sign-off"
	@echo "make layout-checks   the project's own checks on both final layouts"
	@echo "make cell-classes    placed cells of both levels by class, and the flat count against its bound"
	@echo "make layout-causes   hold and setup repair buffers by cause, and workload power by group, after make signoff"
	@echo "make handoff         GDS, LEF, Liberty, netlists, SPEF and SDC of both levels, after make signoff"
	@echo "make spare-tables    spare clusters and revision bit cells of both levels in build/handoff, after make signoff"
	@echo "make picture-gds     picture of the top's hand-off GDS in build/pictures, after make handoff"
	@echo "make picture-spares  pictures of both levels' hand-off GDS with the spare clusters framed, after make handoff"
	@echo "make integration-figures  figures of the integration notes from the layouts, after make signoff"
	@echo "make timing-1000     sign-off timing and flat timing of the final layouts with core_clk at 1,000 ps"
	@echo "make ir-check        the top's static drop with the macros' current spread, after the top's sign-off run"

# rtl
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module operand_store \
	  $(RTL) $(SIM_MODELS)

# reference model and generated cases
cases:
	python3 model/generate_cases.py --out tests/cases

cases-check:
	python3 -m unittest discover -s model -p 'test_*.py'
	rm -rf build/cases && python3 model/generate_cases.py --out build/cases
	diff -r -x README.rst tests/cases build/cases

# protocol models
model:
	bash model/murphi/run.sh

# four-state check of the control outputs after reset
xcheck:
	sh scripts/xcheck.sh

# synthesis and equivalence of both levels
synth: $(foreach level,$(LEVELS),build/synth/$(level)/synth.v)

equiv: $(foreach level,$(LEVELS),build/equivalence/$(level)/passed)

# sign-off command, by group
SIGNOFF_JOBS ?= 8

signoff-lock:
	signoff lock

bench:
	signoff run signoff/operand_store.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_operand_store

function-operand_store:
	signoff run signoff/operand_store.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function_operand_store

function-bank_partition:
	signoff run signoff/bank_partition.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out build/signoff/function_bank_partition

# tb/operand_store_tb.sv finds the core edge of a control access only when cfg_clk runs at 8 core periods, and at
# any other period it skips two control checks. It therefore also runs at 1,000 ps, from a copy of the design
# description, and fails on a skipped check.
bench-1000:
	python3 scripts/design_period.py designs/operand_store.json 1.0 build/bench_1000/operand_store.json
	signoff run signoff/operand_store.toml -D description=build/bench_1000/operand_store.json --only design,bench \
	  -j $(SIGNOFF_JOBS) --out build/signoff/bench_1000_operand_store
	sh scripts/check_skips.sh build/signoff/bench_1000_operand_store/bench

# the project's own testbenches
CORE_PERIOD_NS := $(shell sed -n 's/.*"period_ns": \([0-9.]*\).*/\1/p' designs/operand_store.json | head -n 1)

control-ratio:
	scripts/own_bench.sh control_ratio_tb control_ratio_clear_race rtl +test=clear_race +period_ns=$(CORE_PERIOD_NS)
	scripts/own_bench.sh control_ratio_tb control_ratio_counter_edge rtl +test=counter_edge +period_ns=$(CORE_PERIOD_NS)

sram-gate:
	scripts/own_bench.sh bank_sram_gate_tb sram_gate rtl

early-bank_partition: def-bank_partition
	signoff run signoff/bank_partition.toml --early $(call flow_results,bank_partition)/3_place.odb.def \
	  -j $(SIGNOFF_JOBS) --out build/signoff/early_bank_partition

early-operand_store: build/synth/operand_store/synth.v
	signoff run signoff/operand_store.toml --early build/synth/operand_store/synth.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/early_operand_store

early: early-bank_partition early-operand_store

# floorplan and scan targets on the placed partition, and on the final layouts of both levels
floorplan-check: def-bank_partition
	python3 scripts/check_floorplan.py bank_partition placed $(call flow_results,bank_partition)/3_place.odb.def \
	  flow/bank_partition/config.mk --spare-cluster $(SPARE_CLUSTER)

FLOORPLAN_LEFS_operand_store = --lef $(call flow_results,bank_partition)/bank_partition.lef

$(addprefix floorplan-final-,$(LEVELS)): floorplan-final-%:
	python3 scripts/check_floorplan.py $* final $(call flow_results,$*)/6_final.def flow/$*/config.mk \
	  $(FLOORPLAN_LEFS_$*) --spare-cluster $(SPARE_CLUSTER)

# the floorplan check passes the placed partition and a small top, and fails a bad copy of each on every item broken
floorplan-check-test: def-bank_partition
	python3 scripts/test_check_floorplan.py --partition-def $(call flow_results,bank_partition)/3_place.odb.def \
	  --out build/checks/floorplan_check_test

# every level from a clean checkout to GDS and the sign-off command, with the project's own checks
# The partition's sign-off run goes on beside the top's layout, and the top's run waits for it, since the top's
# levels check reads it. The top's own IR check reads the top's run. Both levels are judged even when one fails,
# and the target fails if any step did. The runs record their figures in runs/signoff.csv, which is committed after
# a run that moved them.
SIGNOFF_RECORD ?= --record

signoff:
	$(MAKE) synth equiv xcheck
	$(MAKE) views-bank_partition
	$(MAKE) floorplan-check
	mkdir -p build/logs
	status=0; \
	signoff run signoff/bank_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/bank_partition \
	  > build/logs/signoff_bank_partition.log 2>&1 & partition=$$!; \
	$(MAKE) final-operand_store || { wait $$partition; exit 1; }; \
	$(MAKE) layout-checks || status=1; \
	wait $$partition || status=1; \
	tail -n 3 build/logs/signoff_bank_partition.log; \
	signoff run signoff/operand_store.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/operand_store \
	  || status=1; \
	$(MAKE) -k ir-check || status=1; \
	exit $$status

# the project's own checks on the final layouts of both levels
layout-checks:
	scripts/run_checks.sh scan-shift-bank_partition scan-shift-operand_store scan-shift-fault flat-timing \
	  clock-report cell-shares-operand_store utilization-bank_partition cell-classes-bank_partition \
	  cell-classes-operand_store cell-bound spare-check-bank_partition spare-check-operand_store \
  equiv-final-bank_partition equiv-final-operand_store floorplan-final-bank_partition floorplan-final-operand_store

# what CI runs on every landing
CHECKS := signoff-lock cases-check xcheck control-ratio sram-gate function-operand_store function-bank_partition \
  bench-1000 equiv place-check-bank_partition equiv-placed-bank_partition floorplan-check floorplan-check-test \
  early-bank_partition early-operand_store

test:
	scripts/run_checks.sh $(CHECKS)

.PHONY: help lint cases cases-check model xcheck synth equiv signoff-lock bench function-operand_store \
  function-bank_partition bench-1000 control-ratio sram-gate early-bank_partition early-operand_store early \
  floorplan-check floorplan-check-test $(addprefix floorplan-final-,$(LEVELS)) test signoff layout-checks
