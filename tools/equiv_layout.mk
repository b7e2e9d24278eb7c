# equivalence of the layout netlists with the RTL, included by the Makefile at the project root

EQUIV_LAYOUT_RESULTS ?= build/flow/results/asap7
EQUIV_LAYOUT_WORK ?= build/equivalence
EQUIV_LAYOUT_LEVELS = bank_partition operand_store

# A layout netlist holds the scan chains, which the RTL lacks. scan_en is held low, and scan_out, which the RTL ties
# low, is taken off the reference and off a copy of the netlist. The job is that of make equiv with nothing dropped
# or guessed (no_guess), and the spares and revision bit cells are then accounted for from the checker's counts.
# arguments: level, netlist, work folder
define equiv_layout
	test -s $(2) || { echo "missing netlist: $(2)"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/in
	perl -0pe 's/,\s*scan_out\b(?=\s*[,)])//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$$1wire$$2 scan_out;/m' \
	  $(2) > $(3)/in/netlist.v
	! grep -qE '^\s*output\b.*\bscan_out;' $(3)/in/netlist.v || { echo "scan_out is still a port of $(2)"; exit 1; }
	cp -r build/synth/$(1)/stages $(3)/in/stages
	gatesyn ref --top $(1) $(EQCHECK_BOXES_$(1)) --remove-port scan_out \
	  $$(sed 's/^/--lib /' build/synth/$(1)/liberty.txt) -o $(3)/in/ref.v --findings $(3)/in/ref.findings \
	  $$(cat build/synth/$(1)/sources.txt) > $(3)/ref.log 2>&1 || { cat $(3)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|full_case|parallel_case|latch) ' $(3)/in/ref.findings || true
	sed -e "s|@LIBERTY@|$$(paste -sd, build/synth/$(1)/liberty.txt)|" -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	  -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' tools/eqcheck/$(1)_layout.yaml > $(3)/job.yaml
	cd $$(realpath $(3)) && /usr/bin/time -o time.txt -f '%e s, %M kB' eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; echo "equivalence: exit $$status, $$(tail -n 1 time.txt)"; \
	  python3 $(CURDIR)/tools/eqcheck/layout_spares.py --report report.json --netlist in/netlist.v \
	    --cluster $(CURDIR)/flow/common/spare_cluster.txt || status=1; \
	  test $$status -eq 0
endef

# final netlists of the flow
$(addprefix equiv-final-,$(EQUIV_LAYOUT_LEVELS)): equiv-final-%: build/synth/%/synth.v
	$(call equiv_layout,$*,$(EQUIV_LAYOUT_RESULTS)/$*/base/6_final.v,$(EQUIV_LAYOUT_WORK)/final/$*)

# the partition's placed netlist, the last of the flow that CI runs
EQUIV_PLACED_DB ?= $(EQUIV_LAYOUT_RESULTS)/bank_partition/base/3_place.odb

equiv-placed-bank_partition: build/synth/bank_partition/synth.v place-bank_partition
	test -s $(EQUIV_PLACED_DB) || { echo "missing database: $(EQUIV_PLACED_DB)"; exit 1; }
	mkdir -p $(EQUIV_LAYOUT_WORK)/placed
	LAYOUT_DB=$(EQUIV_PLACED_DB) LAYOUT_NETLIST=$(EQUIV_LAYOUT_WORK)/placed/bank_partition.v \
	  laypnr -no_init -no_splash -threads $(EQCHECK_THREADS) -exit scripts/layout_netlist.tcl \
	  > $(EQUIV_LAYOUT_WORK)/placed/bank_partition.log 2>&1 || { cat $(EQUIV_LAYOUT_WORK)/placed/bank_partition.log; exit 1; }
	$(call equiv_layout,bank_partition,$(EQUIV_LAYOUT_WORK)/placed/bank_partition.v,$(EQUIV_LAYOUT_WORK)/placed/bank_partition)

.PHONY: $(addprefix equiv-final-,$(EQUIV_LAYOUT_LEVELS)) equiv-placed-bank_partition
