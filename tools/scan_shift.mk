# scan shift simulation through every chain of the final netlists, included by the Makefile at the project root

SCAN_SHIFT_THREADS ?= 4
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_MEMORY_KB ?= 16000000
SCAN_SHIFT_WORK ?= build/scan_shift
SCAN_SHIFT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_SHIFT_RESULTS ?= build/flow/results/asap7

SCAN_SHIFT_PARTITION ?= $(SCAN_SHIFT_RESULTS)/bank_partition/base
SCAN_SHIFT_PARTITION_NETLIST ?= $(SCAN_SHIFT_PARTITION)/6_final.v
SCAN_SHIFT_PARTITION_RECORD ?= $(SCAN_SHIFT_PARTITION)/scan_chains.txt
SCAN_SHIFT_TOP ?= $(SCAN_SHIFT_RESULTS)/operand_store/base
SCAN_SHIFT_TOP_NETLIST ?= $(SCAN_SHIFT_TOP)/6_final.v
SCAN_SHIFT_TOP_RECORD ?= $(SCAN_SHIFT_TOP)/scan_chains.txt

SCAN_SHIFT_MODELS = $(wildcard rtl/models/*.sv) tb/models/ICGx2_ASAP7_75t_L.sv
scan_shift_comma := ,

# arguments: work folder, top module, options of the preparation
scan_shift_prepare = rm -rf $(1) && python3 scripts/scan_shift.py prepare --out $(1) --top $(2) \
  --cell-folder $(SCAN_SHIFT_CELLS) --bench tb/scan_shift_tb.sv --spare-cluster $(SPARE_CLUSTER) \
  --models $(SCAN_SHIFT_MODELS) $(3)

# The netlist runs from X with the kit's cell models and their specify blocks off, under a memory cap. Only exit 0
# with the testbench's pass line passes.
scan_shift_simulate = cd $(1) && ulimit -v $(SCAN_SHIFT_MEMORY_KB) && /usr/bin/time -o usage.txt -f '%e s, %M kB' \
  poppy sim -f files.f --top scan_shift_tb --seed $(SCAN_SHIFT_SEED) --threads $(SCAN_SHIFT_THREADS) \
  --build-threads $(SCAN_SHIFT_THREADS) -nospecify > sim.log 2>&1; status=$$?; \
  grep -h -E '^(SCAN|ERROR|poppy: error)' sim.log; echo "simulation: exit $$status, $$(tail -n 1 usage.txt)"; \
  test $$status -eq 0 && grep -q '^SCAN PASS' sim.log

SCAN_SHIFT_PARTITION_OPTIONS = --clocks core_clk --netlist $(SCAN_SHIFT_PARTITION_NETLIST) \
  --record $(SCAN_SHIFT_PARTITION_RECORD)

# arguments: the top's netlist and record
scan_shift_top_options = --clocks core_clk$(scan_shift_comma)cfg_clk --netlist $(1) \
  --netlist $(SCAN_SHIFT_PARTITION_NETLIST) --record $(2) --partition-record $(SCAN_SHIFT_PARTITION_RECORD) \
  --partitions 4

scan-shift-bank_partition:
	$(call scan_shift_prepare,$(SCAN_SHIFT_WORK)/bank_partition,bank_partition,$(SCAN_SHIFT_PARTITION_OPTIONS))
	$(call scan_shift_simulate,$(SCAN_SHIFT_WORK)/bank_partition)

scan-shift-operand_store:
	$(call scan_shift_prepare,$(SCAN_SHIFT_WORK)/operand_store,operand_store,\
	  $(call scan_shift_top_options,$(SCAN_SHIFT_TOP_NETLIST),$(SCAN_SHIFT_TOP_RECORD)))
	$(call scan_shift_simulate,$(SCAN_SHIFT_WORK)/operand_store)

# The top's netlist written from one of its databases, for a run before the final netlist exists. The database and
# record are copied first, because the layout flow may rewrite them during the run.
SCAN_SHIFT_TOP_DB ?= $(SCAN_SHIFT_TOP)/5_1_grt.odb
SCAN_SHIFT_TOP_EARLY = $(SCAN_SHIFT_WORK)/operand_store_db

scan-shift-operand_store-db:
	rm -rf $(SCAN_SHIFT_TOP_EARLY) && mkdir -p $(SCAN_SHIFT_TOP_EARLY)
	cp $(SCAN_SHIFT_TOP_DB) $(SCAN_SHIFT_TOP_RECORD) $(SCAN_SHIFT_TOP_EARLY)/
	cd $(SCAN_SHIFT_TOP_EARLY) && SCAN_SHIFT_DB=$(notdir $(SCAN_SHIFT_TOP_DB)) SCAN_SHIFT_NETLIST_OUT=operand_store.v \
	  laypnr -no_init -no_splash -threads $(SCAN_SHIFT_THREADS) -exit $(CURDIR)/scripts/scan_shift_netlist.tcl \
	  > netlist.log 2>&1 || { cat netlist.log; exit 1; }
	$(call scan_shift_prepare,$(SCAN_SHIFT_TOP_EARLY)/run,operand_store,\
	  $(call scan_shift_top_options,$(SCAN_SHIFT_TOP_EARLY)/operand_store.v,$(SCAN_SHIFT_TOP_EARLY)/scan_chains.txt))
	$(call scan_shift_simulate,$(SCAN_SHIFT_TOP_EARLY)/run)

# The check must fail on a copy of the partition netlist whose chain skips two flops, and find the shorter length.
SCAN_SHIFT_FAULT = $(SCAN_SHIFT_WORK)/fault
SCAN_SHIFT_FAULT_CHAIN ?= 2
SCAN_SHIFT_FAULT_POSITION ?= 500

scan-shift-fault:
	rm -f $(SCAN_SHIFT_FAULT).v $(SCAN_SHIFT_FAULT).txt
	python3 scripts/scan_shift.py fault --netlist $(SCAN_SHIFT_PARTITION_NETLIST) \
	  --record $(SCAN_SHIFT_PARTITION_RECORD) --chain $(SCAN_SHIFT_FAULT_CHAIN) \
	  --position $(SCAN_SHIFT_FAULT_POSITION) --out $(SCAN_SHIFT_FAULT).v > $(SCAN_SHIFT_FAULT).txt
	cat $(SCAN_SHIFT_FAULT).txt
	$(call scan_shift_prepare,$(SCAN_SHIFT_FAULT),bank_partition,--clocks core_clk \
	  --netlist $(SCAN_SHIFT_FAULT).v --record $(SCAN_SHIFT_PARTITION_RECORD))
	if ( $(call scan_shift_simulate,$(SCAN_SHIFT_FAULT)) ); then echo "the faulty chain passed"; exit 1; fi
	length=$$(sed -n 's/.* is \([0-9]*\) flops long/\1/p' $(SCAN_SHIFT_FAULT).txt); \
	  grep -q "^SCAN chain $(SCAN_SHIFT_FAULT_CHAIN) behaves as length $$length inverted" $(SCAN_SHIFT_FAULT)/sim.log
	@echo "the faulty chain failed, as it must"

.PHONY: scan-shift-bank_partition scan-shift-operand_store scan-shift-operand_store-db scan-shift-fault
